Runs
====

One row for each run of the flow or the sign-off command that reached a stage. WNS and TNS are setup slack
at the slow corner in the stage's own timer, hold is the worst hold slack at the fast corner, and area is
standard-cell area without fill. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - M1
     - 7c8ddcf
     - model
     - reference model, 30,000 cycles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - model.rst (3.40 planned, 4.64 with eight parts)
   * - P1
     - e758f5f
     - huchen_channel
     - detailed placement
     - -538
     - -414.8
     - -6.7 (SS)
     - \-
     - \-
     - 6,630
     - p1_placement.rst
   * - P1
     - e758f5f
     - huchen_ge
     - detailed placement
     - -1973
     - -5111.9
     - -1849 (SS)
     - \-
     - \-
     - \-
     - p1_placement.rst
   * - P2a
     - 3b20f11
     - huchen_channel
     - detailed placement
     - -552
     - -112.4
     - -8.7 (SS)
     - \-
     - \-
     - 5,548 (synthesis)
     - p2_partition_timing.rst
   * - P2a
     - 3b20f11
     - huchen_ge
     - detailed placement
     - -2209
     - -7463.9
     - -1428 (SS)
     - \-
     - \-
     - \-
     - p3_placement.rst
   * - P2d
     - b88da5c
     - huchen_channel
     - detailed placement
     - +9.6
     - 0
     - -8.7 (SS)
     - \-
     - \-
     - 6,672
     - p2_partition_timing.rst
   * - P3
     - dcf5b0c
     - huchen_ge
     - detailed placement
     - -292
     - -86.9
     - -12.2 (SS)
     - \-
     - \-
     - \-
     - p3_placement.rst
   * - bench4
     - dcf5b0c
     - huchen_ge
     - signoff --only design,bench: 24 of 25 items, FIGURE elements_per_cycle 4.563
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - p3_placement.rst
   * - C1a to C1f
     - b88da5c, flow 275238a to 169b4c4
     - huchen_channel
     - clock tree (C1e to detailed routing, stopped)
     - -77 (before repair), -7.0 (global route, C1e)
     - \-
     - -135 (before repair)
     - 0 (C1e)
     - 18,102 after the first pass (C1e, stopped)
     - \-
     - c1_clock_tree.rst
   * - C2
     - f5df067, flow 5c0cf24 and 169b4c4
     - huchen_channel
     - GDS
     - -22.7 (global route)
     - -0.71
     - met (global route)
     - 0
     - 0
     - 6,949
     - c2_partition_route.rst
   * - S1
     - f5df067, flow 5c0cf24 and 169b4c4
     - huchen_channel
     - signoff run, both modes: SIGNOFF FAIL (slack, electrical, clocks open)
     - -9.4
     - -0.03
     - -47.4 (shift, FF)
     - \-
     - pass
     - 6,949
     - c2_partition_route.rst
   * - T1
     - 89de9a2, flow 5c0cf24 to 2de3b96
     - huchen_ge
     - global routing, stopped with overflow
     - -107.9 (placement), -32.4 (clock tree)
     - -0.19 (placement), -2.22 (clock tree)
     - -432 (not repaired)
     - 51,732 after fifteen extra iterations, falling slowly
     - \-
     - \-
     - t1_top_route.rst
   * - C3
     - 32fd11a, flow 0d80479 and 59fe291
     - huchen_channel
     - GDS
     - -15.1 (global route)
     - \-
     - met (func, global route)
     - 0
     - 0
     - 7,041
     - c3_partition_route.rst
   * - S2
     - 32fd11a, flow 0d80479 and 59fe291
     - huchen_channel
     - signoff run, both modes: SIGNOFF FAIL (slack open, electrical row stale)
     - -18.7
     - -0.22
     - -81.0 (shift, SS)
     - \-
     - pass
     - 7,041
     - c3_partition_route.rst
   * - S3
     - 32fd11a (layout of C3), constraints 09cf5aa
     - huchen_channel
     - signoff run, both modes: SIGNOFF OPEN (26 groups pass, slack open)
     - -18.7
     - -0.22
     - -20.0 (shift, FF)
     - \-
     - pass
     - 7,041
     - s3_shift_constraints.rst
   * - S4
     - 32fd11a (layout of C3), constraints b63b3bc
     - huchen_channel
     - signoff run, both modes: SIGNOFF OPEN (26 groups pass, slack open)
     - -18.7
     - -0.22
     - -2.2 (shift, FF)
     - \-
     - pass
     - 7,041
     - s3_shift_constraints.rst
   * - C3e
     - 32fd11a, flow 180e839
     - huchen_channel
     - post-route threshold-voltage ECO (6 swaps), finishing, GDS, views
     - -3.5 (own extraction)
     - -0.02
     - -0.2 (shift, FF)
     - \-
     - \-
     - 7,041
     - c3e_partition_eco.rst
   * - S5
     - 32fd11a, flow a60db56 (ECO of the stock Liberty, 3 ps margins)
     - huchen_channel
     - signoff run, stopped after its slack group
     - -1.1
     - \-
     - -2.2 (shift, FF)
     - \-
     - \-
     - \-
     - c3e_partition_eco.rst
   * - S6
     - 32fd11a, ECO database written after extraction
     - huchen_channel
     - signoff run: routing, DRC and the GDS's wires fail (wires rewritten by the extraction)
     - -1.1
     - \-
     - -0.25 (shift, FF)
     - \-
     - fail
     - \-
     - c3e_partition_eco.rst
   * - S7
     - 32fd11a (layout of C3e), flow 180e839
     - huchen_channel
     - signoff run, both modes: SIGNOFF OPEN (every group but slack passes)
     - -3.5 (output), -1.1 (register)
     - -0.02
     - -0.25 (shift, FF)
     - \-
     - pass
     - 7,041
     - c3e_partition_eco.rst
   * - T2
     - 32fd11a, flow 59fe291
     - huchen_ge
     - global routing, failed with 8 overflows over the reorder banks
     - -2.0 (placement), -37.9 (clock tree)
     - -0.002 (placement), -0.55 (clock tree)
     - -119.6 (clock tree)
     - 8 after thirty extra iterations
     - \-
     - \-
     - t3_top_route.rst
   * - T3
     - 32fd11a, flow 0f73669 (detailed routing again with flow bdc1af2)
     - huchen_ge
     - GDS: detailed routing 0 violations (the first attempt stopped on its unrouted-net check), finishing, merge with C3e
     - -14.9 (placement), -37.9 (clock tree), -152.8 (global route), -95.6 (S8)
     - -0.02 (placement), -0.68 (clock tree), -1.03 (global route), -1.65 (S8)
     - -63.4 (global route), -107.5 (S8, SS)
     - 0
     - 0
     - \-
     - t3_top_route.rst
   * - S8
     - 32fd11a (layout of T3 with C3e), configuration 9e30ea2
     - huchen_ge
     - signoff run, both modes: see t3_top_route.rst (slack, electrical, IR drop, crossings open)
     - -95.6
     - -1.65
     - -107.5 (func, SS)
     - \-
     - see record
     - \-
     - t3_top_route.rst
   * - C4
     - 35b6dae
     - huchen_channel
     - GDS and views, rebuilt from synthesis on a new machine; threshold ECO (2 swaps)
     - +0.5 (clock tree), -4.1 (ECO, outputs)
     - \-
     - -1.1 (func, SS)
     - 0
     - 0
     - \-
     - c4_t4_rebuild.rst
   * - S9
     - 35b6dae (layout of C4)
     - huchen_channel
     - signoff run, both modes: FAIL (electrical: slew 0.3333 ns on 3 pins; slack open)
     - -4.1 (output), -0.8 (register)
     - \-
     - -1.1 (func, SS)
     - \-
     - pass
     - \-
     - c4_t4_rebuild.rst
   * - T4a
     - 2eb1ca6, flow 1a3fa4b
     - huchen_ge
     - global routing, failed with 410 overflows on the released scan-input nets
     - -1.3 (placement), -212.3 (clock tree)
     - \-
     - +4.6 (clock tree)
     - 410
     - \-
     - \-
     - c4_t4_rebuild.rst
   * - T4b
     - 5dab8e2, flow c0b5728, grid 3c46e0a
     - huchen_ge
     - global routing, failed with 421 overflows on the released scan-input nets
     - -6.3 (placement), -20.1 (clock tree)
     - \-
     - -53.2 (clock tree)
     - 421
     - \-
     - \-
     - c4_t4_rebuild.rst
   * - C5
     - c0b5728
     - huchen_channel
     - GDS and views from global routing with slew margins; ECO with func-mode hold at SS (3 setup swaps)
     - -3.9 (ECO, outputs)
     - \-
     - +3.2 (func, SS)
     - 0
     - 0
     - 7,060
     - c4_t4_rebuild.rst
   * - S10
     - c0b5728 (layout of C5)
     - huchen_channel
     - signoff run, both modes: FAIL (electrical: slew 0.3464 ns on 4 pins; slack open), 25 groups pass
     - -3.9 (output), -3.7 (register)
     - \-
     - met
     - \-
     - pass
     - \-
     - c4_t4_rebuild.rst
   * - C6
     - 98bc17f
     - huchen_channel
     - GDS, after the threshold-voltage ECO (from C4's placement)
     - +0.9
     - 0
     - +6.2
     - 0
     - 0
     - 7,060
     - c6_t5_route.rst
   * - S11
     - 98bc17f (layout of C6)
     - huchen_channel
     - signoff run, both modes: FAIL (sdc: clk_ch scan port budget; slew and slack pending rows left over)
     - +0.9
     - \-
     - met
     - \-
     - pass
     - \-
     - c6_t5_route.rst
   * - S12
     - 98bc17f (layout of C6)
     - huchen_channel
     - signoff run, both modes: FAIL (lock: the project set a port budget at the pin); every other group passes
     - +0.9
     - \-
     - met
     - \-
     - pass
     - \-
     - c6_t5_route.rst
   * - S13
     - d8fec3d (layout of C6)
     - huchen_channel
     - signoff run, both modes: OPEN (sdc: clk_ch scan port budget, pending), 26 groups pass
     - +0.9
     - \-
     - met
     - \-
     - pass
     - \-
     - c6_t5_route.rst
   * - T5
     - 98bc17f
     - huchen_ge
     - global routing with 25% held back: GRT-0116
     - -22.4 (after the tree)
     - -0.76
     - -109.7 (SS, func)
     - 30
     - \-
     - \-
     - c6_t5_route.rst
   * - T5
     - d8fec3d
     - huchen_ge
     - global routing with 20% held back, from T5's clock tree; detailed routing at its third pass (11,799 violations) when the pass stopped
     - -4.3
     - -0.03
     - -6.3 (SS, func)
     - 0
     - \-
     - \-
     - c6_t5_route.rst
   * - T5
     - 35456e2 (RTL 5dab8e2, grid 3c46e0a)
     - huchen_ge
     - GDS: detailed routing from T5's global routing (0 violations, 2 h 35 min at 12 threads, 35.7 GB), threshold ECO (97 swaps), finishing, merge with C6
     - -104.6 (detailed route), -18.8 (ECO)
     - -1.29 (detailed route), -0.03 (ECO)
     - +10.7 (func, SS); -2.9 (shift, FF)
     - 0
     - 0
     - \-
     - t5_top_signoff.rst
   * - S14
     - 35456e2 (layout of T5 with C6)
     - huchen_ge
     - signoff run, both modes, every group: FAIL (pending rows left over; goals 4.496); open: size, crossings, parasitics, electrical, slack, ir (4.13%), drc (M7 width), clocks, levels; 19 groups pass
     - -18.8
     - \-
     - -6.1 (shift, SS)
     - \-
     - 146 (M7.W.2)
     - \-
     - t5_top_signoff.rst
   * - T5b
     - 76a8359 (T5's routed database)
     - huchen_ge
     - GDS: the route stage's grid ECO (each 2.0 um M7 strap split into three 0.544 um straps inside its footprint) and a shift-mode hold pass at SS (1 swap); finishing, merge with C6
     - -18.8 (ECO report)
     - -0.02
     - +9.1 (shift, SS); -2.9 (shift, FF)
     - \-
     - \-
     - \-
     - t5b_top_eco.rst
   * - S15
     - 76a8359 (layout of T5b with C6)
     - huchen_ge
     - signoff run, stopped after 38 minutes to free memory for the clock ECO; 14 groups had passed, ir 5.33% with one feed point a bump
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - t5b_top_eco.rst
   * - T5b clock ECO
     - 76a8359 (out of the build)
     - huchen_ge
     - 213 buffer clones on 78 clock nets; incremental detailed routing stopped in its second pass (5,443 violations after the first, 33 min, 38 GB)
     - \-
     - \-
     - \-
     - \-
     - 5,443
     - \-
     - t5b_top_eco.rst
   * - S16
     - 76a8359 (layout of T5b with C6)
     - huchen_ge
     - signoff run killed by the out-of-memory killer after 25 minutes, beside the layout checks; its IR solver read 4.42% (VDD) and 4.50% (VSS)
     - -18.7
     - \-
     - -8.4 (shift, FF)
     - \-
     - \-
     - \-
     - t5b_top_eco.rst
   * - S17
     - 76a8359 (layout of T5b with C6)
     - huchen_ge
     - signoff run, both modes, every group: OPEN, 20 groups pass (drc and lvs among them); open: size, crossings, ir (4.50%), parasitics, slack, clocks, electrical, levels, goals
     - -18.7
     - \-
     - -8.4 (shift, FF)
     - \-
     - 0
     - \-
     - t5b_top_eco.rst
   * - bench5
     - e799d49
     - huchen_ge
     - signoff --only lock,design,bench,coverage: 4 groups pass; bench 25 of 25 items, FIGURE elements_per_cycle 4.669; coverage 100% of 1,046 lines and 505 branches
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Huchen-GE specification, Throughput
   * - bench6
     - e799d49
     - huchen_ge
     - signoff --only mutants: 28 of 30 caught, 19 of 20 in control (pass); the three survivors are those that Huchen-GE verification lists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Huchen-GE verification, What is not covered
   * - I1
     - 76a8359 (T5b's final database)
     - huchen_ge
     - what-if static drop analyses, VSS, OpenROAD's solver with the sign-off feed points and S17's instance powers: 31.4 mV as built; 28.0 mV with twice the M7 copper; 17.9 mV with M5 to M7 at 1%; 2.8 mV with the via stacks as well
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - t6_clock_tree_ir.rst
   * - T6A
     - variant of 73d33d7 (gates grouped before the tree)
     - huchen_ge
     - global routing from T5b's placement; 228 clock pins over 60 ps at TT (T5: 831)
     - -17.0
     - -0.045
     - -7.6
     - 0
     - \-
     - \-
     - t6_clock_tree_ir.rst
   * - T6D
     - variant of 73d33d7 (leaf buffers not moved)
     - huchen_ge
     - global routing from T5b's placement; 72 clock pins over 60 ps at TT
     - -78.4
     - -0.158
     - -18.6
     - 0
     - \-
     - \-
     - t6_clock_tree_ir.rst
   * - T6F
     - 73d33d7
     - huchen_ge
     - global routing from T5b's placement; 31 clock pins over 60 ps at TT
     - -48.7
     - -0.100
     - +3.6
     - 0
     - \-
     - \-
     - t6_clock_tree_ir.rst
   * - T6G
     - 0ef5fcd, without CLOCK_LEAF_SPAN
     - huchen_ge
     - global routing from T5b's placement, gates grouped after the tree and no leaf split; 196 clock pins over 60 ps at TT (worst 608 ps)
     - -1.6
     - -0.025
     - +10.0
     - 0
     - \-
     - \-
     - t6_clock_tree_ir.rst
   * - T6H
     - b3fd77a, with CLOCK_LEAF_SPLIT=0
     - huchen_ge
     - global routing from T5b's placement, gates grouped after the tree, far leaf buffers moved, no leaf split; 77 clock pins over 60 ps at TT (worst 130 ps)
     - -49.5
     - -0.100
     - -6.6
     - 0
     - \-
     - \-
     - t6_clock_tree_ir.rst
   * - T7
     - 73d33d7 (RTL of e799d49)
     - huchen_ge
     - synthesis (88,177 cells) to global routing with no overflow; setup -34.8 ps after repair; the hold repair found 5,739 endpoints and was stopped at -36.3 ps (2.06 ns), so no database was written
     - -34.8
     - -0.067
     - -36.3
     - 0
     - \-
     - \-
     - t6_clock_tree_ir.rst
   * - T7P
     - 73d33d7 (RTL of e799d49)
     - huchen_ge
     - probes on T7's clock-tree database: hold -32.6 ps after global routing, -96.3 ps (204.7 ns) after repair_design, legalization and incremental routing; cause a clock-trunk net re-routed 104 ps slower
     - -263.7
     - \-
     - -96.3
     - 0
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - T7b
     - 72df8d6 (RTL of e799d49)
     - huchen_ge
     - global routing again from T7's clock-tree database with the clock trees' cells held in place: 284 hold endpoints, 386 hold buffers, setup -58.1 ps after repair (``scan_out[18]``, 66 endpoints); detailed routing started
     - -58.1
     - -0.113
     - +0.9
     - 0
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - T7b
     - 984aeca (RTL of e799d49)
     - huchen_ge
     - detailed routing (0 violations after 8 passes, 2 h 38 min at 12 threads, 35.7 GB), net names, threshold ECO (74 swaps), grid ECO and finishing to GDS; ECO's own timing: setup -16.0 ps at SS, shift hold -4.7 ps at FF and -27.9 ps at SS; no sign-off run yet
     - -16.0
     - -0.102
     - -4.7
     - 0
     - 0
     - \-
     - t7_top_new_rtl.rst
   * - S18
     - 984aeca (layout of T7b with C6)
     - huchen_ge
     - signoff run killed by the out-of-memory killer after 23 minutes, beside the project's flat timing checks; 19 groups reported, 14 pass; slack: setup -15.8 ps at SS (idx_data into u_ingress/beat_index, 14 endpoints), channel request outputs -0.95 ps, shift hold -28.3 ps at SS (cfg inputs into u_cfg_regs) and -4.9 ps at FF (u_channel6/scan_in[0]); slew over 0.32 ns on 37 pins at SS
     - -15.8
     - -0.088
     - -4.9 (shift, FF)
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - LC7
     - 984aeca (layout of T7b with C6)
     - huchen_ge
     - the project's layout checks: 20 chains shift with 0 mismatches (19 over 3,500 flops); flat func setup -9.5 ps at SS, func FF pass; flat shift hold -139.9 ps (SS); clk_core 432.2 to 671.4 ps, 239.2 ps of skew; shares pass (hold buffers 3.65%, SLVT 25.10%)
     - -9.5
     - -0.032
     - -124.3 (shift)
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - T7c
     - 69d6716 (layout of T7b)
     - huchen_ge
     - buffer ECO on T7b's routed database: 41 buffers and 8 resized cells for slew and shift hold at SS; incremental detailed routing of 897 nets stopped twice on DRT-1231, then left 6,882 violations after a 48-minute first pass (31 GB) and was stopped; nothing written
     - \-
     - \-
     - \-
     - \-
     - 6,882
     - \-
     - t7_top_new_rtl.rst
   * - T7d
     - 5946ed4 (layout of T7b)
     - huchen_ge
     - threshold ECO with hold-buffer room on T7b's routed database: 19 swaps (13 hold buffers), setup -15.8 to -1.8 ps at SS in the ECO's timing; grid ECO and finishing to GDS
     - -1.8
     - -0.014
     - -4.9 (shift)
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - S19
     - 984aeca (layout of T7b with C6)
     - huchen_ge
     - signoff run, both modes, every group: OPEN, 21 groups pass (drc, lvs, routing and goals among them); open: size, crossings, ir (4.51%), parasitics, slack, clocks (clock slew at TT, 19 pins), electrical (slew, 37 pins), levels
     - -15.8
     - -0.088
     - -4.9 (shift, FF)
     - \-
     - 0
     - 15,424
     - t7_top_new_rtl.rst
   * - S20
     - 5946ed4 (layout of T7d with C6)
     - huchen_ge
     - signoff --only slack,electrical: setup -1.8 ps at SS on 1 endpoint (a request-crossbar clock-gate enable); channel request outputs -0.95 ps; shift hold -28.3 ps at SS (8 endpoints) and -4.9 ps at FF; func hold met; slew as in S19
     - -1.8
     - -0.002
     - -4.9 (shift, FF)
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - LC8
     - 5946ed4 (layout of T7d with C6)
     - huchen_ge
     - the project's layout checks: 20 chains shift with 0 mismatches (19 over 3,500 flops); flat func setup -1.8 ps at SS, func FF pass; flat shift hold -139.9 ps (SS); clock tree and shares as LC7
     - -1.8
     - -0.002
     - -124.3 (shift)
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - Q1
     - b07830e (layout of T7d with C6)
     - huchen_ge
     - what-if timing on T7d with S20's parasitics, swaps in the session only: five clk_cfg delay buffers to LVT take shift hold at SS from -28.3 to +3.6 ps and the cfg_rdata outputs' hold at FF from 15.1 to 6.2 ps; slew drivers to SLVT leave 13 of 37 pins over; the 20 clock pins over 60 ps at TT are driven by SLVT buffers already
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - T7f
     - 3913905 (layout of T7d)
     - huchen_ge
     - threshold ECO on T7d's routed database with the clk_cfg chain (5 buffers to LVT), slew (13 drivers) and per-endpoint walks (1 func swap), in the ECO's timing: setup -0.9 ps, shift hold at SS +3.4 ps; grid ECO and finishing to GDS
     - -0.9
     - -0.012
     - -2.7 (shift, FF)
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - S21
     - 3913905 (layout of T7f with C6)
     - huchen_ge
     - signoff run, both modes, every group: OPEN, 21 groups pass; slack open only on the 16 channel request outputs (-0.95 ps) and scan_in[16] hold at FF (-2.7 ps); func setup and hold and shift hold at SS met; slew 13 pins; clock slew at TT 19 pins; crossings 'tool:' rows read the same
     - -0.9
     - -0.012
     - -2.7 (shift, FF)
     - \-
     - 0
     - 15,424
     - t7_top_new_rtl.rst
   * - T7g
     - 8a7fdc6 (layout of T7f)
     - huchen_ge
     - threshold ECO with its margins applied (commit 3836367) on T7f: 72 swaps (32 shift hold at FF, 40 func setup under 8 ps); func hold at SS and FF +10.7 and +4.3 ps in the ECO's timing; a first try with a sixth chain step took scan_in[16]'s hold at FF to -5.3 ps and was stopped; grid ECO and finishing to GDS
     - -0.9
     - -0.012
     - -2.7 (shift, FF)
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - S22
     - 8a7fdc6 (layout of T7g with C6)
     - huchen_ge
     - signoff run, both modes, every group: OPEN, 21 groups pass; every item as in S21 (power 394.425 mW against 394.423)
     - -0.9
     - -0.012
     - -2.7 (shift, FF)
     - \-
     - 0
     - 15,424
     - t7_top_new_rtl.rst
   * - T8
     - 988b797
     - huchen_ge
     - the top with the station's bank register change, from synthesis through the clock tree and the shift-hold step (88,193 cells; func setup -1.21 ps, hold +9.88 ps after repair); stopped there
     - -1.2
     - -0.016
     - +9.9
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - LC9
     - ba32ffc (layout of T7g with C6)
     - huchen_ge
     - the project's layout checks on T7g: 20 chains shift with 0 mismatches (chain lengths fail as before); flat func setup +1.9 ps and hold -0.01 ps at SS (a partition output register into a station register); func FF pass; flat shift hold -139.9 ps (SS) and -123.8 ps (FF); clk_cfg 557.9 to 650.3 ps; shares pass
     - +1.9
     - 0.0
     - -123.8 (shift)
     - \-
     - \-
     - \-
     - t7_top_new_rtl.rst
   * - Q2
     - 6522721 (layout of T7g with C6)
     - huchen_ge
     - sign-off ir group alone with the chip's M8 feed grid (3,120 VDD and 2,880 VSS points): VDD 1.30%, VSS 2.24% against 2%, worst beside the reorder banks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - X1
     - working tree of 792a8ae
     - huchen_channel
     - clock tree stage on C6's placement: port branch from the mux, gate bands on the root, ICGx4 SLVT gates; read at SS on global routing: ports 199.5 ps, bucket choice 288.3 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - X2
     - working tree of 792a8ae
     - huchen_channel
     - as X1 with the port branch behind the root, a buffer per compact group of gates and the delay-cell guard: clk_ch sinks 196 to 239 ps, ports 222.4 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - X3
     - working tree of 792a8ae
     - huchen_channel
     - as X2 with the port registers on one level of 24 leaf buffers: ports 144.7 ps, element buffer 221.2 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - X4
     - working tree of 792a8ae
     - huchen_channel
     - as X3 with two delay cells on the port branch and the memory branch among the memory pins: ports 173.1 ps (159 to 236), other sinks up to 236 ps, memory pins 148 to 164 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - X5
     - 792a8ae (top of T8, C6 views)
     - huchen_ge
     - clock tree stage with the balanced clk_core trunk of BUFx24 nodes: 72 ps a stage, 367 ps to u_channel7 at placement; post-tree setup -74.4 ps before hold repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - X6
     - 5012ae5 (top of T8, C6 views)
     - huchen_ge
     - clock tree stage with BUFx12f repeaters at most 55 um apart: the partition pins' mean about 333 ps at placement (level total 565.9 ps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - LC10
     - db905c2 (layout of T7g with C6)
     - both
     - the project's layout checks with the revised targets: chains pass (6,500), utilization 53.0% placed; partition clk_ch skew 84.0 ps and 48 port registers 181.7 to 187.9 ps after the pin (170); top trunk 251.1 to 371.3 ps (250); flat shift hold -139.95 ps (SS) with each partition's exceptions applied; channel resets pass
     - +1.85
     - \-
     - -139.95 (shift)
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - C7
     - a23fcd0
     - huchen_channel
     - GDS from synthesis, frozen RTL, tree without the port offset, chains ordered by leaf, ECO passes to convergence (23 swaps, then 0)
     - -2.9
     - -0.004
     - +8.2
     - 0
     - 0
     - 6,549
     - c7_partition_rebuild.rst
   * - S23
     - a23fcd0 (layout of C7)
     - huchen_channel
     - signoff run, both modes: FAIL (slack: setup -2.9 ps on 2 endpoints; clocks: clk_ch port registers 59.2 ps from the mean at SS; electrical: slew on 3 pins at SS, 21 at FF), 25 groups pass, sdc passes
     - -2.9
     - -0.004
     - +8.2
     - \-
     - 0
     - 6,549
     - c7_partition_rebuild.rst
   * - LC11
     - b9808db (layout of C7)
     - huchen_channel
     - the project's layout checks: hold buffers 2.36%, SLVT 25.98%, utilization 53.0% placed and 56.3% routed, chains shift with 0 mismatches; clk_ch 167.5 to 282.4 ps (skew 114.9 ps), port_data registers 172.5 to 184.3 ps (170), clk_core skew 109.0 ps; flat func setup -2.9 ps at SS
     - -2.9
     - -0.004
     - 0.0
     - \-
     - \-
     - 6,549
     - c7_partition_rebuild.rst
   * - C8
     - 12e9995 (flow of 63cbf8b)
     - huchen_channel
     - global routing with the drain change for the bank-flag rule (6,362.8 um2 of cells after scan, 55% placed in the frozen outline); setup -39.2 ps at SS on 49 endpoints, worst a channel output; stopped before detailed routing
     - -39.2
     - -0.760
     - \-
     - 0
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - C7b
     - 63cbf8b
     - huchen_channel
     - GDS from C7's placement with four port delay cells, 20% slew margin and the plain registers' branch buffer at their centre; ECO 10 swaps, then 0
     - +0.9
     - 0.0
     - +8.1
     - 0
     - 0
     - 6,525
     - c7_partition_rebuild.rst
   * - S24
     - 12e9995 (layout of C7b)
     - huchen_channel
     - signoff run, both modes, from main after the drain merge: FAIL (rtl: the netlist is of the RTL before the drain change; the C7 rows of slack, clocks and electrical have nothing failing under them), 24 groups pass
     - +0.9
     - 0.0
     - +8.1
     - \-
     - 0
     - 6,525
     - c7_partition_rebuild.rst
   * - LC12
     - b9808db (layout of C7b)
     - huchen_channel
     - the project's layout checks: all pass except the port_data registers at 184.8 to 196.9 ps against 170 ps; clk_ch skew 75.2 ps, clk_core 67.3 ps, hold buffers 1.98%, SLVT 26.15%, flat timing met
     - +0.9
     - 0.0
     - 0.0
     - \-
     - \-
     - 6,525
     - c7_partition_rebuild.rst
   * - S25
     - 63cbf8b (layout of C7b)
     - huchen_channel
     - signoff run --record, both modes, from the commit C7b was built from: SIGNOFF PASS, 28 groups pass (the RTL before the drain change)
     - +0.9
     - 0.0
     - +8.1
     - \-
     - 0
     - 6,525
     - c7_partition_rebuild.rst
   * - MB1
     - 601ebb7
     - both
     - signoff run --only lock,design,bench,coverage on main with the drain change and the bench's bank-flag check in every run: 7 of 12 runs fail the rule at each level (workload and flag_midbucket pass), coverage cannot run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c7_partition_rebuild.rst
   * - FL1
     - f406090
     - both
     - signoff run --only bench at each level with the drain's open-only request and give-way rule: 6 of 12 runs fail the bank-flag rule (40 late flags against 154 on 984ee66), backpressure_long passes; workload 4.592 at seed 1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - verification.rst (Bank-flag rule)
   * - FL2
     - 718a8b0
     - both
     - as FL1 with the give-way decision read from registers: the same bench figures; drain loop slack at placement +181.6 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - verification.rst (Bank-flag rule)
   * - C9
     - 951c28f working tree (flow of a6c6291, RTL of 12e9995)
     - huchen_channel
     - C8's placement through the tree with three port delay cells and a BUFx4f branch step, routing and four ECO passes (14, 2, 2, 2 swaps), finishing
     - -22.0 (global routing)
     - -0.086 (global routing)
     - +10.0 (global routing)
     - 0
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - S26
     - 951c28f (layout of C9)
     - huchen_channel
     - signoff run, both modes: SIGNOFF FAIL; rtl, gatesim, mutants and record fail on the RTL that changed after C9; slack: 2 channel outputs -9.4 ps at SS, scan_in[1] hold -9.7 ps at FF; clocks: port registers 66.5 ps ahead of the clk_ch mean at SS, clock slew 64.2 ps at TT on 6 pins; DRC, LVS, IR drop, electrical and goals pass
     - -9.4
     - -0.017
     - -9.7 (shift)
     - \-
     - 0
     - \-
     - c9_drain_top_tree.rst
   * - C10
     - a6c6291
     - huchen_channel
     - from synthesis with the open-only request (43,465 cells), C9's tree; stopped in detailed routing after S26
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - T9
     - 6afe151 working tree (top of 951c28f, C9's placement view)
     - huchen_ge
     - synthesis (86,577 cells) through placement (88,546 cells, setup +60.6 ps); tree with X6's trunk: partition pins 354 to 358 ps, top sinks 548 to 735 ps at placement; hold repair at -91 ns TNS stopped
     - \-
     - \-
     - -166.4 (before repair)
     - \-
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - T9b
     - 6afe151 working tree
     - huchen_ge
     - tree stage without repair: trunk from the root with 110 um stages, bands on a trunk: partition pins 327 to 330 ps, top sinks 511 to 649 ps at placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - T9c
     - 6afe151 working tree
     - huchen_ge
     - as T9b with the plain registers in eight groups on a trunk: top sinks 464 to 657 ps; dropped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - T9d
     - 6afe151
     - huchen_ge
     - as T9b with 68 compact gate groups on the trunk: top sinks 523 to 652 ps; repairs (setup -17.1 ps, hold +8.2 ps in the flow); global routing with non-leaf clock nets on M6 and M7 stopped at 9,920 congested edges
     - -17.1 (tree stage)
     - \-
     - +8.2 (tree stage)
     - 9,920 edges (stopped)
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - T9e
     - 32a98a7 (global routing with ce35e40's grt_pre)
     - huchen_ge
     - T9d's tree on the platform's clock layers: tree stage setup -3.8 ps, hold +8.9 ps; global routing with no overflow, setup -4.2 ps after repair, hold -62.3 ps (TNS -18 ns) from the trunk's nets estimated as signal wires; hold repair stopped
     - -4.2
     - -0.046
     - -62.3
     - 0
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - C10b
     - 250d47a (tree stage of dfd257c)
     - huchen_channel
     - C10's placement: port leaves behind four buffers, no delay cell on the plain registers, leaf groups of 20 within 30 um, scan inputs with 15 ps more hold margin, tree nets marked as clock nets for routing; 0 DRC violations; ECO 10 swaps, then 0
     - +1.9
     - 0.0
     - +9.0
     - 0
     - 0
     - 6,765
     - c9_drain_top_tree.rst
   * - LC13
     - 250d47a (layout of C10b)
     - huchen_channel
     - the project's layout checks: chains shift, flat timing passes, utilization 54.3% placed, hold buffers 2.30%; SLVT 29.32% (28), clk_ch skew 80.7 ps (80), port registers 173.3 to 183.9 ps (170)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - S27
     - 250d47a (layout of C10b)
     - huchen_channel
     - signoff run --record, both modes, from the commit C10b was routed from: SIGNOFF FAIL, 24 groups pass (slack, clocks, electrical, DRC, LVS, IR drop, RTL); mutants and gatesim fail and bench and coverage are open on the bank-flag rule
     - +1.9
     - 0.0
     - +9.0
     - \-
     - 0
     - 6,765
     - c9_drain_top_tree.rst
   * - T9f
     - 966a1fd
     - huchen_ge
     - tree stage without repair, the tree scripts' nets as clock nets: partition pins 275.8 to 277.7 ps, top sinks 485.7 to 620.4 ps at placement; not routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c9_drain_top_tree.rst
   * - R1
     - 57f1407
     - huchen_ge
     - workload, seeds 1 to 40, 15,000 cycles after 1,000, the channel model's flag a cycle early: mean 4.614, none under 4.5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - R2
     - d84c1ea (RTL of 57f1407)
     - huchen_ge
     - workload, seeds 1 to 120, 15,000 cycles after 1,000, the flag as the interface gives: mean 4.486, 77 under 4.5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - R3
     - 57f1407
     - model
     - reference model, seeds 1 to 3, M1's options with --fresh: 4.61 with its own flag, 4.51 with the flag low a cycle longer
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - R4
     - d84c1ea (RTL of 57f1407)
     - huchen_ge
     - R2 at seed 1 with a monitor of the channel ports and the bucket choice: 63.2 beats in flight, idx_ready low in 6,506 of 15,000 cycles, ports busy 50 to 53%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - R5
     - d84c1ea
     - huchen_ge
     - signoff run --only bench with the channel model of commit d84c1ea: 18 of 25 items; the six listed bank-flag runs fail as before backpressure_long at seed 3 now fails the rule too (2 late flags, slowest 8) and reset_all at seed 5 the lane-order check once; workload 4.451 at seed 1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - R6
     - 7b1d53b
     - huchen_ge
     - workload at seeds 1 to 40 in 15,000-cycle windows with a latency monitor per stage: 4.489, 112.8 cycles a beat, 89.6% of beats wait on a bank's flag, bank turn-around 22 clk_ch cycles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - FL3
     - a31249d
     - huchen_ge
     - signoff run --only bench: 18 of 25 items, 7 runs fail the bank-flag rule with 34 late flags, reset_all at seed 5 also the lane-order check; workload 4.451
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - FL4
     - c2efcd6
     - huchen_ge
     - signoff run --only bench with a stall on any spent one-bank fresh pair: no lane-order miss, 30 late flags, workload 4.373 at seed 1 (not kept)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - FL5
     - b7947b3
     - huchen_ge
     - signoff run --only bench: 18 of 25 items, 7 runs fail the bank-flag rule with 41 late flags, no lane-order miss; workload 4.565 at seed 1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - R7
     - b7947b3
     - huchen_ge
     - workload at seeds 1 to 40 in 15,000-cycle windows with the lane-order mend: mean 4.472, 32 seeds under 4.5, 0.017 under R6 on the same seeds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - C11
     - 0c14210
     - huchen_channel
     - routed, threshold ECO with the recover pass (SLVT 28.43% to 27.50%), finished; not signed off
     - -35.1 (ch_req_data[2])
     - \-
     - +9.3 (FF)
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - C13
     - b7947b3
     - huchen_channel
     - routed, threshold ECO with the recover pass (SLVT 27.91% to 27.50%), finished
     - -3.8 (flow's view, u_bucket_choice/second_start[31])
     - \-
     - +8.2 (FF)
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - T10a
     - 1e4c2d8
     - huchen_ge
     - tree stage without repair on the new top RTL: partition pins 269.0 to 271.3 ps, plain registers 480.5 to 519.4 ps (5th to 95th percentile, latest 594.1), gated 488.4 to 555.5 ps (latest 578.3)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - T10b
     - 1e4c2d8
     - huchen_ge
     - as T10a with the tree buffers above late sinks sized to BUFx12f: latest plain register 625.2 ps (dropped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - T10c
     - 1e4c2d8
     - huchen_ge
     - as T10a with the plain registers in eight columns on a trunk: plain registers 394.4 to 666.6 ps, latest 828.0 (dropped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - T11
     - 1e4c2d8 (top RTL), C11 views
     - huchen_ge
     - global routing with no overflow; repair stopped after 150 iterations
     - -107.3 (GRT, from -484.9)
     - -20.9
     - \-
     - 0
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - S28
     - b7947b3
     - huchen_channel
     - signoff run --record on C13: SIGNOFF FAIL, 23 groups pass; slack fails (setup -3.77 ps, ch_req_data[16] -2.47 ps); bench, coverage, gatesim and mutants open on the listed bank-flag runs
     - -3.77
     - \-
     - +8.2 (FF)
     - \-
     - pass
     - \-
     - c11_resets_lane_order.rst
   * - LC14
     - b7947b3
     - huchen_channel
     - project's layout checks on C13: scan shift, shares and flat timing except func at SS pass; clk_ch skew 91.0 ps and port registers 179.5 to 186.1 ps fail
     - -3.77 (flat)
     - \-
     - \-
     - \-
     - \-
     - \-
     - c11_resets_lane_order.rst
   * - C13e
     - 37f5ae6 (flow; RTL b7947b3)
     - huchen_channel
     - C13 with the sizing ECO in three passes and the threshold chain after each: pass 1 (12 resized, 9 buffers out, 617 nets routed again), pass 2 (2 resized, 2 buffers put back), pass 3 (2 port registers to SDFHx4), finished
     - +2.3 (flow's view, ch_req_valid)
     - \-
     - +8.3 (FF)
     - \-
     - 0
     - \-
     - c13e_t13_size_eco_scan_order.rst
   * - T12
     - 1633730 (top RTL 1e4c2d8), C13's views
     - huchen_ge
     - placed again and through the tree stage and global routing with the scan chains' leaf tour: tree stage -16.7 ps after repair; shift hold -65.2 ps at FF on two partition scan inputs
     - -5.0 (GRT, from -382.8)
     - \-
     - +10.0 (SS, GRT)
     - 0
     - \-
     - \-
     - c13e_t13_size_eco_scan_order.rst
   * - T13
     - b0e56e5 (top RTL 1e4c2d8), C13's views
     - huchen_ge
     - T12's placement, tree stage with the scan-input hold buffers (shift hold +10.0 ps at SS, +4.9 ps at FF) and global routing; detailed routing stopped in its first pass (60%, 36,914 violations, 28 GB) to free memory for C13e
     - -5.0 (GRT, from -382.8)
     - \-
     - +10.0 (SS, GRT)
     - 0
     - \-
     - \-
     - c13e_t13_size_eco_scan_order.rst
   * - S29
     - 4d5398e
     - huchen_channel
     - signoff run --record on C13e: SIGNOFF OPEN, 24 groups pass (slack, electrical, clocks, DRC, LVS, IR, crossings, RTL, equivalence among them); bench, coverage, gatesim and mutants open on the listed bank-flag runs
     - +2.33
     - \-
     - +8.27 (FF)
     - \-
     - pass
     - 6747.4
     - c13e_t13_size_eco_scan_order.rst
   * - LC15
     - 37f5ae6
     - huchen_channel
     - project's layout checks on C13e: scan shift, flat timing in both modes at SS and FF, and shares pass; clk_ch skew 92.6 ps and port registers 179.9 to 186.5 ps fail
     - 0.00 (flat, no miss)
     - \-
     - \-
     - \-
     - \-
     - \-
     - c13e_t13_size_eco_scan_order.rst
   * - T14
     - a433801 (top RTL 1e4c2d8), C13e's views
     - huchen_ge
     - T13's placement, tree stage (-2.7 ps after repair) and global routing again with C13e's routed views, no overflow
     - -3.1 (GRT, ch1_req_valid)
     - \-
     - +10.0 (SS, GRT; 2,129 hold buffers)
     - 0
     - \-
     - \-
     - c13e_t13_size_eco_scan_order.rst
   * - R8
     - 50f248b
     - huchen_ge
     - workload from a copy of the bench with its window as a plusarg: scatter of one seed 0.056 over 5,000 cycles, 0.018 over 60,000; seeds 1 to 40 over 60,000 cycles after 1,000 mean 4.465, none at 4.5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - FL6
     - 50f248b
     - huchen_ge
     - signoff run --only bench: 18 of 25 items, the 7 runs of the bank-flag rule fail as in FL5; workload 4.475 at seed 1 over 60,000 cycles; runs 21.4 s in all
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate_flag_timing.rst
   * - T14
     - a433801
     - huchen_ge
     - detailed routing from T14's global routing (13 passes, 3 h 09 min at 8 threads, 34.1 GB), fill, net names, grid ECO, GDS; threshold ECO left out
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - t14_top_route.rst
   * - S30
     - 966c09e
     - huchen_ge
     - signoff run --only, four parts on T14: corners, parasitics, IR (VDD 1.32%, VSS 1.37%), LVS, grid, routing pass; setup -43.2 ps (clock-gate enable), hold -12.2 ps at FF; drc stopped
     - -43.2 (SS)
     - \-
     - -12.2 (FF)
     - \-
     - \-
     - \-
     - t14_top_route.rst
   * - T14b
     - a433801
     - huchen_ge
     - T14 with one threshold ECO pass (299 swaps), grid ECO and GDS again
     - -2.4 (chN_req_valid)
     - -0.019
     - -5.1 (FF)
     - \-
     - \-
     - \-
     - t14_top_route.rst
   * - S31
     - 966c09e
     - huchen_ge
     - whole signoff run on T14b, cut off by the machine's shutdown before its verdict; nothing recorded; 13 groups passed before it stopped
     - -2.429 (SS)
     - \-
     - -5.131 (FF)
     - \-
     - \-
     - \-
     - t14_top_route.rst
   * - C14
     - 966c09e
     - huchen_channel
     - the committed flow from synthesis (43,236 cells) through detailed routing (2 h 19 min, 0 violations) and the threshold chain (63, 5, 0 swaps); its sizing ECO's incremental routing stopped in its third pass at 697 violations
     - +2.7 (SS, before the sizing ECO)
     - \-
     - +8.1 (FF, shift)
     - \-
     - 0 (before the sizing ECO)
     - 7,106 (placed)
     - c14_rebuild.rst
   * - T15
     - 966c09e
     - huchen_ge
     - synthesis through detailed placement with C14's placement views (make place-top, 7 threads)
     - +13.5
     - 0.00
     - +11.9 (placement)
     - \-
     - \-
     - 124,526 (placed, 59%)
     - c14_rebuild.rst
   * - T15a
     - 966c09e
     - huchen_ge
     - tree stage with C14's tree-stage views, stopped in its repair (-134.6 ps on chN_req_valid through those views)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c14_rebuild.rst
   * - C14a
     - 966c09e
     - huchen_channel
     - C14's routed database, the threshold chain again (63, 5, 0 swaps), finishing, GDS and views, without the sizing ECO
     - +2.7 (SS)
     - \-
     - +8.1 (FF)
     - \-
     - 0
     - \-
     - c14_rebuild.rst
   * - S32t
     - 1494f00
     - huchen_channel
     - signoff run --only corners, parasitics, slack, electrical, clocks on C14a: all five pass
     - +2.7 (SS)
     - \-
     - +8.1 (FF)
     - \-
     - \-
     - \-
     - c14_rebuild.rst
   * - S33
     - 7bdfc4f
     - huchen_channel
     - signoff run --record on C14a: SIGNOFF OPEN, 24 groups pass (slack, clocks, electrical, DRC, routing, LVS, IR, crossings, equivalence among them); bench, coverage, gatesim and mutants open on the listed bank-flag runs
     - +2.74
     - \-
     - +8.11 (FF)
     - \-
     - pass
     - 6781.9
     - c14_rebuild.rst
   * - LC16
     - 7bdfc4f
     - huchen_channel
     - project's layout checks on C14a: scan shift, flat timing in both modes at SS and FF, and shares pass; clock tree fails on the port registers (176.0 to 183.0 ps against 170), clk_ch skew 72.9 ps meets 80
     - 0.00 (flat, no miss)
     - \-
     - \-
     - \-
     - \-
     - \-
     - c14_rebuild.rst
   * - T16
     - 7bdfc4f
     - huchen_ge
     - T15's placement, tree stage and global routing with C14a's views (12 threads); hold repair left -53.6 ps on the reorder banks' write data after 643 hold buffers (four banks on one BUFx8 leaf); detailed routing stopped after 2 minutes
     - -2.677 (GRT, ch1_req_valid)
     - -0.02
     - -53.6 (GRT, repair's own corner)
     - 0
     - \-
     - \-
     - t16_top_memory_clock.rst
   * - T17
     - 630eb78
     - huchen_ge
     - tree stage with the tree builder's macro clusters of two pins: the banks' leaves as in T16; stopped after the tree stage
     - -2.28 (tree stage)
     - \-
     - +9.50 (tree stage)
     - \-
     - \-
     - \-
     - t16_top_memory_clock.rst
   * - T18
     - 8bdd943
     - huchen_ge
     - T15's placement, tree stage with a leaf buffer for each reorder bank, global routing (178 hold buffers); detailed routing (12 threads) stopped in its second pass (68,197 violations after the first, 1 h 26 min, 31.8 GB)
     - -2.677 (GRT, ch1_req_valid)
     - -0.02
     - +10.02 (GRT)
     - 0
     - \-
     - \-
     - t16_top_memory_clock.rst
   * - C15t
     - 04a449c
     - huchen_channel
     - tree stage alone from C14's placement with two port-branch delay cells (CLOCK_PORT_DELAYS=2), outside the build, 1 thread
     - +4.96 (tree stage)
     - \-
     - +9.76 (tree stage)
     - \-
     - \-
     - \-
     - t16_top_memory_clock.rst
   * - C15u
     - 04a449c
     - huchen_channel
     - tree stage alone from C14's placement with three BUFx2 SLVT port-branch delay cells, outside the build, 1 thread
     - -11.93 (tree stage)
     - \-
     - +4.55 (tree stage)
     - \-
     - \-
     - \-
     - t16_top_memory_clock.rst
   * - C15v
     - b59a668
     - huchen_channel
     - tree stage alone from C14's placement with two BUFx2 SLVT port-branch delay cells, outside the build, 1 thread: port registers 169.7-174.2 ps, ch_req_valid +8.20 ps
     - -2.54 (tree stage, ch_req_data[23])
     - \-
     - +5.77 (tree stage)
     - \-
     - \-
     - \-
     - t16_top_memory_clock.rst
   * - C15w
     - b59a668
     - huchen_channel
     - tree stage alone from C14's placement with two BUFx4f LVT port-branch delay cells, outside the build, 1 thread: port registers 169.5-174.2 ps, ch_req_valid +8.54 ps
     - +0.51 (tree stage)
     - \-
     - +8.47 (tree stage)
     - \-
     - \-
     - \-
     - t16_top_memory_clock.rst
   * - T19
     - b59a668
     - huchen_ge
     - T18's global routing, detailed routing at 14 threads (5 h 05 min, 35.3 GB; 68,197, 17,907, 14,913, 958, 39, 8, 8 and 0 violations after the eight passes), fill, net names, one pass of the route stage's threshold ECO (265 swaps, 49 of them hold buffers), stopped in its second pass at the end of the session
     - -2.02 (ECO timer, SS, ch0_req_valid)
     - -0.016
     - -22.08 (ECO timer, FF, func, g_lane[2].u_addr_lane/base[20])
     - \-
     - 0 (router)
     - 126,054
     - t16_top_memory_clock.rst
   * - C16
     - b868fcc
     - huchen_channel
     - synthesis to GDS and views in one build (make final-channel views-channel, 10 threads, 1 h 49 min): two LVT BUFx4f on the clk_ch port branch, no sizing ECO; detailed routing 1 h 02 min (19,110 to 0 violations in six passes), threshold chain 49, 10 and 0 swaps
     - +0.19 (ch_req_data[16])
     - 0.000
     - +8.1 (FF, shift)
     - 0
     - 0 (router)
     - 6,777
     - c16_t20_rebuild.rst
   * - S34
     - 4026a76
     - huchen_channel
     - signoff run --record on C16: SIGNOFF OPEN, 24 groups pass (slack, clocks, electrical, DRC, routing, LVS, IR, crossings, equivalence among them); bench, coverage, gatesim and mutants open on the listed bank-flag runs
     - +0.185
     - \-
     - +8.147 (FF)
     - \-
     - pass
     - 6,777.3
     - c16_t20_rebuild.rst
   * - LC17
     - 4026a76
     - huchen_channel
     - project's layout checks on C16: scan shift, flat timing in both modes at SS and FF, and shares pass; clock tree fails on the port registers (170.0 to 175.5 ps against 170), clk_ch skew 76.6 ps meets 80
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - c16_t20_rebuild.rst
   * - C16s
     - 4026a76
     - huchen_channel
     - sizing ECO (make eco-size-channel) on a copy of C16 outside the build, at 3 and 10 threads: 13 cells resized, 2 buffers taken out, +8.08 ps in its estimate; incremental routing of 334 nets left 1,316 violations after its first pass, stopped
     - +8.08 (estimate)
     - \-
     - \-
     - \-
     - 1,316 (router, stopped)
     - \-
     - c16_t20_rebuild.rst
   * - C17x
     - 4026a76
     - huchen_channel
     - C16's tree-stage database, the shift-mode hold session with the channel request outputs left out (260 hold buffers against 313) and global routing, outside the build, 4 threads
     - -6.08 (GRT, ch_req_data[12])
     - \-
     - +10.04 (GRT)
     - 0
     - \-
     - \-
     - c16_t20_rebuild.rst
   * - T20
     - 4026a76
     - huchen_ge
     - synthesis through global routing with C16's views (place-top at 5 threads, commit b868fcc; grt-top at 6 threads); 222 hold buffers at global routing
     - -2.341 (GRT, ch1_req_data[16])
     - -0.047
     - +10.0 (GRT)
     - 0
     - \-
     - 124,526 (placed)
     - c16_t20_rebuild.rst
   * - T20b
     - b25e8b2
     - huchen_ge
     - T20's tree stage with a func-mode hold session at FF alone (337 hold buffers, -77.37 to +9.45 ps), then global routing (5 threads, 19 min): 78 hold buffers
     - -2.341 (GRT, ch1_req_data[16])
     - -0.047
     - +10.0 (GRT)
     - 0
     - \-
     - \-
     - c16_t20_rebuild.rst
