The partition built again from the committed flow (run C14)
===========================================================

The machine that held C13e, T14 and T14b was replaced, and their databases went with it. C13e was C13
with three passes of the sizing ECO, each run with a different version of the stage, so the committed
flow does not repeat it. Run C14 builds the partition again from commit 966c09e's flow and RTL with
``make final-channel views-channel`` at ``NUM_CORES=8``, the first time that the whole route stage,
with the threshold chain and the sizing ECO, runs as one build.

Synthesis gave 43,236 cells, as for C13 (RTL of commit b7947b3), and detailed placement 7,106 um2 at
54% utilization. The partition reached its placement views 13 minutes after the start.

==========================  =====================================================================
Stage                       Result
==========================  =====================================================================
Tree (``4_1_cts``)          10 min; after its repair setup -2.12 ps at SS (TNS -4.26 ps), hold
                            +8.65 ps; 29 hold buffers
Global routing              10 min 40 s; the repair's table ends at -11.7 ps on
                            ``ch_req_data[17]`` (20 endpoints), 65 hold buffers, hold +10.0 ps
Detailed routing            2 h 19 min at 8 threads, peak 17.4 GB; violations 18,163, 3,206,
                            2,431, 48, 1, 1 and 0 after its seven passes
Threshold chain, pass 1     63 swaps (55 SLVT cells back to LVT in the recover session, 2 in
                            shift hold at FF, 6 in func setup at SS); setup -5.0 ps at SS after
                            the recover session and +2.7 ps after the func session, hold +8.1 ps
                            at FF (shift) and +13.4 ps at SS
Pass 2                      5 swaps, all recover; the same slacks
Pass 3                      no swap, so the loop ended
Sizing ECO                  6 endpoints under its 8 ps margin: 4 cells resized on the
                            ``ch_req_valid`` and ``ch_req_data[34]`` paths (+2.74 to +7.34 ps at
                            ``ch_req_valid`` in its estimate) and 5 buffers in front of channel
                            data outputs taken out (each promising 13 to 17 ps); 340 nets of the
                            resized cells, the joined nets and 203 neighbouring cells routed
                            again
==========================  =====================================================================

So before the sizing ECO C14 reads setup +2.7 ps at SS and hold +8.1 ps at FF in the flow's view, about
C13e's figures (+2.3 ps and +8.3 ps) without its three hand-run passes.

The sizing ECO's incremental detailed routing took much longer than C13e's passes: its first pass left
1,218 violations after about 10 minutes, and the second pass was at 824 violations 22 minutes in. It
ran beside continuous integration and bench builds.

Its third pass was at 697 violations, 13 minutes in, when the stage was stopped, since at that rate it
could not end, with finishing, views and sign-off, within the session. Stopping the build made make
remove the route stage's database, which the threshold chain had already rewritten, so run C14a takes
the routed database of the build's own detailed routing and fill (``5_3_fillcell.odb``, the same
design that the stock stage copies to ``5_route.odb``), runs the threshold chain on it again with
``make eco-vt-channel`` at 8 threads, and then ``make -o build/huchen_channel/5_route.odb final-channel
views-channel``, so C14a is the committed route stage without its sizing ECO.

The top placed again (runs T15 and T15a)
----------------------------------------

Run T15 builds the top from synthesis through detailed placement (``make place-top`` at 7 threads, beside
C14's tree stage) with C14's placement views: setup +13.5 ps and hold +11.9 ps at placement, 124,526 um2
at 59% utilization. Its tree stage needs the routed partition's views.

Run T15a started the top's tree stage with C14's tree-stage views (``TOP_VIEWS=build/huchen_channel/cts_views``)
to use the idle cores, and was stopped in the stage's timing repair. Those views give the arc from
``clk_ch`` to ``ch_req_valid`` 424.5 ps at SS with a 2.9 fF load, against about 320 ps in the routed
partition's views of C13e, so the repair read -134.6 ps on the eight ``chN_req_valid`` outputs, a path
with no top cell on it; a top tree built to those views would also be balanced to the wrong partition
latency. The tree stage's views serve no judgement of the top's timing at its outputs.

C14a and its sign-off timing groups (run S32t)
----------------------------------------------

C14a's threshold chain repeated C14's exactly at the same thread count: 63, 5 and 0 swaps. Finishing,
the GDS and the three views (one corner a session) followed, about 35 minutes in all for the chain and
these.

Run S32t is ``signoff run signoff/huchen_channel.toml --only corners,parasitics,slack,electrical,clocks``
at 8 jobs on C14a, at commit 1494f00, in a folder of its own and not recorded. All five groups pass:
corners, parasitics, electrical (13 of 13 items), slack (42 of 42 items) and clocks (13 of 13 items,
854 s). The worst slacks that its timing reports give:

=====  ===============  ===============  ===============
Mode   SS setup / hold  TT setup / hold  FF setup / hold
=====  ===============  ===============  ===============
func   +2.7 / +13.4 ps  +77.7 / +14.4    +116.8 / +8.1
shift  +2883 / +24.4    +2920 / +14.4    +2941 / +8.1
=====  ===============  ===============  ===============

These equal the flow's own view after the threshold chain (+2.7 ps and +8.1 ps), and C13e's sign-off
run S29 read +2.33 ps and +8.27 ps.

C14a's whole sign-off run (S33) and layout checks (LC16)
--------------------------------------------------------

Run S33 is ``signoff run signoff/huchen_channel.toml --record`` at 8 jobs on C14a, at commit 7bdfc4f
(4,436 s, beside the top's tree stage and global routing). Its verdict is ``SIGNOFF OPEN huchen_channel``
with 24 groups passing, the same groups as S29 on C13e: slack (42 of 42 items), clocks (13 of 13),
electrical (13 of 13), corners, parasitics, crossings (5 of 5), DRC (3 of 3), LVS (7 of 7), routing, macros, grid,
power, IR, equiv, RTL, design, sdc, constrained, exceptions, structure, size, placement, lock and
goals pass. Open, each on the listed rows of the 5-cycle bank-flag rule: bench (10 of 17 items; the seven
listed runs), gatesim (10 of 24; the same seven tests on the synthesized and the final netlist),
mutants (the bench run without a mutant fails the rule first, so no mutant is judged) and coverage.
Its figures went to the project's table of sign-off figures: setup +2.737 ps and hold +8.109 ps,
6,781.9 um2 of cells, 43,233 synthesized cells, 38.948 mW, 4.475 elements a cycle over 61,217 cycles.

Run LC16 is ``bash checks/layout/run_all.sh huchen_channel build`` on C14a at commit 7bdfc4f. Scan
shift, flat timing in both modes at SS and FF (no miss) and shares pass: 54.1% placed (58.1% routed,
reported), hold buffers 2.73% of cell area (1,829 buffers), SLVT cells 27.50%. The clock-tree check
fails on one rule: the 48 output port registers come 176.0 to 183.0 ps after the ``clk_ch`` pin against
the plan's 170 ps (C13e: 179.9 to 186.5 ps). Its other figures now meet their limits: ``clk_ch``
136.3 to 244.5 ps (mean 211.6 ps) with 72.9 ps of skew outside the schedule against 80 ps (C13e:
92.6 ps), and ``clk_core`` 164.3 to 239.7 ps with 56.8 ps of skew against 100 ps.
