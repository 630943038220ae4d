The partition and the top built again on a new machine (runs C16, S34, LC17, T20)
==================================================================================

The machine that held C14a, T18 and T19 was replaced, and their databases went with it. The flow was
changed in one step before the build (commit b868fcc): the partition's ``clk_ch`` port branch takes two
LVT BUFx4f delay cells in place of three SLVT ones (trial C15w, runs/t16_top_memory_clock.rst), the
partition's sizing ECO left the route stage, since its incremental routing did not converge in C14, and
the top's threshold chain got a func-mode hold session at FF. Commit 4026a76 made the top's global
routing a stage with its own database (``grt-top``), from which the route stage starts detailed routing.

The partition (run C16)
-----------------------

Run C16 is ``make NUM_CORES=10 abstract-channel`` and then ``make NUM_CORES=10 final-channel
views-channel`` at commit b868fcc, from synthesis, in one build of 1 h 49 min. Synthesis gave 43,233
cells, as C14; placement is C14's (7,106 um2 at 54%, setup and hold as in C14).

==========================  =====================================================================
Stage                       Result
==========================  =====================================================================
Tree (``4_1_cts``)          6 min 33 s; after its repair setup +0.51 ps at SS, hold +8.47 ps, as in
                            trial C15w; 434 hold buffers, then 313 in the shift-mode hold session
Global routing              the repair's table ends at -12.2 ps on ``ch_req_data[16]`` (25
                            endpoints under the margin), 82 hold buffers, hold +10.06 ps
Detailed routing            1 h 01 min 38 s at 10 threads, peak 18.0 GB; violations 19,110, 3,145,
                            2,618, 104, 1 and 0 after its six passes (C14: 2 h 19 min at 8 threads,
                            seven passes)
Threshold chain             pass 1: 49 swaps (38 recover, 1 shift hold at FF, 10 func setup at
                            SS); pass 2: 10 recover swaps; pass 3: none. Setup +0.2 ps at SS, hold
                            +8.1 ps at FF (shift) and +13.5 ps at SS
Finishing, GDS, views       about 5 minutes
==========================  =====================================================================

In the flow's timer after the chain, the worst setup at SS is ``ch_req_data[16]`` at +0.19 ps, then
``ch_req_data[40]`` +4.04 ps and ``ch_req_data[12]`` +4.16 ps; ``ch_req_valid`` reads +14.28 ps (C14a:
+2.74 ps, its worst). The path to ``ch_req_data[16]``: the port register, clocked 190.4 ps after the
``clk_ch`` port at SS, then a BUFx4f that the tree stage's shift-mode hold session put between the
register's QN and the inverter in front of the output buffers, 20.2 ps. That buffer delays the
inverter's whole net, of which the output branch is one load; the inverter also drives, through a
repair buffer, the AO21 of the register's own enable feedback. The output's hold at FF in shift mode
reads +40.2 ps, so the buffer was not put there for the output. Two of the 49 channel outputs have such
a hold buffer on their worst path (``ch_req_data[16]`` and ``[10]``).

C16's whole sign-off run (S34) and layout checks (LC17)
-------------------------------------------------------

Run S34 is ``signoff run signoff/huchen_channel.toml --record -j 8`` on C16 at commit 4026a76 (3,429 s,
beside the top's tree stage and global routing of run T20). Its verdict is ``SIGNOFF OPEN
huchen_channel`` with 24 groups passing, the same groups as S33 on C14a: lock, placement, grid, size,
structure, design, equiv, electrical (13 of 13 items), parasitics, corners, slack (42 of 42), LVS (7 of
7), crossings (5 of 5), constrained, clocks (13 of 13), exceptions, sdc, macros, DRC (3 of 3), routing,
RTL, power, IR and goals. Open, each on the listed rows of the 5-cycle bank-flag rule: bench (10 of 17
items), coverage (1 of 2), mutants (0 of 1) and gatesim (10 of 24). Its figures went to the project's
table of sign-off figures: setup +0.185 ps and hold +8.147 ps, 6,777.3 um2 of cells, 43,233 synthesized
cells, 38.896 mW, 4.475 elements a cycle over 61,217 cycles.

Run LC17 is ``bash checks/layout/run_all.sh huchen_channel build`` on C16 at commit 4026a76. Scan shift
(71 s), flat timing in both modes at SS and FF (no miss) and shares pass: 54.1% placed (58.1% routed,
reported), hold buffers 2.74% of cell area (1,844 buffers), SLVT cells 27.50%. The clock-tree check
fails on one rule, as on C14a: the 48 output port registers come 170.0 to 175.5 ps after the ``clk_ch``
pin against the plan's 170 ps (C14a, LC16: 176.0 to 183.0 ps), the latest ``port_data[40]``. Its other
figures meet their limits: ``clk_ch`` 135.7 to 241.9 ps (mean 211.0 ps) with 76.6 ps of skew outside
the schedule against 80 ps (C14a: 72.9 ps), and ``clk_core`` 164.2 to 239.8 ps with 56.8 ps against 100
ps.

The top (runs T20 and T20b)
---------------------------

Run T20 builds the top from synthesis: ``make NUM_CORES=5 place-top`` at commit b868fcc with C16's
placement views (34 min, beside C16's detailed routing), then ``make NUM_CORES=6 grt-top`` at commit
4026a76 with C16's routed views. Synthesis reported 87,011 cells; placement is T15's to the figure:
setup +13.49 ps and hold +11.93 ps, 124,526 um2 at 59% utilization.

==========================  =====================================================================
Stage                       Result
==========================  =====================================================================
Tree (``4_1_cts``)          17 min 45 s; after its two-corner repair setup -2.02 ps at SS, hold
                            +9.50 ps
Shift-mode hold, SS         297 hold buffers, -159.8 to +9.37 ps
Shift-mode hold, FF         3,225 hold buffers, -66.73 to -3.27 ps
Global routing              20 min 34 s, no overflow. The setup repair's table starts at -381.1 ps
                            (``u_abort/read_channel[3]``) and ends at -2.341 ps on
                            ``ch1_req_data[16]`` (TNS -47.1 ps), paths of the partition's view
                            alone; the hold repair's table starts at -21.24 ps on
                            ``g_lane[2].u_addr_lane/base[17]`` and ends at +10.01 ps after 222
                            hold buffers
==========================  =====================================================================

A probe of T20's global-routing database outside the build, with global routing run again and one
corner loaded, read at SS setup -33.23 ps (``u_abort/read_channel[2]``, 38 endpoints under 0, among
them the 24 channel data outputs above) and at FF func-mode hold +0.09 ps on
``g_lane[1].u_addr_lane/base[34]``. Both differ from the flow's own timer, whose global routes the probe
does not reuse, so they show where the misses lie, not their size.

Run T20b is T20's tree stage with a func-mode hold session at FF alone after the two shift-mode
sessions (commit b25e8b2), to give the address lanes' ``base`` registers their hold before routing:
the session found -77.37 ps at FF and put 337 hold buffers, to +9.45 ps. Global routing (``make NUM_CORES=5 -o
build/huchen_ge/4_cts.odb grt-top``, 19 min 09 s; a first start was stopped 60 iterations into its
setup repair, whose table then read -100.4 ps, since that seemed worse than T20's, which at the same
iteration had read -95.4 ps) ended with no overflow (15.00% mean usage), its setup repair at the same
-2.341 ps on ``ch1_req_data[16]`` (TNS -47.1 ps), and its hold repair at +10.03 ps after 78 hold
buffers (T20: 222). T20b's global routing is the database from which the top goes on; T20's stays
outside the build.

The channel request outputs at the top, and two trials on C16
-------------------------------------------------------------

The top reads the channel request outputs through the partition's view from its ``clk_chN`` ports, 2.6
ps of clock wire before the partition's clock pin, and the view's arc reads more than the partition's own
timing of the path (runs/t16_top_memory_clock.rst). A probe of T20's global routing (below) read the
eight ``chN_req_data[16]`` at -2.28 to -2.34 ps, ``[40]`` at -2.02 to -2.10 ps and ``[12]`` at -1.46 to
-1.58 ps, where C16 reads +0.19, +4.04 and +4.16 ps, so the partition must leave these outputs about 6
ps more.

Run C16s is the partition's sizing ECO (``make eco-size-channel``, out of the build) on a copy of C16
outside the build, at 3 and then at 10 threads. At SS on the extracted wires it found 8 endpoints under
its 8 ps margin, resized 13 cells (the hold buffer in front of ``ch_req_data[16]`` to a BUFx6f, inverters
to INVx2 and INVx4, two placement buffers to BUFx4f and BUFx6f) and took out two placement buffers
(``place2428`` and ``place2434``), for +8.08 ps in its estimate, and routed 334 nets again (the nets of
the 12 resized cells, the two joined nets, and those of 180 cells beside them). Its incremental detailed
routing assigned tracks to the whole design's guides and left 1,316 violations after the first pass (11
min at 3 threads), 831 at 80% of the second; both runs were stopped, as C14's was at 697 violations in
its third pass. The stage stays out of the build.

The cause of the hold buffer lies in the tree stage. A probe of C16's tree-stage database
(``4_1_cts.odb``, placement parasitics, FF, shift mode) read the hold of ``ch_req_data[16]`` at
-12.71 ps: the port register clocked at 172.05 ps against the output's reference, the mean ``scan_clk``
arrival, at 238.92 ps. After routing the same reference is at 165.79 ps and the register at 147.89 ps,
so the output's hold reads +40.2 ps with the 10.8 ps (FF) of the buffer that the tree stage's hold
session added for it. The stage's estimate of the mean scan-clock arrival is 73 ps later than routing's
at FF, and the session put 53 hold buffers on the paths to ``ch_req_*`` (313 in all).

Run C17x is that hold session again on C16's tree-stage database with the channel request outputs'
hold left out of the repair (a copy of the session script outside the repository, the change that
commit c4f0c7a then made), followed by global routing (``make grt-channel``) at 4 threads, outside the
build: 260 hold buffers in the session, and global routing's repair ended at -6.08 ps on
``ch_req_data[12]`` (21 endpoints under the margin), against -12.18 ps on ``ch_req_data[16]`` (25) in
C16, with 79 hold buffers and hold +10.04 ps.

Run C17: the partition from the tree stage without the output hold buffers
--------------------------------------------------------------------------

Run C17 is ``make NUM_CORES=10 final-channel views-channel`` at commit c4f0c7a: C16's build from the
tree stage on, with the hold of the 49 channel request outputs left out of the tree stage's shift-mode
hold session (260 hold buffers there against 313). Its tree stage repeated C16's (6 min 32 s), and its
global routing C17x's to the figure (-6.08 ps on ``ch_req_data[12]``, 79 hold buffers, hold +10.04 ps).
Detailed routing took 59 min 24 s at 10 threads, with 18,866, 3,061, 2,610, 103, 12 and 0 violations
after its six passes. The threshold chain made 54, 10 and 0 swaps. In the flow's timer after the chain:
setup +1.73 ps at SS on ``ch_req_data[16]``, then ``[12]`` +2.40 ps and ``[39]`` +2.96 ps (C16: +0.19,
+4.16 and +7.57 ps), hold +8.6 ps at FF in both modes and +10.1 ps at SS. Global routing's 6 ps on the
channel outputs came down to 1.5 ps after routing, so by the top's reading through the view (2.5 to 6 ps
worse) these outputs would still miss at the top by up to about 4 ps. Finishing and the views followed;
C17 is the partition in the build. Its whole sign-off run and the top's tree stage with its views have
not run.

Run LC18 is ``bash checks/layout/run_all.sh huchen_channel build`` on C17 at commit e0c679b. Scan
shift (76 s), flat timing in both modes at SS and FF and shares pass (54.1% placed, 58.0% routed, hold
buffers 2.73% of cell area with 1,832 buffers, SLVT cells 27.50%). The clock-tree check fails on two
rules: the port registers at 169.8 to 175.5 ps against 170 ps, and the ``clk_ch`` skew outside the
schedule, 82.4 ps against 80 ps (C16: 76.6 ps), between ``u_channel_ports/read_data[196]`` and
``u_element_buffer/g_slot[16].element[37]``; ``clk_ch`` 140.9 to 248.1 ps (mean 214.7 ps), ``clk_core``
164.2 to 240.0 ps with 57.2 ps of skew.

What follows
------------

From T20b's global routing (in the build, with C16's views): the top's detailed routing, the route
stage's threshold chain (with its func-mode hold session at FF) and grid ECO, finishing and the whole
sign-off run, with the partition's views of the run that the top is finished with. The channel request
outputs need a few more ps in the partition before the top can meet them through the view: their
paths run from the port registers through an inverter and two buffers to the output buffer, all SLVT,
so the remaining room lies in the port registers' clock (the port branch) or in the paths' placement.
