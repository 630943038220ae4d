T7: the top with the rate RTL, from synthesis to detailed routing
=================================================================

Run T7 built the top from synthesis with the RTL of commit e799d49 (return crossbar arrival ask and
reorder head check) and the clock tree of commit 73d33d7, with the partition of run C6 (placement,
clock tree and the first global routing are in the record of run T6). Its repair after global routing
found 5,739 hold endpoints, against 479 in run T6F, and was stopped. This record gives the cause, the
fix (commit 72df8d6) and run T7b, which is T7's clock-tree database routed again with the fix.

Cause of T7's hold misses
-------------------------

Probes on T7's clock-tree database (OpenROAD, FF corner of the flow, hold with 10 ps margin read as the
flow reads it) repeated the stage's steps one by one:

==========================================================  ==================  ==================
After                                                        Worst hold (ps)     Hold TNS (ps)
==========================================================  ==================  ==================
placement parasitics (the clock-tree stage's last reading)    -30.8               -123
global routing                                               -32.6               -681
repair_design (slew margin 25%), no legalization             -32.6               \-
legalization and incremental global routing, no repair       -32.6               \-
repair_design, legalization and incremental global routing   -96.3               -204,734
==========================================================  ==================  ==================

The worst endpoint, ``u_request_xbar/g_lane[2].u_queue/g_slot[1].slot_request[28]``, is captured
behind its slot clock gate. Its capture clock reached the flop at 459.0 ps after global routing and at
564.6 ps after the repairs. The whole difference lies in one net of the gate trunk: from ``wire19382``
(BUFx16f, four loads, 55.7 fF) to ``wire19378``, 96.2 ps of wire and cell before and 199.7 ps after.
Legalization of the 463 buffers that repair_design had placed moved 505 cells, 35 of them in the clock
trees, each by less than 1 um; ``wire19382`` moved 0.43 um. The incremental global router then drew the
moved cell's nets again, and the trunk net's new route is 104 ps slower at FF. Every register behind
the gates of that trunk captured about 100 ps late, which is the 5,739 endpoints, and the setup repair
started from -368.6 ps instead of -263.7 ps.

Fix (commit 72df8d6): the global-routing stage sets every cell of the clock trees (found by a walk from
each clock's source through every cell that is not a register, a memory or a partition) to FIRM before
it routes, so the stage's legalizations move other cells around them and never re-route a clock net.
On T7's database it held 4,458 cells over 3,556 clock nets; the router counts 3,556 clock nets, so the
walk stayed inside the trees. The sinks are not held. If the walk finds no cell the stage stops.

Run T7b: global routing again
-----------------------------

T7's clock-tree database, the same command line, with commit 72df8d6 (8 threads):

==================================  ===================  ===================
Global routing                       T7                   T7b
==================================  ===================  ===================
overflow                             0                    0
setup before repair                  -368.6 ps            -263.7 ps
setup after repair                   -34.8 ps (0.067 ns)  -58.1 ps (0.113 ns)
hold endpoints found                 5,739                284
hold after repair                    -36.3 ps, stopped    +0.9 ps (386 buffers)
==================================  ===================  ===================

Both runs end on the same setup endpoint, ``scan_out[18]``, the func-mode budget of partition 7's
clk_core chain output at the top port. The setup repair at T7b ran with the trunk as the tree built it
and left 66 endpoints; T7's figure came with a trunk 104 ps slower, which may have helped the paths
into gated registers (not traced). Detailed routing started from T7b's database at 12 threads.

Run T7b: detailed routing and the route stage's ECOs
----------------------------------------------------

Detailed routing from T7b's global routing at 12 threads took 2 h 38 min with a peak of 35.7 GB, and
ended with 0 violations after eight passes:

==========  ========  ========  ========  ========  ========  ========  ========  ========
Pass         1         2         3         4         5         6         7         8
==========  ========  ========  ========  ========  ========  ========  ========  ========
T7b          62,660    13,840    11,253    419       41        3         3         0
T5           62,209    14,172    11,895    391       37        11        11        0
==========  ========  ========  ========  ========  ========  ========  ========  ========

The first threshold ECO on the routed database printed 4,004 SPEF warnings (STA-1652, "pin ... not
found"), all on the nets of the 847 clock-leaf clones that the tree step of commit 73d33d7 adds: each
clone's output net had the clone's own name, so the reader took the net's inner nodes
(``name:index``) for pins of the clone and lost them. That ECO was stopped. Commit 984aeca renames
such nets in the route stage before the extraction (``make net-names-top``; 847 nets on T7b) and
names the clones' nets apart in the tree step. The route stage then ran again from the routed database
(``5_3_fillcell.odb``), with no SPEF warning:

==============================================  ====================  ====================
ECO step (one corner a session)                  Before                After
==============================================  ====================  ====================
shift-mode hold, FF (3 swaps)                    -8.4 ps               -4.7 ps
func-mode hold, SS (no swap)                     +6.3 ps               +6.3 ps
func-mode setup, SS, first pass (45 swaps)       -69.4 ps (0.569 ns)   -16.0 ps (0.105 ns)
func-mode setup, SS, second pass (3 swaps)       -16.0 ps              -16.0 ps (0.102 ns)
shift-mode hold, SS (23 swaps)                   -36.6 ps              -27.9 ps
==============================================  ====================  ====================

Shift-mode hold at SS is new against T5b (met there after one swap): the misses are the register
interface's ``clk_cfg`` registers (``u_cfg_regs/w_data[21]`` -36.6 ps, ``read_resp[1]`` -25.1 ps,
``w_full`` -17.5 ps before the swaps). The cause was not traced.

After the ECO the worst setup endpoint is ``u_ingress/beat_index[152]`` (-16.0 ps; -13.2 and -11.8 ps
on two more ``beat_index`` bits), and the 16 channel request outputs miss by 0.58 and 0.95 ps, as in
run S17, on paths through the partition's view with no top cell. The shift-mode hold miss at FF is
``u_channel6/scan_in[0]``, the partition's ``clk_core`` chain input, at -4.7 ps (S17: -8.4 ps on
``u_channel2/scan_in[0]``). These are the ECO's own readings, not the sign-off command's; T7b has no
sign-off run yet.

The grid ECO split the 160 M7 straps into 480 within the deck's width (the channels' M6 strap ends grew
by at most 0.064 um), and finishing wrote T7b's GDS; ``runs/huchen_ge_route.png`` is T7b's routed
picture. Not run on T7b: the ``signoff`` command, the project's own layout checks (scan shift, flat
timing, clock tree, shares) and the IR analysis.

Next: a full ``signoff`` run on T7b in both modes, then the shift-mode hold of the ``clk_cfg`` registers
at SS, the setup of the ingress ``beat_index`` registers and the partitions' ``clk_core`` scan inputs.

Run S18: sign-off on T7b, stopped, and the layout checks
--------------------------------------------------------

``signoff run signoff/huchen_ge.toml -j 12 --record`` on T7b's final database (signoff 1.6d) reported 19
groups before the kernel's out-of-memory killer ended it 23 minutes in, while the project's flat timing
checks ran beside it (46 of 47 GB in use); drc, lvs, routing, clocks, ir, levels and goals were not
reported, and no report.json was written. The groups that reported:

==============  ======================================================================================
Group           S18 on T7b
==============  ======================================================================================
pass            lock, placement, design, structure, grid, equiv, bench, coverage, gatesim, rtl, macros,
                corners, mutants, power
size            open as before: 82,043 cells of the top's own against at most 54,000
crossings       open as before: the resets at the partitions' pins ('tool:' rows)
parasitics      open as before: the eight clk_chN stubs
electrical      open: slew over 0.32 ns on 37 pins at SS (worst 0.415 ns, ``u_request_xbar`` lane 0
                queue ``_1938_/B``; ten ``u_cfg_regs`` pins at 0.37 ns), 11 at TT and FF; 2,742 ports
                with no buffer, as before
slack           open: func setup -15.8 ps at SS (``idx_data[152]`` into ``u_ingress/beat_index[152]``,
                14 endpoints, 0.088 ns in all); the 16 channel request outputs -0.95 ps; shift hold
                -28.3 ps at SS on 9 endpoints (``cfg_wdata[21]`` into ``u_cfg_regs/w_data[21]``) and
                -4.9 ps at FF (``scan_in[16]`` into ``u_channel6/scan_in[0]``); func hold met
==============  ======================================================================================

The setup misses are input paths from ``idx_data``, each with three HB4xp67 hold buffers (361 ps at SS
on ``idx_data[152]``) that the hold repair at global routing placed, and 141 ps of hold slack at FF;
the threshold ECO leaves hold buffers alone. The shift-mode hold misses at SS are the register
interface's inputs: they are timed from the mean scan_clk arrival (597 ps at SS), and the ``clk_cfg``
registers are clocked at 741 ps behind the clk_cfg root's delay chain of 15 buffers; the input buffers
are at the slowest threshold already, so the paths need delay cells.

The project's layout checks on T7b (``checks/layout/run_all.sh huchen_ge build``) ran at the same
time and finished:

======================  ==============================================================================
Check                   T7b
======================  ==============================================================================
scan shift              all 20 chains shift with 0 mismatches; FAIL on chain lengths (19 chains over
                        3,500 flops, as before)
flat timing, func       SS: setup -9.5 ps (TNS -32.1 ps), hold met; FF: PASS
flat timing, shift      hold -139.9 ps at SS and -124.3 ps at FF, the crossings between the top's and
                        the partitions' trees, as before
clock tree              FAIL: clk_core 432.2 to 671.4 ps with 239.2 ps of skew outside the schedule
                        (against 595 ps and 100 ps); clk_cfg 585.9 to 678.3 ps; clk_chN skew 88.8 ps
                        against 80; three schedule entries of the partition match no sink
shares                  PASS: hold buffers 3.65% of standard-cell area, SLVT 25.10% of cells
======================  ==============================================================================
