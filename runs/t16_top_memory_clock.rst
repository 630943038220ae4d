The top with C14a's views, and the reorder banks' clock leaf (runs T16 to T19)
==============================================================================

The top's placement is run T15's (runs/c14_rebuild.rst). The runs take it through the tree stage and
global routing with the routed views of run C14a, whose whole sign-off run is S33.

Run T16: tree stage and global routing
--------------------------------------

T16 is ``make NUM_CORES=12 route-top`` at commit 7bdfc4f (the flow of a433801, as T14). The tree stage
took 25 min 47 s and ended at setup -2.28 ps and hold +9.50 ps in the stage's own timer (placement
parasitics); its shift-mode hold repair added 410 hold buffers at SS and 3,049 at FF.

Global routing ended with no overflow (15.0% mean usage; M2 20.8%, M4 21.9%) in 1 h 14 min, 59 min of
it in the timing repair: setup from -420.7 ps (``u_abort/read_channel[3]``, behind hold buffers of the
shift-mode repair) to -2.677 ps (``ch1_req_valid``, 56 endpoints, -21.1 ps in all), then hold from
-205.3 ps on 524 endpoints to -53.6 ps, where the repair stopped ("unable to repair all hold checks
within margin") after 643 hold buffers. Every one of the worst hold endpoints was a write-data pin of a
reorder bank's register file (``u_reorder/g_bank[0..3].u_sram/u_macro/wdata_in``).

A probe outside the build (the stage's input database with global routing run again, and the timer's
report at each step of the stage's repair) read the banks' clock leaf. The tree builder had put four
banks, eight clock pins of 25 fF each, on one leaf buffer:
``clkbuf_1_0__f_u_reorder/clk_core_memories17670`` (BUFx8, SLVT) drove 217.8 fF with 158.6 ps of slew
and 101.1 ps of wire to ``g_bank[1]``'s ``wclk`` at FF. With placement parasitics the same bank's clock
came 97.1 ps ahead of the launching register's at FF (hold +84.7 ps); in global routing 3.1 ps ahead
(hold -8.0 ps at FF, the worst bank -39.6 ps), the same after the repair of slew and load and after
setup repair. The stage's hold repair started at -205.3 ps, a figure that the probe, which reported
FF alone at those steps, did not reproduce; the stage does not print the corner of its worst hold.
Sign-off run S31 on T14b had read this leaf's slew at SS, 0.3246 ns against 0.32. A second probe, on
T16's global-routing database with global routing run again, read hold -3.79 ps at FF
(``g_lane[2].u_addr_lane/base[17]``) and +16.26 ps at SS, and slew over the limit at SS on 17 pins, worst
0.650 ns at ``u_channel_table/place14839/A``, and 0.369 ns on the ``slot_request[9]`` registers of
request lane 1.

T16's detailed routing was stopped two minutes in, since the banks' clock leaf, which sign-off's slew
limit already missed on T14b, needs the tree built again, not an ECO.

Run T17: the tree builder's macro clusters
------------------------------------------

Commit 630eb78 gave the tree builder macro clusters of two clock pins within 10 um
(``-macro_clustering_size 2 -macro_clustering_max_diameter 10`` in the top's ``CTS_ARGS``). T17 is
``make NUM_CORES=12 -o build/huchen_channel/4_cts.odb route-top`` at that commit from T15's placement;
the ``-o`` keeps make from building C14a again, whose tree stage names the same file among its inputs
but does not read the top's settings. The tree builder took the banks' 16 clock pins as register sinks
("clustered in groups of up to 16 and with maximum cluster diameter of 30.0 um") and built the same two
leaves of eight pins, so T17 was stopped after its tree stage.

Run T18: the memory leaves split after the tree
-----------------------------------------------

Commit 8bdd943 splits memory leaves after the tree (``flow/scripts/cts_post.tcl``): a leaf net whose
loads are all register files (``CLOCK_MEMORY_LEAF_MASTERS``) is split into groups of at most two clock
pins within 10 um (``CLOCK_MEMORY_LEAF_GROUP``, ``CLOCK_MEMORY_LEAF_SPAN``), each group on a clone of the
leaf buffer placed at the pins, which sit on the bank's edge. T18 is the same command at that commit.

The tree stage took 28 min 01 s. The split gave each of the eight banks a BUFx8 of its own, 3.5 to
4 um from the bank's two clock pins (6 clones on the two leaves), and the balancing then put six delay
buffers in front of the banks' root to keep their clock ahead of the registers' (mean 339.9 ps against
350.9 ps; T16: three). The stage ended at setup -2.28 ps and hold +9.50 ps, as T16. Its shift-mode hold
repair added 296 hold buffers at SS and 3,222 at FF, and left shift-mode hold at FF at -3.27 ps on
``u_reorder/skid_data[423]`` and four more of the skid registers behind the banks' read data, which
the banks' earlier clock now launches earlier (T16 ended that repair at +4.92 ps).

Global routing took 24 min 26 s (T16: 1 h 14 min) with no overflow (15.0% mean usage). Setup repair
ended at -2.677 ps (``ch1_req_valid``, 56 endpoints, -21.1 ps in all), as T16, and the hold repair
started at -11.9 ps on 152 endpoints (T16: -205.3 ps on 524) and ended at +10.02 ps with 178 hold
buffers (T16: -53.6 ps after 643). The eight ``chN_req_valid`` outputs remain: 319.84 ps from the
partition's clock pin in its view at SS with the top's 8.9 fF, after 2.62 ps from the ``clk_chN`` port,
against 320 ps (the probe on T16's database read the same path).

T18's detailed routing at 12 threads took 1 h 26 min for its first pass (68,197 violations, 31.8 GB at
its peak; T14's first pass at 8 threads left 70,523), beside continuous integration and the probes. It
was stopped 24 minutes into its second pass (54,278 violations at 30% of it), since at that pace it
could not end, with the threshold ECO, finishing and the top's sign-off, within the session. T18's
tree-stage and global-routing databases stay in the build folder; its detailed routing starts again
from them.

Run T19: detailed routing of T18's global routing
-------------------------------------------------

T19 takes T18's tree-stage and global-routing databases on through the route stage at commit b59a668
(the flow of 8bdd943; the commits between change records only). It runs the make commands of
``make -n NUM_CORES=14 -o build/huchen_channel/4_cts.odb route-top`` with the stock route target
replaced by its steps after global routing (``do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc``), so that global routing is not run again, at 14 threads.

Detailed routing took 5 h 05 min with a peak of 35.3 GB, beside two partition tree-stage trials of one
thread each and, for an hour of the third and fourth passes, continuous integration at the lowest
priority. Violations after each pass: 68,197 (1 h 01 min, the same count as T18's first pass at 12
threads), 17,907 (1 h 34 min), 14,913 (1 h 25 min), 958 (46 min), 39 (12 min), then 8, 8 and 0 after
the eighth pass. The routing post-stage found no net without wires; fill and the route database followed, and the
net-name stage renamed 0 nets. Total wire 1,310,091 um, 1,467,887 vias.

The route stage's threshold ECO ran one whole pass at 14 threads in 28 minutes (each session about
2.5 minutes) and was stopped in the extraction session of its second pass, which writes no database,
at the end of the session. The first pass, in the ECO's own timer on the routed wires:

======================  ============================  ==============================================
Session                 Swaps                         Worst slack after (ps)
======================  ============================  ==============================================
chain (shift, SS)       5                             \-
slew (func, SS)         1 (2 pins stay over)          setup -54.1, hold +9.4
shift hold (FF)         98                            shift hold at FF -9.5 to -0.4
func room (FF)          0 (report)                    func hold at FF -22.1
func hold (SS)          0                             setup -54.1 (TNS -1,332.5 ps), hold +22.8
func (SS), three times  161 (49 of them hold buffers) setup -54.1 to -2.0 (TNS -16.2 ps)
                        then 0 and 0
shift hold (SS)         0                             shift hold at SS +10.1
reports (FF)            0                             func hold -22.1, shift hold -0.4
======================  ============================  ==============================================

What remains in the flow's view after the pass: the 8 ``chN_req_valid`` outputs at -2.02 ps at SS (the
view's arc, below); func hold at FF -22.08 ps on ``g_lane[2].u_addr_lane/base[20]`` and four more of the
address lanes' ``base`` registers (-16.3 to -18.1 ps), which no session of the chain repairs, since the
chain reports func hold at FF and swaps only for shift hold there (T16's second probe read -3.79 ps on
``g_lane[2].u_addr_lane/base[17]`` at global routing); shift hold at FF -0.4 ps. The database after the
first pass stays outside the repository for the next session, which runs the chain again
(``make eco-vt-top``), then the grid ECO, finishing and the whole sign-off run, and needs hold buffers
for the ``base`` registers.

The request-valid outputs
-------------------------

A probe outside the build timed C14a's own routed path to ``ch_req_valid`` at SS with the partition's
constraints and extracted wires: 2.06 ps from the ``clk_ch`` port (the constraints' driving cell), then
315.2 ps from the pin through the port branch's three delay cells, the port register, an inverter, the
AND with the channel reset and the output buffer, 317.26 ps against 320 ps (+2.74 ps, S33's worst setup).
The top reads the same path as 2.62 ps from its ``clk_chN`` port and 319.84 ps through the view's arc,
which is 304.6 ps before the 5% late derate against 300.2 ps in the partition's own timing. About 4.4 ps
of the top's -2.68 ps is thus the view's arc against the partition's own figure, and 0.6 ps the top's
port model. A mend needs the partition's output path a few ps shorter with a margin for its view, and
the port registers already sit at 176 to 183 ps after the pin against the plan's 170 ps (LC16), while
sign-off's window around the ``clk_ch`` mean (211.6 ps) keeps them above about 161.6 ps.

Two tree-stage trials of the partition's port branch (runs C15t and C15u)
------------------------------------------------------------------------

Both trials run the partition's tree stage alone (the stock stage with the project's pre- and
post-tree scripts, 1 thread, outside the build) from C14's placement at commit 04a449c, with one
setting changed on the command line, and a probe reads each tree stage's database with placement
parasitics at SS (the port registers' clock arrival is the mean of early and late, with derates):

==========================================  ==============  =============  =================  ============
Tree stage                                  Port registers  ``clk_ch`` mean  ``ch_req_valid``  Setup, hold
==========================================  ==============  =============  =================  ============
C14 (three BUFx4f delay cells)              177.1-182.8 ps  235.7 ps       +0.45 ps           -2.12, +8.65
C15t (two BUFx4f, ``CLOCK_PORT_DELAYS=2``)  162.1-166.5 ps  234.3 ps       +15.83 ps          +4.96, +9.76
C15u (three BUFx2 SLVT)                     185.4-190.0 ps  236.2 ps       -1.12 ps           -11.93, +4.55
C15v (two BUFx2 SLVT)                       169.7-174.2 ps  234.8 ps       +8.20 ps           -2.54, +5.77
C15w (two BUFx4f LVT)                       169.5-174.2 ps  235.0 ps       +8.54 ps           +0.51, +8.47
==========================================  ==============  =============  =================  ============

Two delay cells put the port registers 15 ps earlier and give ``ch_req_valid`` 15.4 ps, which covers the
top's 5.4 ps. On C14a's routed tree the port registers sat 35 ps under the ``clk_ch`` mean (176.0 to
183.0 ps against 211.6 ps, LC16), so 15 ps earlier would put the first of them about 50 ps under it, at
the edge of the clocks group's window; the next partition build needs the port branch a little later
than C15t's, or its spread narrower. Neither trial was routed.

Two more trials of the same kind ran at commit b59a668, beside T19's detailed routing: C15v with
``CLOCK_PORT_DELAY_CELL=BUFx2_ASAP7_75t_SL`` and C15w with ``BUFx4f_ASAP7_75t_L``, both with
``CLOCK_PORT_DELAYS=2``. Each puts the port registers 7.5 to 8.5 ps earlier than C14 and 61 to 65 ps
under the tree stage's ``clk_ch`` mean (C14a's routing took the mean 24 ps earlier and the port
registers 1 ps, which would leave them about 37 to 42 ps under it, inside the window), and gives
``ch_req_valid`` +8.2 and +8.5 ps at the tree stage against C14's +0.45 ps. The worst setup at the tree
stage then lies on ``ch_req_data[23]`` (-2.54 ps in C15v, +0.71 ps in C15w), a path that the stage's
repair did not reach, not on ``ch_req_valid``. The port registers stay up to 4.2 ps over the plan's
170 ps. Neither trial was routed.
