Huchen-GE verification
======================

The top-level testbench ``huchen_ge_tb`` places ``huchen_ge`` once, as ``dut``, and surrounds it with
models of everything it talks to: the host on the north edge, an AXI4-Lite master on ``clk_cfg`` and the
eight channel controllers on the south edge. It is written from the Huchen-GE interface document alone
and never looks inside the design. Every element, request, response and handshake is checked as it
crosses a port, and each run ends with ``BENCH PASS`` only if nothing failed.

Files
-----

==============================  =============================================================================
File                            Contents
==============================  =============================================================================
``tb/huchen_ge_tb_pkg.sv``      settings, address mapping and its inverse, memory model, random numbers,
                                the sequence-number table that the channel models read, failure count
``tb/huchen_ge_tb_channel.sv``  channel controller model, placed once for each channel
``tb/huchen_ge_tb.sv``          clocks, resets, the design, host model, scoreboard, AXI4-Lite master and
                                register model
``tb/huchen_ge_tb_runs.svh``    the runs, included by ``tb/huchen_ge_tb.sv``
==============================  =============================================================================

You build it with Verilator (``--binary --timing``, include directory ``tb``) and select a run with
``+test=NAME +seed=N``. The sign-off configuration appends ``+period_ns=1.111``, from which the bench
derives ``clk_core`` and ``clk_cfg``. No run writes a file, and the bench has no DPI.

Clocks and models
-----------------

``clk_core`` (1.111 ns) and ``clk_cfg`` (2.222 ns) come from one process, so every second ``clk_core``
rising edge is a ``clk_cfg`` rising edge in the same time step. The eight channel clocks run at 1.0 ns,
channel N starting 50 + 113 x N ps after time zero, so each has its own phase against ``clk_core``.
``scan_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

Memory content is a pure function of the byte address: the 64-bit word at an 8-byte-aligned address is
a 64-bit mix (splitmix finalizer) of address bits 39:3. The expected element of index i is therefore the
word at ``BASE + 8 x index`` under the settings in force for its beat.

Host
~~~~

The index driver offers beats from a queue, with an optional random gap, and holds ``idx_valid`` and
``idx_data`` until ``idx_ready``. At each accepted beat the scoreboard records the eight indices, the
active settings and, while an ``APPLY`` write is in progress, the settings that it will bring in, and it
numbers the beat's sequence numbers as the interface document prescribes (``s`` = 8 x beats accepted
since the last core reset, modulo 512). The element sink drives ``elem_ready`` always high, at random, or
with long stalls, and compares each returned beat with the oldest one outstanding.

A beat passes when all eight elements match one settings set. With two candidate sets, a beat accepted
before the ``APPLY`` write was received must use the old set, and once a beat has used the new set no
later beat may use the old one. An element flagged in ``elem_error`` must have zero data and belong to a
channel whose reset was asserted before the element returned, with its beat accepted before that
partition was seen ready again in ``STATUS`` (plus 30 ``clk_core`` cycles).

Channel model
~~~~~~~~~~~~~

Each model accepts requests with ready held high, random, or stalled in long stretches, and returns the
granule of every accepted request 24 ``clk_ch`` cycles later, in order. In the ``merge`` run, channels 0
to 3 hold the first read of a burst until it is 48 cycles old and then return every read that is due in
consecutive cycles, which the interface allows because the latency is not bounded. Merged reads leave the
partition several cycles apart, so without the bursts they would seldom return back to back. A run can
also ask for refresh stalls, each 20 to 200 cycles long by default. No data returns during a stall, and
the reads held back then come out one a cycle in order, so the latency of a read varies from 24 cycles to
well over 200. The model can also stop its request port as soon as it has
accepted the ``open_row`` request of a bucket with several reads, and start a refresh at that point, so
that the bucket stays open with its reads owed until the run lets it go on. The granule address is found
from the tag: the model looks the tag up in the sequence-number table (of the current core-reset epoch, or
the one before it) and accepts the request only if that index, under one of its settings sets, maps to
this channel, to the requested granule and to an element in the mask. An open-only request (``open_row``
set, ``close_row`` clear, an empty mask; Huchen-GE interface, Request word) opens the row and owes no read
data: the model checks its parity and the bank state as for any request with ``open_row``, and the later
requests of the bucket must then come without ``open_row`` to the open row. It is not a read, so the
tag, lane-order and waiting-request bookkeeping skip it, and each run prints how many it saw. When a
``close_row`` request for bank b is accepted at edge e, the model lowers ``ch_bank_ready[b]`` at edge e + 1,
so the partition's input register first samples it low at e + 2 (Huchen-GE interface, Bank-ready
flags). The flag stays low for 16 cycles, plus a fixed or random extension where a run asks for it, and
is sampled high again at e + 18 without one. An ``open_row`` request to bank b at edge e + 1 fails as one
to a bank whose flag is low. The model's reset drops every owed read and closes every row.

The model fails the run on:

- a request with ``open_row`` to a bank whose flag is low or whose row is still open,
- a request without ``open_row`` to a bank with no open row, or to a row other than the open one,
- bad parity, an empty mask on any request but an open-only one, or a tag that does not match the
  granule and mask,
- ``ch_req_valid`` at 1 at a ``clk_ch`` edge while the channel reset is asserted, or 20 ps after it
  asserts,
- a request withdrawn or changed before ready,
- a row still open once every accepted beat has returned (checked at the end of each drain),
- a flag that rises while its bank has requests waiting in the drain and has not reached that bank's
  ``open_row`` request within 5 counted cycles (see Bank-flag rule),
- a read that begins with an entry of one input lane and reaches the port after a read of the same
  bank and row that begins with a later entry of that lane (see Lane order).

Bank-flag rule
~~~~~~~~~~~~~~

A bank-ready flag that rises while its bank has requests waiting must reach that bank's first request
within 5 ``clk_ch`` cycles, whatever the drain is doing (input register, bucket choice, bucket read and
request register). Only cycles in which the controller holds ``ch_req_ready`` high are counted, so a
bucket in progress must yield the next port slot. Every run checks every rising flag of every channel
against this rule. The interface document (Bank-ready flags) and the specification (Drain) give the
bound with the cases in which it does not hold: a flag behind the first requests of k other fresh banks
(5 + k), a first read that is not fresh being gathered, three buckets held, and the core side stopped.
The bench checks the requirement's form above, which has no such cases, and exempts only flags that rise
in the same cycle as another flag whose bank has requests waiting.

The flag rises at the edge at which the model drives it high. At each later edge the model looks for a
request with ``open_row`` to that bank at the port. If it is there, the flag has reached it, and the
delay is the number of earlier edges with ready high plus one. Otherwise the edge is counted when ready
was high in the cycle before it, and the run fails at the fifth counted edge, naming the channel, the
bank, the model's cycle and the time of the rise. With ready always high, the request must therefore be
at the port at the fifth edge after the rise. The model goes on watching the flag, and each run prints
the number of flags checked, the late ones and the slowest delay in counted cycles. The first 10
failures of the rule are printed, apart from the first 30 of any other kind.

Whether a bank has requests waiting in the drain is not visible at the ports, so the bench judges it
from what it sent and what came back as requests, in a way that is never stricter than the rule:

- The host model lists every entry that it sends, with the channel, bank, granule and element that the
  active settings give it. An entry leaves the list when a request for it reaches the port, which is
  the request whose tag is its sequence number or any request for its granule whose mask holds its
  element, since it may have merged into that one.
- A listed entry counts as waiting only once a request has reached the port for an entry of the same
  input lane from a later beat. Entries of one lane reach a partition in order (see Assumptions),
  batches are handed to the drain in the order in which they close, and a batch is handed over whole,
  so the listed entry was in the drain when that request left. An entry that may still be in the fill
  or in a batch on its way does not count.
- Entries of a beat accepted while an ``APPLY`` write is in progress are not listed, since their bank
  depends on the settings set, and neither are entries of a channel in reset or in an abort window,
  which may come back as error elements. A channel reset empties its channel's list, a core reset
  empties every list and ends every watch, and a returned beat takes its entries off the list.
- The interface and the specification give no order for flags that rise in one cycle, only the bound
  of 5 + k cycles for a flag whose first request follows those of k others. A flag is therefore not
  bound by the model when another flag rises in the same cycle and has any listed entry. The model's
  random flag extensions make this happen in the runs with flag stalls, and each run prints how many
  such flags it left out. The last phase of ``flag_rule`` checks the 5 + k bound for two such flags
  (see Runs).

Lane order
~~~~~~~~~~

Each partition's arbiter takes the oldest entry of a lane that is bound for it (specification, Request
crossbar and stations), so the entries of one lane reach a partition in the order of their beats. The
order is not visible at the partition's input, but it shows at the channel port. Entries of one bank and
row in one batch form one bucket, which the drain reads in order, and the buckets of one bank leave
oldest part first (specification, Drain). A read whose tag is the entry of beat k of lane L must
therefore reach the port ahead of every read of the same bank and row whose tag is an entry of lane L
from a later beat. The tag's bits 2:0 give the lane, and the sequence-number table gives the beat.

The model checks this at every new request of every run. It judges only the reads whose tag is their
first entry's, so merged entries never count against the order. A tag that also matches an entry of
the epoch before the last core reset is left out, since the partition may finish a bucket of that epoch
after the reset. A channel reset or a core reset starts the order afresh. Each run prints how many reads
it compared with an earlier read of their lane, bank and row, and how many were out of order.

The ``two_rows`` run has a phase in which all eight lanes send 24 beats to one channel, each lane to a
bank and row of its own and each beat to a new column. The partition takes one entry a cycle, so every
lane queue stays full, and none of the entries merge, so the phase must compare 736 reads. A copy of the
RTL whose age order picks the lowest slot instead of the oldest entry fails the check in 10 of the 12
runs of the list (a build of the bench of commit 9aa359b outside the repository), for example "channel
7: lane 7 read of bank 19 row 008248, tag 23 of beat 2, after tag 55 of beat 6" in ``flag_rule``.

Port checks
~~~~~~~~~~~

A check made at a clock edge reads a reset as it stood before that edge's time step. The bench records
the time of every reset edge, and an edge in the same time step as a reset change is left to the check
made 20 ps after the assertion. In a zero-delay simulation the clock edge and the reset change are
otherwise two events at one time, and the check saw either order: with one order it read the new reset
level beside the request valid that the gating had not yet cleared.

=================================  ===============================================================
Port                               Check
=================================  ===============================================================
``idx_ready``                      0 at every ``clk_core`` edge in core reset and 20 ps after it
                                   asserts; no beat taken from 4 cycles after ``CTRL.ENABLE`` is
                                   cleared until it is written 1; never more than 67 beats
                                   outstanding (the window and three beats read from the
                                   reorder banks)
``elem_valid``, ``elem_data``      0 in core reset; held stable until ``elem_ready``; one returned
                                   beat for each accepted beat, in order
``cfg_*`` outputs                  0 at every ``clk_cfg`` edge in configuration reset and 20 ps after
                                   it asserts; ``bvalid`` and ``rvalid`` only for an owed transfer and
                                   held stable until ready; responses and read data against the
                                   register model
``chN_*``                          see Channel model
=================================  ===============================================================

Runs
----

Both levels run the same list of twelve runs, the most that the sign-off command takes, so most runs go
through several phases. Each run prints its progress, ``FIGURE cycles`` (the ``clk_core`` cycles it
took) and then ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that overruns its simulated time,
and a run also fails when no element beat returns for 4 us (6 to 8 us in the runs with long stalls or
channel resets) while the host is ready. The review numbers refer to the plan review table of the
Huchen-GE design review, and those marked "second review" to its second review table.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it covers
     - Review fault
   * - ``workload``
     - Uniform random indices at full rate, every port ready. After 1,000 cycles of warm-up it counts the
       elements returned over 60,000 ``clk_core`` cycles and prints ``FIGURE elements_per_cycle``.
     - 1 throughput
   * - ``backpressure``
     - Mixed indices (uniform, clustered, bank conflicts, repeated) with 30% idle index cycles,
       ``elem_ready`` at 50 to 90%, request ready at 40 to 95% with stalls of up to 6 cycles, and flags
       kept low up to 6 cycles longer.
     - 2 stale flag, 4 merged returns
   * - ``backpressure_long``
     - The element stream held for 800 cycles, which must leave 64 to 67 beats outstanding, because the
       beats read from the reorder banks have freed their window entries; stalls of up to 150 cycles
       on request ready and up to 250 on ``elem_ready``; flags of channels 0 to 3 low for up to 166
       cycles; channel 3 held for 400 cycles.
     - 1 window drains, 2 stale flag
   * - ``merge``
     - With the channels held so that entries gather in one batch: G, H, G in one bank and row, which
       must give exactly 7 reads with the four single reads before it. Then, three times with the
       channels held, twelve single requests to one bank, 10 cycles apart so that each closes its own
       batch, take every bucket-store part, and that bank's busy bit keeps the drain at the first.
       Next come 21 entries of five granules (one of five entries, four of four) in the same row of
       another bank, which gather in batches of up to 16. The run prints the reads of the five
       granules (six when a batch ends inside one) and fails unless two fully merged reads were
       returned in consecutive cycles (bursts on channels 0 to 3, random ready on 4 to 7). Then 64
       fully merged elements a channel are held behind a 100-cycle refresh and returned one read a
       cycle, which the partition can only hold if the drain keeps to its 32 element credits. Last,
       repeated indices.
     - 4 merged returns, 5 G, H, G
   * - ``two_rows``
     - Row patterns in one bank per channel (two rows, a third row that closes the batch, the next
       batch's first request reusing the bank's slot), free-flowing and with the channel held; 64
       requests of two rows in every bank to each of channels 1, 3, 4 and 6 while held; trickled
       requests with ``AGE_LIMIT`` at 12 and 16 so that batches close by age. Last, all eight lanes to
       one channel at a time (1, 3, 4, 6), 24 beats each, for the lane order (see Lane order).
     - 2 stale flag, 3 slot reuse
   * - ``flag_rule``
     - Eight requests of one bank and two or three rows per channel, flags held low 64 cycles after
       each ``close_row``, so that buckets wait on their flags while the drain is otherwise idle; then
       twenty granules of one row, one-read buckets of a second bank, and seven parts waiting on one
       closed bank while another bank passes them. The run fails unless at least 8 rising flags were
       checked. Last, the flags of banks 1 and 7 of one channel rise at one edge (see Flags rising
       together below).
     - 2 stale flag
   * - ``flag_midbucket``
     - Six rounds with the channels held: twelve one-read batches of a waiting bank fill every
       bucket-store part, and sixteen granules of one row of another bank follow, one element each, so
       that they make a bucket of 12 or more reads that cannot merge. Once the channels run, the
       waiting bank's flag rises while that bucket is at the port, at a phase that the flag extension
       (4 x round + channel cycles) sweeps. The run fails unless a watched flag rose during at least 8
       such buckets.
     - 2 stale flag
   * - ``axi_apply``
     - Reset values of every register, SLVERR for unmapped addresses, ``STATUS`` writes and
       ``AGE_LIMIT`` outside 12 to 16, unlisted bits, byte strobes, address bits 1:0, write address
       and data in either order, held responses, a read and a write at once. Then, in mid-stream,
       ``BASE`` left half written for 60 cycles (0x0F_FFFF_F000 to 0x10_0000_0000, and near the top of
       the address space), new hash masks and ``APPLY``, five times; ``STATUS`` busy and idle;
       ``ENABLE`` cleared and set again. Then ``rst_cfg_n`` alone for 4 ``clk_cfg`` cycles, twelve times,
       during register traffic and non-default active settings. A read is offered in the first cycle
       after each reset, and beats must stay refused until ``ENABLE`` is written again.
     - 8 torn settings
   * - ``reset_core``
     - ``rst_core_n`` alone for 16 ``clk_core`` cycles, twelve times in mid-traffic, each assertion
       92.5 ps later in the cycle than the one before, every third one after new settings were applied.
       The host offers a beat through the reset, so one is there in the first cycle after it. Refresh
       stalls of 20 to 200 cycles come at random (5 per 1000 ``clk_ch`` cycles). Before each reset the
       traffic turns to bank conflicts, and the channels stop behind buckets with several reads, each
       with a refresh of 100 to 200 cycles, until two channels hold an open bucket with reads owed (or
       one, after 60 cycles). The buckets go on at the assertion, 12 cycles into the reset or 8 cycles
       after it. Every fourth reset comes at the first such channel with a 40-cycle refresh, and the
       bucket goes on only 48 cycles after the assertion, once its reads have returned. A late read
       that the partition pairs with a new request shows as wrong data in a later element, and a
       bucket left open fails on the next ``open_row`` to that bank or at the drain at the end. The
       run fails unless every reset found an open bucket with reads owed and at least six resets had a
       read return 40 or more ``clk_ch`` cycles after the release. Its last phase (alone,
       ``+test=apply_core_reset``) sends ten beats under the reset settings and writes ``BASE`` 0 and
       new hash masks into the shadows. ``rst_core_n`` then asserts between two ``clk_core`` edges,
       ``APPLY`` is written two cycles later, and the reset is released 16 cycles after its assertion.
       Forty beats follow. The phase fails unless at least 30 of them are accepted after the write
       response and half of their elements lie in another channel or bank under the reset masks, so
       that the channel models see any request made with the old masks.
     - 7 crossing resets, second review 1
   * - ``reset_channel``
     - Each ``rst_chN_n`` alone for 16 ``clk_ch`` cycles, twice per channel, in mid-traffic with the
       assertion swept by 62.5 ps; every other time a request is held at the port. The partition
       must be ready again within 2 us, after which its elements must be correct. It begins (alone,
       ``+test=reset_idle``) with three channel resets on an idle partition, first with no request
       since power-up, then with none since its last abort, and then with none since an abort that
       had requests. Twelve beats with two indices each on that channel are sent 40 ns into the
       reset, which is held until they have returned or for 700 ns. They must return before the
       release with exactly those 24 elements as error elements, and ``STATUS`` must show the
       partition not served at both ends of the reset. After the second and third resets, once the
       partition is ready, eight beats must return correct.
     - 7 crossing resets, 9 reads in flight
   * - ``abort_wait``
     - A channel reset while the element stream has been held long enough for the window to fill, so
       that elements of that channel wait at the top, five times. Those elements must come back
       correct or as error elements, every other element correct and in order. It goes on (alone,
       ``+test=reset_twice``) with a channel reset of 80 ns and a second one of 80 ns, asserted 3 to
       8.2 ns after the first is released, once on each channel, then 16 more with the gap swept
       from 2 ns in steps of 125 ps, so that the second reset meets the channel side as it clears
       and as it becomes ready. From 20 to 70 ns into each second reset every ``STATUS`` read must
       show the partition not served, and six beats with two indices each on that channel, sent 20
       ns into it, must return with exactly those 12 elements as error elements, so none was steered
       to the partition. Its last phase (alone, ``+test=reset_after_core``) first times, by
       ``STATUS`` reads from the release of a core reset of 16 cycles, how long each partition is
       surely not served: the start of the last read that shows it not served. Then 16 core resets
       of 16 cycles, each followed by a channel reset, two on each channel, asserted within
       that time after the release (in the first eight at a quarter to nine twentieths of it, in the
       other eight at three quarters to nineteen twentieths). Six beats with two indices each on that
       channel, sent 20 ns into the channel reset, must all return, correct or as error elements,
       since the interface lets the partition take the reset into the core reset or abort; ``STATUS``
       must show the partition not served at a read 20 ns into the channel reset and at a read 40 ns
       after that one, just before the release; and once the partition is ready,
       eight beats must return correct. The phase prints how many resets aborted and how many were
       taken into the core reset.
     - 6 abort marker
   * - ``reset_all``
     - Every reset together, five times, from a random state (random traffic kind, stalls, gaps and
       settings, register traffic), asserted and released in random orders within 2 ns. A read is
       offered in the first cycle after the resets. Six more rounds overlap the resets: every channel
       reset asserts, a core reset of 40 cycles is swept across each partition's release, from 10 ns
       before it to 3.5 ns after it in steps of 2 ns from round to round, and a second channel reset
       falls inside the core reset. Every partition must be ready again within 2 us, and no error
       element may follow a beat accepted after the core reset asserted. It runs at seed 5.
     - 7 crossing resets

Flags rising together
~~~~~~~~~~~~~~~~~~~~~

The last phase of ``flag_rule`` builds the case of two fresh banks whose flags rise together while the
partition lacks element credits. You can also run it alone as ``+test=flag_together``, which is not in
the run list because the sign-off command takes twelve runs at most.

On a channel chosen by the seed, a one-read bucket each of banks 1 and 7 opens and closes a row, and the
phase then sends one request to another row of bank 1 and two to another row of bank 7, which wait for the
flags. The model then holds the channel's read data back for 450 cycles (a refresh), and thirty one-read
buckets of the other banks take 30 of the 32 element credits, so the port goes quiet. Holding
``elem_ready`` low would not withhold the credits, because the reorder banks have room for every accepted
entry and the return queues keep draining into them. The phase watches the port at each falling ``clk_ch``
edge. It gives the second ``close_row`` the first one's flag extension less the cycles between them, so
that both flags rise at one edge, with ready high, well after the port has gone quiet. The phase fails on
the bank-flag rule when the bank served second reaches its first request after more than 6 counted cycles
(5 + k with k = 1) or the one served first after more than 5. It also fails if the flags did not rise at
one edge, if the port was quiet for fewer than 20 cycles before they rose, or if the first of the two
first requests carries a read, since the case is then not built. The phase prints both delays.

Assumptions
-----------

The interface document leaves a few outcomes open, and the bench takes these:

- A beat accepted between the receipt of an ``APPLY`` write and its response may use either settings
  set, and the switch happens once.
- ``CTRL.ENABLE`` cleared by a write or by ``rst_cfg_n`` stops beats within 4 ``clk_core`` cycles.
- A channel that leaves reset after the core reset, in ``reset_all``, may be treated by the design as
  an abort, and so may a channel reset asserted just ahead of the core reset. Its elements may then
  come back as error elements until ``STATUS`` shows the partition ready.
- Requests of one partition taken from one input lane keep their order into that partition's batch,
  which the G, H, G count and the bank-flag rule need. The specification gives this order (Request
  crossbar and stations), and the lane-order check tests it where it shows at the channel port.
- ``STATUS`` bit N shows the view that the top uses to steer requests, within 30 ``clk_core`` cycles.

What is not covered
-------------------

The bank-flag rule is judged only where the bench can show that a bucket is waiting. A diagnosis build of
the bench of commit c83ceaa, which read the drain's bucket choice and credits inside the RTL and is not
part of the bench, found a waiting or armed bucket of the bank at every one of the 12,488 rises that the
runs of the list judged waiting, and 21,037 more rises with a bucket waiting that the bench could not
show, so about a third of the cases are checked. The rule counts cycles in which the partition lacks
element credits or a free pending-read entry, because it counts every cycle with ready high. In that
build, 52 of the 1,331 late flags of the list (41 in ``reset_core`` and 11 in ``merge``) were within 5
cycles once the cycles with fewer than 6 credits or a full pending-read FIFO were left out, and the
slowest delay in ``reset_core`` fell from 121 to 9 cycles. The refresh stalls of ``reset_core`` and the
merged bursts of ``merge`` hold the credits in reads that the controller owes. Since commit f406090 a
fresh bucket opens its row with an open-only request, which needs no credit, so these runs check the rule
through the shortage as well (see Misses on the current RTL).

Only ``reset_core`` and ``merge`` use refresh stalls, and the other runs keep the 24-cycle latency (with
the bursts of ``merge``). Batch sizes and closing causes are not visible at the ports, so the runs create
the cases (64 requests, a third row, closing by age) without proving that a given batch formed. Scan shift
is left to the scan simulation.

The last phase of ``abort_wait`` can place a channel reset after a core reset only within the time
that ``STATUS`` reads prove the partition not served, about 4.5 to 5.6 ns after the release, since a read
takes several ``clk_cfg`` cycles. At seeds 1 to 3 all 16 of its channel resets aborted, so the outcome in
which the partition takes such a reset into the core reset, which the interface allows, is not exercised
at the top's ports on the current RTL. On the RTL from before commit 75e4cfc, in a copy outside the
repository with the current bench, all 16 were taken into the core reset and the phase passed, as the
interface allows. The phase was seen to fail on a copy of the current RTL, outside the repository, whose
top shows a partition served whenever it is not aborting (``steering_ready`` without ``status_seen``):
at seed 1 ``STATUS`` showed every partition served in the first read after the core reset's release, and
the phase failed before its first channel reset.

The sign-off mutant check cannot run while every run but ``flag_rule`` fails the bank-flag rule (see
Misses on the current RTL). The figures of this section therefore come from a copy of commit 9aa359b in
which a late flag is printed but not counted as a failure, outside the repository: ``signoff run --only
mutants`` of the top (default draw) caught 28 of 30 mutants and 19 of 20 in control logic. The copy's
runs pass unmutated. The same change on a copy of commit 5f07148, with the fourteen runs before they
were folded into twelve, drew the same mutants and gave the same verdicts but one: it left the
age-order mutant below alive (27 of 30).

The age order of lane 4 with ``older_upper[6]`` stuck at 0 (``ge_age_order.v``, line 57) survived until
the lane-order phase of ``two_rows``, which now catches it. The stuck bit makes slot 0 count as older
than slot 7. A diagnosis build that read the lane queue, outside the bench, found that the runs seldom
fill slot 7. When slot 7 holds an entry older than slot 0's, and another slot holds an entry that came
between them, all for the same partition, none of the three counts as the oldest and the lane stalls
for good. In the mutant run this happened on the third of the phase's four channels, and the run failed
on "no element beat for 4000 ns". With the mutant in a copy of the RTL, none of the twelve runs showed
two entries of the lane that merely changed places, which the lane-order check would report.

The mutant check leaves these drawn mutants alive:

- The top's crossing state for a core reset cleared by the other side (``other_clear``, channel 0) is
  visible: ``reset_all`` with seed 3 flagged channel-0 errors after the core reset on earlier RTL, while
  the unmutated design passed seeds 1 to 5. On the RTL of commit a9d6869 that no longer holds: a mutants
  run of the top (``signoff run --only mutants``, default draw) with ``reset_all`` at seed 3 added to the
  bench's runs left the mutant alive (survivor 108, ``other == READY`` stuck at 1 in ``other_clear``), and
  the bench passed all 13 runs unmutated. The added run is not kept, and no run that kills the mutant is
  known.
- A finer sweep of overlapping resets (six rounds, releases 2 ns apart, now part of ``reset_all``)
  missed that mutant. On the RTL of commit f4946ca it also failed the unmutated design with seed 5, at
  4387.228 ns: "channel 6: request valid while its reset is asserted". That ``clk_ch6`` edge and the
  assertion of ``rst_ch6_n`` fell in one time step, so the failure was a race in the bench's check and
  not a design fault. With the checks described under Port checks, the sweep passed on that RTL at seed
  5, and with the bench of commit 501c6d3 at seeds 1 to 5. On commit 9aa359b, ``reset_all`` fails only the
  bank-flag rule at seeds 1 to 5. A copy of the RTL without the reset gating of ``ch_req_valid`` still
  fails ``reset_channel`` on the edge check, ten times.
- The top's crossing state ``CLEARED`` (channel 6): no failing sequence was found with seeds 2 to 5.
- In the partition, a stuck ``fast_pairs`` slot above the read's count, ``store_data`` loaded every cycle,
  a channel reset synchronizer's second stage on the inverted clock, and the top's channel-port
  ``bank_ready`` register without the channel reset have no effect at the ports. The clock mux with
  ``scan_clk`` ORed into ``clk_ch`` shows only when ``scan_clk`` toggles in functional mode, which no run
  does.

Misses on the current RTL
-------------------------

The drain change of commit b8e7d35 takes a bank whose flag rises while a bucket of it waits ahead of the
bucket being read (specification, Drain). On it (run MB1, commit 601ebb7, and run FL0, the bench group on
commit 984ee66 at the partition's level) seven of the twelve runs failed the bank-flag rule at each level:
``backpressure``, ``backpressure_long``, ``merge``, ``axi_apply``, ``reset_core``, ``reset_channel`` and
``reset_all``. Commit f406090 adds the open-only request and lets first reads and last entries that cannot
leave give way to a fresh bucket (specification, Drain, Open-only requests), and commit 718a8b0 reads that
choice from registers. On both (runs FL1 and FL2: ``signoff run signoff/huchen_channel.toml --only bench``
and the same for ``signoff/huchen_ge.toml``, which give the same figures at both levels and both commits) ``backpressure_long`` passes, and six runs still fail the rule at each level. No other check
fails and no read is out of lane order. The specification (Drain, Open-only requests) gives the reasons:
32 of the 40 late flags follow the first requests of other fresh banks whose flags rose within a few
cycles, which the port, at one request a cycle, cannot avoid. The runs stay in as listed misses, and
coverage, which reads them, cannot run until they pass.

=====================  ========================  ========================  ===========
Run                    FL0 (984ee66): flags      FL1 (f406090): flags      FL1:
                       / late / slowest          / late / slowest          open-only
=====================  ========================  ========================  ===========
``workload``           2,313 / 0 / 5             2,313 / 0 / 5             0
``backpressure``       753 / 5 / 8               680 / 2 / 6               115
``backpressure_long``  548 / 1 / 6               549 / 0 / 5               74
``merge``              335 / 39 / 31             324 / 3 / 7               305
``two_rows``           224 / 0 / 5               226 / 0 / 5               0
``flag_rule``          112 / 0 / 5               112 / 0 / 5               0
``flag_midbucket``     359 / 0 / 5               359 / 0 / 5               0
``axi_apply``          1,643 / 13 / 7            1,474 / 9 / 6             300
``reset_core``         1,071 / 46 / 147          915 / 13 / 80             312
``reset_channel``      1,851 / 18 / 7            1,711 / 4 / 6             301
``abort_wait``         608 / 0 / 5               608 / 0 / 5               0
``reset_all``          1,298 / 32 / 8            1,180 / 9 / 8             178
=====================  ========================  ========================  ===========

The workload run prints ``FIGURE elements_per_cycle 4.592`` in both runs. The four-state reset check
(``checks/fourstate/run.sh``) passes at both levels on commit 9031087, which has the RTL of 718a8b0.

The twelve tests at seeds 2 to 8 (the bench built with Verilator as the bench group builds it, each run
with ``+test=NAME +seed=N``) fail only the bank-flag rule,
except for the lane-order check: on commit 984ee66 it failed ``backpressure_long`` at seed 5,
``reset_all`` at seeds 3 and 7 and ``reset_channel`` at seed 6, and on commit f406090
``backpressure_long`` at seed 5, ``axi_apply`` at seed 6 and ``reset_channel`` at seed 5, each once. In
the case of ``axi_apply`` at seed 6 on channel 4, two buckets of one read each, of bank 9 and row 019164
in two batches, left in the reverse of their lane's order (tag 399 of beat 49 at cycle 801, tag 367 of
beat 45 at cycle 826) with no bucket held and no open-only request between them. The cause lay in the
bucket choice: a part whose fresh banks were searched alone could find one, and once that bank was taken
the part showed no choice for a cycle, so a younger part's bucket of the same bank could go first.
Commit b7947b3 keeps such a part in the age order (specification, Drain). On the RTL before it, a copy of
the bench over the twelve runs at seeds 1 to 8 showed four lane-order misses (``axi_apply`` 6,
``merge`` 5, ``reset_all`` 5, ``reset_channel`` 8), each after a take past an older part with a spent
pair (413 such takes in the 96 runs), and none after it (runs/c11_resets_lane_order.rst).

The figures below are of the RTL before the drain change of commit b8e7d35.

Before the drain change every run except ``flag_rule`` failed the rule, and no other check failed and no
read was out of lane order. The figures below are of that RTL, from the bench group of ``signoff run
--only lock,design,bench,coverage`` on commit 9aa359b at the partition's level (the top's gives the same
figures). The slowest delay is in ``clk_ch`` cycles with ready high, counted up to the request. The last
column gives the reads that the lane-order check compared with an earlier read.

=====================  ================  ======  =======  ==========
Run                    Flags checked     Late    Slowest  Lane order
=====================  ================  ======  =======  ==========
``workload``           2,304             226     9        1
``backpressure``       727               64      8        2,180
``backpressure_long``  500               56      8        446
``merge``              351               79      25       1,170
``two_rows``           222               33      7        1,038
``flag_rule``          112               0       4        344
``flag_midbucket``     360               20      15       1,248
``axi_apply``          1,469             151     9        2,571
``reset_core``         991               144     121      429
``reset_channel``      1,860             204     9        4,370
``abort_wait``         531               56      7        0
``reset_all``          1,307             159     9        1,032
=====================  ================  ======  =======  ==========

In ``flag_midbucket`` a watched flag rose during 26 buckets of 12 or more reads, and the first request of
its bank came up to 15 cycles after it. The delays of 25 and 121 cycles in ``merge`` and ``reset_core``
include cycles in which the partition held too few element credits (see What is not covered). The
workload run still prints ``FIGURE elements_per_cycle 4.669``, but sign-off takes no figure from a run
that fails, so the bench group reports no rate until the rule is met.

The sign-off summary quotes one line of each failing run. For ``axi_apply`` it quoted the progress line
"error responses" of the phase with refused writes, ahead of the first failure, although the run failed
on the rule alone (67 of 67 failures on commit 5f07148). That phase now prints "writes that the map
refuses", and the summary shows the first failure.

While the rule fails, the ``coverage`` group's ``run`` item errors at the first failing run, so its
``lines`` and ``branches`` items are not produced at either level, and the ``mutants`` group errors too
where a run fails with no mutant on.

The top's mutant that survived the age order change (``older_upper[6]`` of lane 4 stuck at 0) does not
swap two requests of a lane in this bench: three slots block each other and lane 4 stalls for good. The
new phase of ``two_rows`` (all eight lanes to one channel at a time) catches it on its stuck-stream check,
in a copy of commit 9aa359b outside the repository whose bank-flag check prints late flags without
failing (28 of 30 and 19 of 20 caught there). The lane-order check itself was seen to fail only on a copy
whose age order picks the lowest slot (10 of 12 runs). It compares almost no reads in uniform traffic.
The mutants group has not been run on main since.

Four-state reset check
----------------------

``checks/fourstate/run.sh`` simulates each level in Icarus from an unknown state (every flop and memory
at X), with every reset held for its minimum length and released in two orders (each at its own minimum,
and the core reset first). For 300 ``clk_core`` cycles after the last release it samples every valid,
ready, handshake and response output on its own clock and fails on any X or Z. Data outputs are checked
only while their valid is high. ``elem_error`` and the request kind bits of ``ch_req_data`` are fields of
a beat or request and stay unknown while their valid is low, because their registers have no reset. The
script's ``--selftest`` runs it first on a copy of the channel port unit with the reset of its request
valid removed, and passes only when both levels then fail. Icarus takes an unknown ``if`` condition as
false, so some unknown values may not spread as far as in silicon.

Timing exceptions inside one clock
----------------------------------

The only false paths inside one clock are those of shift mode between clock trees
(``constraints/shift_crossings.tcl``, Scan in the Huchen-GE specification). Their proof is a condition
on the netlist that the constraints evaluate at every read: each excepted end is the data input of a
scan flop whose scan enable is a constant 1 under the mode's case analysis, or the data input of a
synchronizer's first stage (``sync_cell``), and each start is a register of another tree. The read
stops when a tree has no flop with its scan enable at 1; it did so with ``scan_en`` held at 0 in a copy
of the partition's shift constraints (runs/s3_shift_constraints.rst). That scan chains never cross
trees is checked where they are stitched and by the scan simulation, which shifts every chain.
