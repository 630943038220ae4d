Partition clock tree without a scheduled offset, runs X1 to X4 and C7
=====================================================================

The revised plan allows no scheduled offset at the partition's ``clk_ch`` port registers. They must sit
within 50 ps of every other ``clk_ch`` sink, with the memory clock pins as the one listed exception, and
the channel outputs must still be valid 350 ps after the pin. Run C6 met the outputs with an early branch
for the port registers, listed under ``[[timing.offset]]``: routed, the port registers came at 180 to
212 ps and the gated branches up to 269 ps, 137.3 ps of skew outside the schedule against 80 ps.

Runs X1 to X4 took C6's placement (``3_place.odb``) through the clock-tree stage with changed tree
settings, each read by a probe session at SS on global-routing parasitics (the functional SDC, the
flow's Liberty). The same probe on C6's own tree-stage database read the port registers at 202.9 ps
against 198.5 ps after routing and the element buffer at 262.5 against 248.6 ps, so global routing
predicts the routed tree within about 15 ps. The placement-stage estimate, which the balancing in
``cts_post.tcl`` uses, does not: it read C6's tree at 115.8 to 314.9 ps.

Clock paths
-----------

C6's paths at SS, on its routed wires, show where the time goes::

     25.5   27.5 ^ u_channel_clock/u_mux/Y (AO22x2_ASAP7_75t_SL)
     28.1   55.6 ^ clk_ch_root/Y (BUFx24_ASAP7_75t_SL)
     22.8   ...  ^ clk_ch_gate_root/Y (BUFx24_ASAP7_75t_SL)
     32.2   ...  ^ clk_ch_gates_1/Y (BUFx16f_ASAP7_75t_SL)
     64.6   ...  ^ u_element_buffer/g_slot[0].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)

The clock gate itself took 64.6 ps, most of it for the slow edge from its band buffer, which drives the
gates of a band across the partition's width. The balancing's delay cell (BUFx2) took 72 to 90 ps in
front of a BUFx16f branch buffer, so one cell could overshoot its target by more than the gap it closed.

================  ===========================================================  ==========================================
Run               Change                                                       clk_ch at SS on global routing (ps)
================  ===========================================================  ==========================================
C6 (reference)    early port branch, listed offset                             ports 202.9, element buffer 262.5,
                                                                               bucket choice 260.6, drain 267.6
X1                port branch from the mux, gate bands on the root, gates      mux 40 to 47 ps with two loads; one delay
                  ICGx4 SLVT                                                   cell of 90 ps on the register branch;
                                                                               ports 199.5, bucket choice 288.3
X2                port branch behind the root again, a buffer for each         all sinks 196 to 239, ports 222.4, element
                  compact group of up to 6 gates, delay cells that overshoot   buffer 224.1; gate 15.7 ps (was 56.6);
                  taken out again                                              memory pins 193 to 206 (lead about 20)
X3                port registers on one level of 24 leaf buffers, memory       ports 144.7 (127 to 234), element buffer
                  pins on their branch buffer alone                            221.2; memory pins 212 to 238
X4                two delay cells on the port branch, the memory branch        ports 173.1 (159 to 236), element buffer
                  buffer among the memory pins                                 224.2, bucket choice 215.0, drain 219.7,
                                                                               element FIFO 197.0; memory pins 148 to 164
================  ===========================================================  ==========================================

X4's mean over all ``clk_ch`` registers is about 214 ps, so its earliest port registers (159 ps) sit
55 ps before it, outside the sign-off command's 50 ps window for registers on port paths. The flow
takes three delay cells (commit 792a8ae), about 15 ps more, and so leaves the port registers above the
plan's 170 ps. Meeting both needs the gated and free branches about 35 ps shorter, which neither the
gate's master nor the bands gave.

Each run also ordered the scan chains by clock-tree leaf after the tree (``scan_restitch.tcl``): the hops
between leaves fell from 6,226 to 721 (X1) and 732 (X3, X4). The tree stage's hold buffers in functional
and shift mode were 1,559 and 358 in C6, 529 and 97 in X1, 1,361 and 117 in X2, 79 and 228 in X3 and 897
and 225 in X4; they depend on the skew between the port registers and the rest as much as on the chains.

The probe scripts are not part of the repository.

Top trunk, runs X5 and X6
-------------------------

The tree builder's ``clk_core`` trunk reached the partitions' pins between 251.1 ps (``u_channel3``)
and 371.3 ps (``u_channel7``) on the routed T7g (run LC10), against 250 ps. Runs X5 and X6 took T8's
placement (commit 988b797, with C6's views) through the clock-tree stage with the balanced trunk of
``cts_pre.tcl`` and read it on placement parasitics at SS. X5 used BUFx24 nodes about 110 um apart, and
each stage took about 72 ps, most of it the long wire into the next BUFx24's large input::

     24.6   78.0 ^ clk_core_partitions/Y (BUFx24_ASAP7_75t_SL)
     72.4  150.4 ^ clk_core_trunk/Y (BUFx24_ASAP7_75t_SL)
     71.6  221.9 ^ clk_core_trunk_1_repeater/Y (BUFx24_ASAP7_75t_SL)
     72.9  294.8 ^ clk_core_trunk_1/Y (BUFx24_ASAP7_75t_SL)
     72.5  367.3 ^ clk_core_trunk_1_1/Y (BUFx24_ASAP7_75t_SL)
     10.6  378.0 ^ u_channel7/clk_core (huchen_channel)

X6 put BUFx12f repeaters at most 55 um apart on every leg. The balancing then read the partition pins'
mean at about 333 ps (a level total of 565.9 ps with the partition's 232.7 ps), against 345 ps for the
tree builder's trunk on the same placement (T8). Neither meets 250 ps. The trunk runs about 540 um from
the pin to P0 and P7, and at placement the estimate puts clock wires on M5 (19 ohm/um). M6 and M7 have
about 12 ohm/um, and a wide non-default rule on those layers would halve it again; that is the next
attempt, and it needs routing to judge. X5's tree also left the free registers 43 ps after the gated
branches, and post-tree setup read -74.4 ps before hold repair (T8: -1.21 ps after repair), so the
balancing now delays the gates to the later of the two (commit 792a8ae).

Feed grid, run Q2
-----------------

The revised plan feeds the top from the chip's M8 straps, one VDD and one VSS strap every 20 um over the
whole die, wherever they cross an M7 strap of their own net. Run Q2 ran the sign-off ir group alone on
T7g with those points (``flow/power_sources.py``, commit 6522721)::

    OPEN  ir           1 of 2 items passed, 1340 s
            fail drop/VSS: 2.2366 % (at most 2), 15.7 mV at u_reorder/g_bank[1].u_sram/hold25748 (402.489, 206.28)

VDD reads 1.30%. With the bumps on M7 every 40 um, S21 read 4.43% and 4.51%, worst at a partition's
centre. The partitions no longer hold the worst drop. The worst now lies beside the reorder banks, where
the what-if analyses of runs/t6_clock_tree_ir.rst put the strip's share in the single-cut via stacks
and rails (17.9 mV with M5 to M7 at 1% of their resistance). The next top grid therefore needs more via
stacks or straps over the rows beside the banks; the partitions' M6 supply pins are not changed.

Layout checks, run LC10
-----------------------

The project's layout checks with the revised targets (commit db905c2) ran on T7g with C6. All 20 chains
shift with 0 mismatches and now pass the 6,500-flop limit. The partition reads 53.0% placed and 60.2%
routed, which passes. Its ``clk_ch`` port registers (48 ``port_data`` registers) come 181.7 to 187.9 ps
after the pin against 170 ps. Its skew outside the schedule is 84.0 ps against 80 ps with C6's listed
port-register offset, and 88.8 ps with the register files as the only offset (the earlier check, which
read the schedule file's entries, gave 137.3 ps). The top's trunk reaches the partition
pins at 251.1 to 371.3 ps. Flat timing now applies each partition's own exceptions at its instances and
reads shift-mode hold -139.95 ps at SS: 631 endpoints run from top ports into the partitions' port
registers (each level times its scan ports from its own mean ``scan_clk`` arrival), 221 from the
partitions' element outputs into the stations, and 98 from the partitions' port registers to top
outputs. The new channel-reset check passes.

Partition rebuild, runs C7 and S23
----------------------------------

Run C7 built the partition from synthesis with the frozen RTL and the flow of commit a23fcd0: the tree of
X4 with three delay cells on the port branch, the chains ordered by leaf, the scan ports as test-only
paths, and the threshold ECO repeated until a pass made no swap (23 swaps in the first pass, none in the
second). The outline is C6's, 99.36 x 136.62 um. Detailed routing ended with 0 violations.

The sign-off run S23 reads ``SIGNOFF FAIL`` with 25 groups passing::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.002934 ns (at least 0), u_channel_ports/bank_ready[12]$_SDFF_PN0_/QN to u_bucket_choice/second_start[7]$_DFF_P_/D; 2 of 17067 endpoints miss
    FAIL  clocks       10 of 13 items passed
            fail port_skew/func/SS/clk_ch: 0.059191 ns (at most 0.05), u_channel_ports/read_data[152]$_DFF_P_/CLK at 0.1675, mean 0.2267; 244 of 340 port registers over
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 3 pins over; worst u_channel_clock/u_mux/B2 0.3329 ns (at most 0.32)
            fail slew/func/FF: 21 pins over; worst u_element_buffer/u_read/_5031_/A 0.3342 ns (at most 0.32)

The sdc group now passes (22 of 22), which was S13's one open item. The project's layout checks on C7
(run LC11) read:

==========================  ==================  ==================
Figure                      C6                  C7
==========================  ==================  ==================
hold-buffer area            9.54% (missed)      2.36% (1,651 buffers)
SLVT cells                  23.09%              25.98%
utilization placed, routed  53.0%, 60.2%        53.0%, 56.3%
cell area (sign-off)        7,060 um2           6,549 um2
clk_ch insertion            179.8 to 268.6 ps   167.5 to 282.4 ps
port_data registers         181.7 to 187.9 ps   172.5 to 184.3 ps
clk_ch skew outside         88.8 ps             114.9 ps
clk_core skew outside       84.8 ps             109.0 ps
==========================  ==================  ==================

The hold buffers fell to a quarter, since the port registers no longer run 70 ps early and few shift hops
cross leaves. The clock tree missed in two ways. The port registers came at 167.5 ps against a mean of
226.7 ps, because the routed gated and free branches ran later than global routing had estimated. And
the free registers' branch buffer, placed at the mux, drove the long wire to the tree builder's first
buffer at the registers' centre and took 102 ps once routed (50 ps at global routing)::

     23.8 1046.6 ^ clk_ch_root/Y (BUFx24_ASAP7_75t_SL)
    102.1 1148.7 ^ clk_ch_registers/Y (BUFx16f_ASAP7_75t_SL)
     27.1 1175.8 ^ clkbuf_0_clk_ch_registers2422/Y (BUFx8_ASAP7_75t_SL)

which put ``u_bucket_choice`` registers at up to 282.4 ps. Commit 97cf9da adds a fourth delay cell to the
port branch and 20% slew margin in the repairs; commit 63cbf8b places the free registers' branch buffer
at their centre. Run C7b rebuilds the partition from C7's placement with both.

Partition with the drain change, run C8 (to global routing)
-----------------------------------------------------------

Run C8 built the partition from synthesis with the drain change for the 5-cycle bank-flag rule (merge
12e9995) and the flow of commit 63cbf8b, and was stopped at the start of detailed routing, since it could
not finish with its sign-off before this landing. Synthesis gave 6,362.8 um2 of cells after scan, which
the frozen outline takes at about 54.5% before taps (55% placed). Global routing ended with no overflow,
but setup at SS read -39.2 ps on 49 endpoints, the worst the channel output ``ch_req_data[28]``. Its
path, on placement parasitics of the global-routing database::

     17.0  124.1 ^ clk_ch_ports_delay2849/Y (BUFx4f_ASAP7_75t_SL)
     36.6  160.7 ^ clk_ch_ports/Y (BUFx24_ASAP7_75t_SL)
     66.8  227.5 ^ clk_ch_ports_16/Y (BUFx12f_ASAP7_75t_SL)
     46.6  274.6 ^ u_channel_ports/port_data[28]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
     16.7  291.3 ^ u_channel_ports/hold4455/Y (BUFx6f_ASAP7_75t_SL)
     28.8  345.2 v output2510/Y (BUFx12f_ASAP7_75t_SL)
                -27.0   slack (VIOLATED)

The drain change adds port registers (429 on 40 leaf buffers, against 363 on 22), and a leaf buffer of
up to 24 of them took 66.8 ps. A hold buffer sits between a port register and its output buffer, on
the net that also carries the register's scan hop. The next partition needs smaller port leaf groups
and the scan hop's hold delay on the hop alone.

Partition, runs C7b, S24, S25 and LC12
--------------------------------------

Run C7b took C7's placement through the tree and routing again with the flow of commit 63cbf8b: four
delay cells on the port branch, 20% slew margin in the repairs, and the plain registers' branch buffer
at their centre. Detailed routing ended with 0 violations, and the threshold ECO made 10 swaps in its
first pass and none in its second.

Its sign-off was run twice. S24 ran from main at the commit after the drain change was merged
(12e9995), so its rtl group compares C7b's netlist with RTL that it was not built from and fails
(2,784 of 8,296 registers' next states differ); the bench there runs the new drain. S24 also found that
the three partition rows added for C7 (slack, clocks, electrical) have nothing failing under them. S25
ran from commit 63cbf8b, the commit C7b was built from, with the same layout.

The project's layout checks on C7b (run LC12):

==========================  ==================  ==================
Figure                      C7                  C7b
==========================  ==================  ==================
setup at SS (sign-off)      -2.9 ps             +0.9 ps
hold (sign-off)             +8.2 ps             +8.1 ps
clk_ch port-register skew   59.2 ps (SS)        passes
slew                        24 pins over        passes
hold-buffer area            2.36%               1.98% (1,346 buffers)
SLVT cells                  25.98%              26.15%
utilization placed, routed  53.0%, 56.3%        53.0%, 56.2%
clk_ch insertion            167.5 to 282.4 ps   171.9 to 254.8 ps
clk_ch skew outside         114.9 ps            75.2 ps
clk_core skew outside       109.0 ps            67.3 ps
port_data registers         172.5 to 184.3 ps   184.8 to 196.9 ps
flat timing                 setup -2.9 ps       met in both modes at SS and FF
==========================  ==================  ==================

Everything the sign-off command and the layout checks judge passes on C7b except the plan's 170 ps for
the port registers, which no tree of runs X4, C7 and C7b met together with the sign-off command's 50 ps
window around the clock's mean: the gated and plain branches would have to come about 35 ps shorter.
The skew schedule's check (``make schedule-channel``) also fails C7b: it counts the port branch, 36.2 ps
before the ``clk_ch`` mean, as an offset at 340 port registers, since it takes every branch of a clock
root more than 20 ps from the mean as an offset. The port registers are not a written offset, and their
36.2 ps lies inside the 75.2 ps of skew outside the schedule.

C7b is built from the RTL before the drain change, so it is not the partition that the top will use.
Run C8 (above) is, and it needs the port leaves smaller before it is routed.

S25, run from commit 63cbf8b with ``--record`` on C7b, reads every group that applies as passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS huchen_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

So the partition of the RTL before the drain change is signed off, at setup +0.9 ps and hold +8.1 ps
at SS, with its figures in runs/signoff.csv. The same run without ``--record`` failed only its record
group, against S13's figures of C6. The partition that the top will use, with the drain change, still
has to be built to this state (run C8).

Bank-flag rule in every bench run, run MB1
------------------------------------------

With the drain change merged, the bench's new check of every rising flag (the channel model counts
cycles with ``ch_req_ready`` high from each rise whose bank has requests waiting) ran on main (601ebb7)
at both levels. Workload, ``flag_midbucket`` and three more runs pass; seven fail at each level, each on
a flag whose first request came later than 5 counted cycles, for example::

    fail run/test=backpressure,seed=1: BENCH FAIL, after: 268.889 ns FAIL channel 3: bank 29 flag rose at cycle 226 (257.889 ns) with requests waiting, no open_row after 5 cycles with ready high

The drain's bound does not hold while element credits or pending-read entries are short or the core
side is stopped, and the requirement counts those cycles. The seven runs stay in as listed misses
(signoff/pending), and coverage, which reads them, cannot run until they pass.
