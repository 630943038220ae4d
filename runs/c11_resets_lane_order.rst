Resets, open-only requests and lane order: runs FL3, C11, C12, S28 and T10
===========================================================================

Four defects of the frozen RTL were mended in one change of the RTL and constraints, and the partition
was laid out again with it. A fifth, the cause of the bench's intermittent lane-order misses, was found
while the partition was routed and mended in the bucket choice. The runs below are the bench groups, the
partition's layouts and sign-off, and trials of the top's clock tree at placement.

APPLY in a core reset and the configuration reset
-------------------------------------------------

An ``APPLY`` written while ``rst_core_n`` was asserted was acknowledged with nothing copied, since a core
reset set ``apply_ack`` to ``apply_req``. Commit ef1eac9 holds the request through a core reset and
makes the copy once the core side has left it, and only a configuration reset drops it. The last phase
of ``reset_core`` (alone, ``+test=apply_core_reset``) writes ``APPLY`` two cycles into a core reset and
checks the settings of every beat accepted after the response. On commit 57f1407 it read::

    314.352 ns: APPLY answered with the core reset asserted
    354.776 ns FAIL channel 2: tag 14 does not match granule 0768e28d, mask 0010
    360 checks failed, 0 of them the bank-flag rule

and after the mend ``APPLY answered with the core reset released`` and 38 beats accepted after the
response, 320 of 320 elements in another channel or bank than under the reset masks.

The configuration reset synchronizer's output reached the settings' nine clock-gate enables, ``apply_ack``
and ``enable`` in ``clk_core`` with no synchronizer. Commit 549f364 brings it in through a two-flop
``sync_cell`` (``u_cfg_reset_core_sync``) and resets the configuration registers from that copy a
``clk_cfg`` edge later, so that no shadow or request changes under a copy before the core side has seen
the reset. The crossings group of ``signoff`` gave the same result before and after the mend with the
reset entry narrowed to the reset_sync (a top synthesized outside the build with each RTL): it ends
paths at the reset_sync's flops and counts ``clk_cfg`` and ``clk_core`` as one domain. The project's
check ``checks/logic/cfg_reset_core.tcl`` stands in. On the synthesized netlist before the mend::

    FAIL cfg reset: g_lane[0].u_addr_lane/u_base_gate/u_icg/ENA
    ... (the eight lanes' base gates)
    FAIL cfg reset: u_settings/u_settings_gate/u_icg/ENA
    FAIL cfg reset: u_settings/apply_ack$_DFFE_PP_/D
    FAIL cfg reset: u_settings/enable$_SDFF_PN0_/D
    FAIL cfg reset: 12 clk_core endpoints take the configuration reset unsynchronized

(the twelfth line being the missing synchronizer), and after it::

    cfg reset: 1 endpoints behind u_cfg_reset_sync
    PASS cfg reset: clk_core takes the configuration reset only at u_cfg_reset_core_sync/u_stage1/D

Channel resets that did not abort
---------------------------------

An abort needed a request taken since the crossing last ran, and a channel reset asserted while the
channel side was READY in its restart left it READY, so the core side went on to RUN and raised
``status_ready`` while the channel side was held in reset. Commit 75e4cfc steps a reset from READY
through CLEARED to STOPPED and starts the abort when the core side sees the channel side arrive at
STOPPED while it is not stopped itself; the abort also waits for the channel side to stop stopping. The
first phase of ``reset_channel`` (alone, ``+test=reset_idle``) resets an idle partition three times, and
the last phase of ``abort_wait`` (alone, ``+test=reset_twice``) asserts a second reset 2 to 8.2 ns after
the release of the first. On commit 57f1407::

    884.245 ns FAIL channel 3: 12 beats still outstanding 700 ns into its reset, so the partition did not abort
    474.336 ns FAIL STATUS 000001ff shows partition 0 served during its second reset

and both pass after the mend. The two Murphi models follow the RTL (``make -C model model``: 317,553
states for the crossing, 17,564 for the abort, no error). A channel reset that comes after a core reset
and before the core side has seen the channel side clear still starts no abort; the crossing model
allows it as part of the core reset, and no bench run covers it.

Two fresh banks' open-only requests
-----------------------------------

In the cycle in which a one-entry fresh bucket left as an open-only request, the drain offered the next
fresh bucket nothing, so the second of two flags that rose together came 7 counted cycles after its
rise against 5 + 1. Commit 220740d adds that cycle, and the cycle after it while the run ahead cannot
issue, to the fresh offer, from registers. The last phase of ``flag_rule`` (alone, ``+test=flag_together``)
builds the case; on the drain before the mend it failed at seeds 1 to 8 (``bank 7 flag rose together with
another ... came after 7 counted cycles, more than 6``) and passes after it.

Bench with the flag as the interface gives (run FL3)
----------------------------------------------------

The channel model now lowers a bank's flag on the edge after the ``close_row`` acceptance (commit
d84c1ea, runs R1 to R6 in rate_flag_timing.rst). The phase that lines up two flags kept its extensions
only until the second ``close_row`` was seen, one edge before the model reads them, and commit a31249d
keeps them until both flags are low. FL3 is the top's bench group on commit a31249d: 18 of 25 items
pass, the workload gives 4.451 elements a cycle at seed 1, and seven runs fail the 5-cycle bank-flag
rule with 34 late flags:

=====================  =====  =======  ===================================================================
Run                    Late   Slowest  Causes (k: other fresh banks' first requests ahead)
=====================  =====  =======  ===================================================================
backpressure, 1        2      6        other fresh banks (k = 1 and 3)
backpressure_long, 3   2      8        other fresh banks after 57 cycles of ready low (k = 5 and 3)
merge, 1               6      6        5 behind a first read of three entries being gathered, 1 k = 3
axi_apply, 1           6      7        4 other fresh banks (k = 1 or 2), 2 behind first reads of 3 and 4
reset_core, 1          3      69       2 other fresh banks (k = 4 and 6), 1 three buckets held, no credits
reset_channel, 1       7      7        6 other fresh banks (k = 1 to 3), 1 behind a first read of 5
reset_all, 5           8      7        other fresh banks (k = 3 or 4)
=====================  =====  =======  ===================================================================

``reset_all`` at seed 5 also failed the lane-order check once, below.

Lane order
----------

The bench's lane-order check had failed now and then since commit 984ee66 with no cause found. A trace of
``reset_all`` at seed 5 on channel 6 (a copy of the bench with monitors inside the partition, outside the
repository) showed it in the bucket choice. Seq 252 (beat 95) and seq 300 (beat 101), both of bank 5
and row 008887, were filed in batches 38 and 41, written to parts 4 and 3, and handed off in that order.
At 429.228 ns the choice took part 4's fresh bank 23, the second of its pair {22, 23}. A part with fresh
banks searches them alone, and part 4's next pair was {23, none}. At 430.228 ns ``use_second`` pointed
part 4 at its empty second candidate, so it showed no choice, no part had a fresh choice, and the oldest
part with a choice was part 3, whose bank 5 bucket left. Part 4's bank 5 bucket, eligible in that cycle,
left 25 cycles later, and the check failed::

    458.228 ns FAIL channel 6: lane 4 read of bank 5 row 008887, tag 252 of beat 95, after tag 300 of beat 101

With a probe that prints each non-fresh take which passes an older part whose spent one-bank pair still
holds the taken bank, the twelve runs at seeds 1 to 8 showed 413 such takes, and each of the four
lane-order misses of those 96 runs (``axi_apply`` 6, ``merge`` 5, ``reset_all`` 5, ``reset_channel`` 8)
had one on its channel and bank shortly before. Most pass reads of other lanes or rows, which the check
cannot see. Commit c2efcd6 takes nothing for one cycle while a part's one-bank fresh pair is spent and
no fresh choice goes first, from registers only, off the pick; the next pairs are then found over every
bank.

The first form of the mend (commit c2efcd6, run FL4, the bench group on it) took nothing while any part
had a spent pair and no fresh choice went first. It removed the lane-order miss of ``reset_all`` at seed
5 but took the workload at seed 1 from 4.451 to 4.373 elements a cycle, so commit b7947b3 keeps a part
with a spent pair in the age order instead and stalls only when that part is the oldest. ``next_valid``
then reads the pick. A copy of the bench over the twelve runs at seeds 1 to 8 with that logic showed no
lane-order miss and no take past an older spent part.

Run FL5 is the top's bench group on commit b7947b3: 18 of 25 items pass, no run fails the lane-order
check, the workload gives 4.565 at seed 1 in the bench's window, and seven runs fail the 5-cycle rule with
41 late flags (each run's causes in signoff/pending, from a copy of the bench with a drain monitor that
gives the same counts):

=====================  =====  =======  ===================================================================
Run                    Late   Slowest  Causes (k: other fresh banks' first requests ahead)
=====================  =====  =======  ===================================================================
backpressure, 1        1      6        k = 1
backpressure_long, 3   1      6        k = 3, in a long stretch of ready low
merge, 1               5      6        another bucket's first read of three entries being gathered
axi_apply, 1           2      6        k = 1
reset_core, 1          2      49       three buckets held with no element credits
reset_channel, 1       10     7        5 k = 1 to 3, 3 gathering, 2 both
reset_all, 5           20     8        k = 2 to 6
=====================  =====  =======  ===================================================================

Partition C11
-------------

C11 lays out the partition from commit 0c14210 (the four mends without the lane-order one) with the
threshold ECO's new recover pass, which steps SLVT cells with at least 50 ps of setup slack back to LVT,
the most slack first, keeping 25 ps at every pin of each swapped cell, until SLVT cells are 27.5% of the
logic cells. The first pass took them from 28.43% to 27.50% (424 swaps), the second made 4 swaps, and
the third none. The tree stage's repair left setup at -40.0 ps, and after routing and the ECO the flow
read -35.1 ps at SS on the channel request outputs (``ch_req_data[2]``, 355.1 ps against 320) and hold
+9.3 ps at FF. It was not signed off.

Partition C13 and sign-off run S28
----------------------------------

C13 lays out the partition from commit b7947b3 (all five mends). The tree stage read setup +3.6 ps, and
after routing and the threshold ECO the flow read -3.8 ps at SS and hold +8.2 ps at FF. The recover pass
took SLVT cells from 27.91% to 27.50% (186 swaps in its first pass, 2 in the second, none in the third).

Sign-off run S28 (``signoff run signoff/huchen_channel.toml --record`` from commit b7947b3) passed 23
groups and ended::

    SIGNOFF FAIL huchen_channel (not signed off): 23 passed; failed: slack; open: bench, coverage, mutants, gatesim

The slack group's two items that fail::

    fail output_setup/func/SS: -0.002466 ns (at least 0), u_channel_ports/port_data[16]$_DFFE_PP_/QN to ch_req_data[16]
    fail setup/func/SS: -0.00377 ns (at least 0), u_bucket_choice/pending[224]$_SDFFE_PP0P_/QN to u_bucket_choice/second_start[31]$_DFF_P_/D

Hold passes at every corner in both modes (+8.2 ps at FF). The project's layout checks on C13 (run LC14):
scan shift passes, flat timing passes except func setup at SS (-3.77 ps, the same endpoints),
utilization 54.1% placed (57.9% routed, reported), hold buffers 2.22% of the cell area, SLVT cells 27.50%.
The clock-tree check fails: ``clk_ch`` skew outside the schedule 91.0 ps against 80, and the 48 output
port registers 179.5 to 186.1 ps after the pin against the plan's 170. Not done: a sizing ECO with new
routing for the last 3.8 ps, and the partition's views of C13 for the top.

Top clock-tree trials at placement (runs T10a to T10c)
------------------------------------------------------

T10a places the top with the new top RTL (commit 1e4c2d8: the configuration reset synchronizer) against
the partition's views after its tree stage (old partition RTL), and builds the tree without repair
(``CTS_REPAIR=0``), read at SS on the placement estimate with the clock nets on M5. The partition pins
come at 269.0 to 271.3 ps, the plain registers at 480.5 to 519.4 ps (5th to 95th percentile) with the
latest at 594.1 ps (``g_station[0]``, the west end), and the gated registers at 488.4 to 555.5 ps with
the latest at 578.3 ps (lane 0's request queue). The path to ``g_station[0]`` runs through nine levels of
the tree builder's tree over all 3,866 plain registers, then a BUFx6f wire buffer (64.6 ps) and a leaf
that took 55.3 ps on a long wire.

T10b sized every tree buffer above the sinks more than 30 ps after the median to BUFx12f (452 buffers):
the latest sink moved from 485.3 to 477.4 ps before the balancing, and after it the plain registers came
at 509.0 to 549.4 ps with the latest at 625.2 ps. The tail is wire, not drive, and the change was
dropped. T10c cut the plain registers into eight columns by x, each with a buffer and a tree of its own
on a balanced trunk: the gated registers came closer (516.4 to 548.7 ps, latest 558.1 ps), but the
tree builder left the columns' nets to the repair's wire and load buffers (fanouts of 70 to 90 behind
one trunk node of 218.8 fF) and the plain registers spread from 394.4 to 666.6 ps (latest 828.0 ps).
It was dropped as well. Neither change is in the flow.

Top with the new RTL (run T11)
------------------------------

T11 builds the top from commit 1e4c2d8's top RTL (unchanged since) with C11's views, through the tree
stage with its repairs and into global routing. After the tree stage's repair the flow read setup -59.8
ps and hold +10.0 ps at SS (1,787 hold buffers in func mode). The shift-mode hold stage added 215 buffers
at SS and 2,565 at FF and left -43.2 ps at FF. Global routing ended with no overflow (16.7% usage), but
its timing read -484.9 ps before repair (``u_abort/read_channel[9]``), and after 150 repair iterations
-107.3 ps with 666 endpoints missing, in the request and return crossbars' queues. The run was stopped
there for this landing, and its paths were not read: the causes (C11's views, whose channel outputs
miss by 35 ps, the tree's balancing against them, or the repair's estimate) are open. The top has not
been routed in detail with the changes since run T7g.
