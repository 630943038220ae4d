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
