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

Run T7c: a buffer ECO on T7b, stopped
-------------------------------------

Commit 69d6716 added a route-stage ECO with buffers (``flow/scripts/eco_hold_top.tcl``, ``make
eco-hold-top``) for S18's slew and shift-mode hold misses. It ran on a copy of T7b's routed database,
at SS in shift mode with the routed wires extracted in a session of their own. Its timing before the
edits matched S18: shift hold -28.26 ps (S18: -28.257 ps) and the same slew list.

- repair_design (slew and load margins of 10%) found 34 slew misses and resized 8 cells and placed 18
  buffers on 26 nets.
- Hold repair (margin 8 ps, hold buffers allowed) placed 23 hold buffers on the 23 ``u_cfg_regs`` inputs
  under 8 ps, which brought its estimate to +8.2 ps.
- Only the 49 new and resized cells were placed. Their nets were routed again, and so were the nets of
  the 319 cells beside them, 695 nets in all.

Detailed routing did not finish:

- The first two runs stopped about 10% into the first pass with DRT-1231 (a pin without access point)
  on ``u_channel_table/g_row[35].row_channel[10]/SE``, a scan-enable net that the slew repair had split.
- A second ``detailed_route`` in the same session, with the wires of the 202 nets within 3 um of that
  cell taken out, read 15,464 violations in the first third of its first pass and was stopped.
- A third run freed those 202 nets before routing. It passed the pin and ended its first pass after
  about 48 minutes with 6,882 violations, at 31 GB.
- That run was stopped 4 minutes into the second pass to leave the memory to sign-off run S19 on T7b.
  The stage writes nothing before its checks pass, so T7b's database was left as it was.

Commit 829cb51 takes the stage out of the build. It stays as ``make eco-hold-top``, which runs again
after DRT-1231 and frees the wires around the listed pins. Its checks on new and changed cells were
not seen to fail.

Run T7d: the threshold ECO with hold-buffer room on T7b
-------------------------------------------------------

S18's setup misses are input paths behind three HB4xp67 hold buffers, with more than 100 ps of hold
slack at FF. Commit 69d6716 lets the threshold ECO step such a hold buffer to a faster twin when both
fast-corner sessions give it room:

- the shift-mode session at FF and a new func-mode session at FF write the least hold slack at each
  hold buffer's output;
- a swap needs at least 30 ps of room in both files, 10 ps more for each hold buffer already swapped on
  the path. In the same session, a swap that would make hold at SS miss anywhere is undone, as before.

The threshold chain ran again on a copy of T7b's routed database (run T7d). Commit 02031ec corrects the
room files, which the first pass wrote 1e12 times too large. The 13 hold buffers it swapped have 119 to
141 ps of room at FF in both modes, so the correct files allow the same swaps, and the third pass read
files that had been rescaled.

=====================================================  =========================  ==================
ECO step (one corner a session)                          Setup at SS, func          Swaps
=====================================================  =========================  ==================
before (T7b as routed and ECO'd)                         -15.8 ps (TNS 0.088 ns)    \-
first setup pass                                         -5.0 ps                    14 (13 hold buffers)
second setup pass                                        -3.2 ps (TNS 0.015 ns)     1
shift-mode hold at SS                                    \-                         1 (hold -28.3 ps stays)
third setup pass (commit 5946ed4, run after the above)   -1.8 ps (TNS 0.014 ns)     3
=====================================================  =========================  ==================

After the ECO, all 14 ``beat_index`` endpoints meet setup in the ECO's timing. The worst setup endpoint
is ``u_request_xbar/g_lane[2].u_queue/u_second_gate/u_icg/ENA`` at -1.8 ps, and the 16 channel request
outputs still miss by up to 0.95 ps. The hold figures did not change:

- func hold at FF +2.1 ps;
- shift hold -4.9 ps at FF on ``u_channel6/scan_in[0]``, a port with no top cell;
- shift hold -28.3 ps at SS on the ``clk_cfg`` inputs, which only delay cells can mend (run T7c).

The grid ECO and finishing then wrote T7d's GDS.

Run S19: sign-off on T7b
------------------------

``signoff run signoff/huchen_ge.toml -j 12 --record`` on T7b's final database (signoff 1.6d) ran alone
except for run T7d's threshold sessions and finishing, which ran at three threads. It took 105 minutes
and ended ``SIGNOFF OPEN``: 21 groups pass and 8 are open. runs/signoff.csv holds its figures.

==============  ======================================================================================
Group           S19 on T7b (S17 on T5b, the RTL before the rate changes)
==============  ======================================================================================
pass            lock, placement, design, structure, grid, equiv, bench, coverage, gatesim, rtl, macros,
                power, mutants, corners, lvs, drc (the deck's sampled windows), exceptions, constrained,
                sdc, routing, goals (the workload rate 4.669 against 4.5; S17: open at 4.496)
size            82,043 cells of the top's own against at most 54,000 (S17: 83,945)
crossings       the resets at the partitions' pins ('tool:' rows)
parasitics      the eight clk_chN stubs
electrical      slew over 0.32 ns on 37 pins at SS, 11 at TT and FF (S17: 162 at SS); 2,742 ports with
                no buffer
slack           func setup -15.8 ps at SS (14 endpoints, 0.088 ns; S17: -18.7 ps); channel request
                outputs -0.95 ps; shift hold -28.3 ps at SS (9 endpoints; S17: met) and -4.9 ps at FF
                (S17: -8.4 ps); func hold met at every corner
clocks          clock slew at TT 99.1 ps against 60 ps on 19 of 18,521 clock pins, in both modes (S17:
                284.3 ps on 518 pins); the clk_core port-register skew passes (S17: 82.5 ps against
                55.6 ps)
ir              4.43% on VDD and 4.51% on VSS against 2% (S17: 4.42% and 4.50%)
levels          the partition's run S13 is OPEN
==============  ======================================================================================

No miss calls for a change of the RTL, so the RTL is frozen at commit e799d49 (specification, RTL
freeze).

Run S20: ``signoff run --only slack,electrical`` on T7d
-------------------------------------------------------

S20 ran the slack and electrical groups on T7d's final database in 10 minutes. Both groups stay open.

- Setup: -1.8 ps at SS on 1 endpoint, ``u_request_xbar/g_lane[2].u_queue/u_second_gate/u_icg/ENA``
  (0.0018 ns in all). This is the same figure as the ECO's own timing; S19 read -15.8 ps on 14 endpoints.
- Channel request outputs: -0.95 ps on 16 endpoints.
- Shift-mode hold: -28.3 ps at SS on 8 endpoints, 0.061 ns in all (S19: 9 endpoints), and -4.9 ps at FF
  on ``u_channel6/scan_in[0]``.
- Func-mode hold is met at every corner.
- Slew and the port buffers read as in S19.

The other groups were not run on T7d. T7d changes only the thresholds of 19 cells against T7b, so
its layout is the same as T7b's: ``runs/huchen_ge_route.png`` stands for both.

The project's layout checks on T7d (run LC8, ``checks/layout/run_all.sh huchen_ge build`` on T7d's
final database) ran beside a CI run:

- All 20 chains shift with 0 mismatches. The check fails on the chain lengths, as on T7b.
- Flat timing in func mode: setup -1.8 ps at SS (TNS 1.8 ps; LC7 on T7b: -9.5 ps), hold met, and FF passes.
- Flat timing in shift mode: hold -139.9 ps at SS and -124.3 ps at FF, as on T7b.
- The clock-tree check reads the same as on T7b, and shares pass.

What-if run Q1: the clk_cfg delay chain, slew drivers and clock slew on T7d
---------------------------------------------------------------------------

Q1 timed T7d's final database in OpenSTA sessions set up as sign-off's: the command's own SPEF of
run S20 for each corner, the project's SDC of each mode, one corner a session, with threshold swaps
made in the session only (``replace_cell``); nothing was written. It reproduced S20's figures (shift
hold -28.26 ps at SS and -4.87 ps at FF). The scripts stayed outside the repository.

The ``clk_cfg`` registers are clocked behind the ``clk_cfg`` root's delay chain of 15 BUFx2 (RVT),
which the tree step adds to balance ``clk_cfg`` to the partitions' total. In shift mode, the ``cfg_*``
inputs are timed from the mean scan_clk arrival, so the chain's 144 ps at SS miss hold on them, and the
``cfg_rdata`` outputs, launched from those registers, lose hold at FF when the chain is shortened:

=======================  ======================  ======================  =====================
Chain buffers stepped    Shift hold into the     Shift hold at FF on     Func mode, both
                         clk_cfg registers, SS   cfg_rdata outputs       corners
=======================  ======================  ======================  =====================
none (T7d)               -28.3 ps                +15.1 ps                unchanged
5 to LVT                 +3.6 ps                 +6.2 ps                 unchanged
10 to LVT                +36.8 ps                -2.7 ps                 unchanged
15 to LVT                +36.9 ps                -11.1 ps                unchanged
=======================  ======================  ======================  =====================

In func mode the ``cfg_*`` ports count from the mean ``clk_cfg`` arrival, which moves with the chain.
A step to LVT takes about 6.4 ps off the chain at SS and 1.8 ps at FF, which is why the SS inputs and
the FF outputs can both be met with five or six steps and not with more.

Slew: stepping the drivers of S20's 37 pins over 0.32 ns at SS to SLVT left 13 pins over, worst 0.393
ns (was 0.415 ns). Those 13 lie on long wires or behind drivers with no faster twin.

Clock slew at TT: 20 clock pins over 60 ps on T7d, worst 99.1 ps at ``u_abort/scan_set[2]``. Their
drivers are ``clkbuf_leaf_225_clk_core_registers19362`` (BUFx8, 15 sinks), the
``g_lane[2].u_addr_lane/base_clock`` leaf buffer (BUFx12f, 8 sinks) and ``clk_cfg_gates_11`` (BUFx16f,
2 sinks), all SLVT already. Threshold swaps cannot mend them: they need larger buffers or split leaves,
and so new routing.

Run T7f: the threshold ECO with the chain and slew steps on T7d
---------------------------------------------------------------

Commit 3913905 adds three things to the threshold ECO (flow/scripts/eco_vt.tcl):

- a chain mode, run first, which steps the ``clk_cfg`` root's delay buffers to faster twins one at a time,
  at SS in shift mode, until the hold into the registers behind the chain has 8 ps or six buffers have
  stepped;
- a slew mode at SS, which steps the driver of each pin over the slew limit to a faster twin while the
  pin stays over;
- in each func pass, an endpoint's next worst path is walked once its worst path is mended (T7d's passes
  walked one path an endpoint).

T7f is T7d's routed database (a copy of it) taken through ``make eco-vt-top`` with these sessions, then
``make eco-grid-top``, and finished to GDS with the routed database and the partition held
(``make -o build/huchen_ge/5_route.odb -o build/huchen_channel/6_final.gds final-top``). A
build from a clean checkout runs the chain once after detailed routing, so it does not repeat T7f's
history of three ECO chains exactly.

The chain session stepped five buffers (``clk_cfg_root_delay19610`` to ``19614``) to LVT and took the
hold into the 307 ``clk_cfg`` registers from -28.3 to +2.0 ps in the ECO's own timing. It stopped there,
short of its 8 ps margin, because the ECO compared slacks in ps with margins converted to seconds, so
that every margin of the threshold ECO acted as 0 (since commit a60db56, and so in runs C5, C6 and T5
to T7f; commit 3836367 puts it right). In sign-off timing a sixth step gives +10.7 ps at SS and a
seventh +16.6 ps (Q1 on T7f's database).
The slew session made 13 swaps, and 13 pins stayed over.

=====================================================  ====================  ====================
ECO's own timing                                        T7d                   T7f
=====================================================  ====================  ====================
func setup, SS                                          -1.8 ps               -0.9 ps
func hold, SS and FF                                    +6.2 and +2.1 ps      +6.2 and +2.1 ps
shift hold, SS                                          -28.3 ps              +3.4 ps
shift hold, FF (``u_channel6/scan_in[0]``)              -2.7 ps               -2.7 ps
pins over the slew limit at SS                          37                    13
=====================================================  ====================  ====================

The ``scan_in[16]`` path into ``u_channel6`` holds two top cells, ``hold25927`` (BUFx2) and
``wire4098`` (BUFx12f), both RVT already, so no swap can slow it; the -0.9 ps endpoint is the
request-crossbar clock-gate enable, whose first func pass stepped its launching flop to SLVT and whose
other cells have no faster twin or gave no gain.

Run T7g: the threshold ECO with its margins applied, on T7f
-----------------------------------------------------------

T7f's chain session stopped at +2.0 ps against its 8 ps margin. The cause is that the threshold ECO
converted its margins to seconds before comparing them with path slacks in ps and passing them to
``find_timing_paths -slack_max``, which converts again, so every margin acted as 0 from commit a60db56
on: the ECO worked only on missing endpoints and left each just above 0. Runs C5, C6 and T5 to T7f
were made so. Commit 3836367 compares in ps.

A first try of T7g, with the chain's limit of six buffers, took the sixth step (hold into the
``clk_cfg`` registers +9.4 ps in the ECO's timing). That moved the mean scan_clk arrival that the
shift-mode port budgets count from, and ``scan_in[16]``'s hold at FF went from -2.7 to -5.3 ps in the
ECO's timing; that path has no cell that a swap could slow. The try was stopped. The chain's limit is
now five threshold steps in all, counted over the chain as it stands (a buffer at LVT counts one, at
SLVT two), so that a second run on a database adds none.

T7g is a copy of T7f taken through ``make BUILD=build7g eco-vt-top`` with these changes, then the grid
ECO and finishing, as T7f. In the ECO's own timing:

=====================================================  ====================  ====================
ECO's own timing                                        T7f                   T7g
=====================================================  ====================  ====================
swaps in the pass                                       19 (chain 5, slew     72 (shift hold at
                                                        13, func 1)           FF 32, func 40)
func setup, SS                                          -0.9 ps               -0.9 ps
func hold, SS and FF                                    +6.2 and +2.1 ps      +10.7 and +4.3 ps
shift hold, SS                                          +3.4 ps               +3.4 ps
shift hold, FF (``u_channel6/scan_in[0]``)              -2.7 ps               -2.7 ps
shift hold at FF, next endpoint                         +2.2 ps               +4.3 ps
=====================================================  ====================  ====================

The func pass stepped 21 cells to LVT and 19 to SLVT on endpoints under the 8 ps margin; the -0.9 ps
endpoint, the request-crossbar clock-gate enable, has no cell left that a swap would speed. The shift
pass at FF stepped 32 cells to slower twins: 31 scan flops, 13 of them ``u_cfg_regs/read_data`` flops
behind the ``cfg_rdata`` outputs and the rest flops whose next flop in the chain was under the 8 ps
margin, and one gate.

Run S21: sign-off on T7f
------------------------

``signoff run signoff/huchen_ge.toml -j 12 --record`` on T7f's final database (signoff 1.6d) took 99
minutes beside T7g's threshold sessions and finishing (three threads) and ended ``SIGNOFF OPEN``: 21
groups pass and 8 are open, the same groups as S19 on T7b.

==============  ======================================================================================
Group           S21 on T7f (S19 on T7b)
==============  ======================================================================================
pass            lock, placement, design, structure, grid, equiv, bench, coverage, gatesim, rtl, macros,
                power, mutants, corners, lvs, drc (435 of the die's 2,175 windows), exceptions,
                constrained, sdc, routing, goals (4.669 elements a cycle)
slack           40 of 42 items pass (S19: 38). Func setup and hold are met at every corner (S19: setup
                -15.8 ps at SS) and shift hold at SS is met (S19: -28.3 ps). Open: the 16 channel
                request outputs, -0.95 ps at SS through the partition's view (as S19), and shift hold
                -2.7 ps at FF on ``scan_in[16]`` into ``u_channel6/scan_in[0]`` (S19: -4.9 ps)
electrical      slew over 0.32 ns on 13 pins at SS (S19: 37), worst 0.394 ns (S19: 0.415 ns), and 11 at
                TT and FF (as S19); 2,742 ports with no buffer (as S19)
clocks          clock slew at TT 99.1 ps against 60 ps on 19 of 18,521 clock pins (as S19); 11 of 13
                items pass
crossings       the resets at the partitions' pins ('tool:' rows); signoff 1.6d reads them as in S19
parasitics      the eight clk_chN stubs (as S19)
ir              4.43% on VDD and 4.51% on VSS against 2% (as S19; the grid is the same)
size            82,043 cells against at most 54,000 (as S19)
levels          the partition's run S13 is OPEN
==============  ======================================================================================

The ``scan_in[16]`` path holds two top cells, ``hold25927`` (BUFx2) and ``wire4098`` (BUFx12f), both
RVT: the earlier records' reading of it as a port with no top cell between was wrong. Its hold at FF
in S21 (-2.7 ps) differs from S19's (-4.9 ps) through the reference register of the mean scan_clk
arrival that its budget counts from, which the ECO's swaps moved; the path itself is unchanged.

The crossings group reads the raw core reset at 72 places that are not a synchronizer's first stage
and prints three, the partitions' ``rst_core_n`` pins; S19 read the same 72. Run T4b, before the rate
RTL, read the eight partition pins alone, so the other 64 are new with the rate RTL. The crossings
list of S21 puts the stations' 64 ``elem_bank`` registers of commit 5a6e4e0 under this entry; their
data input combines the partition's ``out_elem_valid``, which the partition gates with the raw reset,
with the element's bank. S19's record took the group for the command's reading of the pins alone and
so found no reason for an RTL change; that reading was wrong (signoff/pending, specification, RTL
freeze).

Run S22: sign-off on T7g
------------------------

``signoff run signoff/huchen_ge.toml -j 12 --record`` on T7g's final database took 96 minutes and ended
``SIGNOFF OPEN`` with the same 21 groups passing and the same 8 open as S21, item for item: the two
slack items (channel request outputs -0.95 ps at SS, ``scan_in[16]`` hold -2.7 ps at FF), slew on 13
pins at SS, clock slew at TT on 19 pins, 4.51% of IR drop, the ``clk_chN`` parasitics, the reset
crossings, size and levels. runs/signoff.csv holds its figures, which differ from S21's only in
power (394.425 against 394.423 mW). T7g's 72 further swaps therefore bought margin in the ECO's own
timing (func hold at FF from +2.1 to +4.3 ps there) and changed no sign-off item; S22 did not print
the margins of the items that pass.

Run T8: the top with the station change, to the clock tree
----------------------------------------------------------

Commit 988b797 changes the station's bank register (specification, RTL freeze). T8 builds the top
with it from synthesis, with the partition of run C6 held (``make -o`` on its final views and GDS,
since the threshold ECO's changes of this session make the partition's route stage stale), through
the clock tree and the shift-mode hold step (``make cts-top``), in a checkout of commit 988b797 with
its own build folder. It stopped there, as planned: global and detailed routing take about four hours.

======================================  ====================  ====================
After the clock tree                    T7 (commit e799d49)   T8 (commit 988b797)
======================================  ====================  ====================
synthesized cells                       88,177                88,193
design area, detailed placement         124,716 um2 (59%)     124,736 um2 (59%)
func setup, SS, after repair            -1.21 ps              -1.21 ps
func hold after repair                  +9.64 ps              +9.88 ps
shift hold at the shift-hold step       -31.15 ps             -37.46 ps
======================================  ====================  ====================

The databases are kept outside the repository for the next build of the top; nothing of T8 is
signed off.

Run LC9: the project's layout checks on T7g
-------------------------------------------

``checks/layout/run_all.sh huchen_ge build`` on T7g's final database with the partition of run C6 took
20 minutes, beside a CI run, and fails, as on T7b and T7d:

- Scan shift: all 20 chains shift with 0 mismatches; the check fails on the chain lengths (the top's
  chains 0 to 2 hold 6,071, 6,071 and 6,070 flops, the partitions' 4,029 and 4,345, against 3,500).
- Flat timing in func mode at SS: setup +1.9 ps (LC8 on T7d: -1.8 ps), and hold -0.01 ps on
  ``g_station[2].u_station/elem_data[36]``, which samples a partition output register
  (``u_channel2/u_element_output/data[36]``) with no top cell between, clocked 152 ps after it through
  the hierarchy; the next endpoint has +2.6 ps. Sign-off, which times the partition by its views, reads
  func hold met (S22). Func mode at FF passes.
- Flat timing in shift mode: hold -139.9 ps at SS and -123.8 ps at FF, which counts the crossings
  between the top's trees and the partitions' trees, as before.
- Clock tree: ``clk_core`` 432.2 to 671.4 ps with 239.2 ps of skew outside the schedule, as on T7b;
  ``clk_cfg`` 557.9 to 650.3 ps (LC7 on T7b: 585.9 to 678.3 ps), 28 ps earlier with the chain's five
  steps.
- Shares pass.
