T5 and S14: the top routed to GDS with the current RTL, its threshold ECO, and its first whole sign-off run
=====================================================================================================

Run T5 (RTL of commit 5dab8e2, grid of commit 3c46e0a, the partition of run C6) had been taken through
global routing with 20% of each layer held back (runs/c6_t5_route.rst). This record covers its detailed
routing from that global routing, the post-route threshold-voltage ECO that the top's route stage now ends
with (commit 35456e2), finishing, and sign-off run S14.

Detailed routing
----------------

``do-5_2_route`` at 12 threads from T5's ``5_1_grt.odb`` and route guides: 62,209, 14,172, 11,895, 391, 37,
11, 11 and 0 violations, 2 hours 35 minutes, peak 35.7 GB. The post-route hook found 2,744 nets whose
terminals overlap on one layer (the south-edge ports over the partition pins) and gave them stubs; no net
with two or more terminals was left without a wire.

Threshold-voltage ECO
---------------------

``make eco-vt-top`` (``flow/scripts/eco_vt.tcl``, one corner a session with the partition's view of that
corner; cells change master only between threshold twins, so the wires stay as routed):

=====================================  ===============================  =======================
Session                                Before                           After
=====================================  ===============================  =======================
shift-mode hold, FF                    hold -4.7 ps                     -3.6 ps, 18 swaps
func-mode hold, SS                     hold +10.7 ps                    no swap
func-mode setup, SS (first pass)       setup -104.6 ps, TNS -1,292 ps   -22.2 ps, TNS -41.0 ps,
                                                                        76 swaps
func-mode setup, SS (second pass)      -22.2 ps                         -18.8 ps, TNS -31.0 ps,
                                                                        3 swaps
func-mode report, FF                   hold 0.0 ps (met)                \-
shift-mode report, FF                  hold -2.9 ps (u_channel2/        \-
                                       scan_in[0])
=====================================  ===============================  =======================

The report sessions ran before the second setup pass, which changed 3 cells. Setup at global routing was
-4.3 ps, so detailed routing cost about 100 ps on the stations' ``centre_data`` registers (the worst at
``g_station[7]``); the wires of those paths were not compared with their global routes. The ECO cannot
reach the 16 channel request outputs that miss by up to 0.95 ps: their paths run from the partition's pin
to the top's port with no top cell between.

Finishing (``do-finish``, ``do-gds``, the GDS merged with C6's) took 12 minutes. The picture is the
finishing stage's routing picture (``make image-route-top``):

.. image:: huchen_ge_route.png

Sign-off run S14
----------------

``signoff run signoff/huchen_ge.toml --record`` at ``-j 12`` on T5's GDS with the partition of C6 and
its routed views, beside the project's layout checks and, in its first minutes, a CI run; the routing group, the
last, reported after 5,498 s. Verdict: ``SIGNOFF FAIL``, for pending rows under which nothing failed any
more (routing, LVS, sdc, constrained, exceptions and record pass; the rows are removed) and for the goals
group, which reads the workload figure (now a pending row of its own). Group by group:

- Pass: lock, structure, placement, design, grid, equiv, bench, coverage, gatesim, rtl, macros, power,
  corners, mutants, lvs, exceptions, constrained, sdc, routing.
- size: 84,010 cells against at most 54,000 (the top's own logic; pending since run S8).
- crossings: the eight partitions' reset pins read as 'no flip-flop' (the 'tool:' rows stand).
- parasitics: the eight ``clk_chN`` nets, each a port over its partition's clock pin joined by a stub,
  read as having no or partial parasitics at SS, TT and FF.
- electrical: slew over 0.32 ns on 162 pins at SS, worst 0.3794 ns at
  ``u_request_xbar/g_lane[1].u_queue/g_slot[7].slot_request[25]`` (D); 97 pins at TT and FF; and the
  2,742 ports that meet a partition pin with no buffer.
- slack (38 of 42 items pass; func-mode hold passes at every corner)::

     output_setup/func/SS  -0.000947 ns  u_channel0/ch_req_data[37] to ch0_req_data[37], 16 of 973 endpoints
     setup/func/SS         -0.018771 ns  u_request_xbar/g_lane[3].u_queue/granted[5] to its second gate's ENA, 1 endpoint
     hold/shift/SS         -0.006086 ns  scan_in[3] to u_cfg_regs/aw_word[8] (SI), 1 endpoint
     hold/shift/FF         -0.002906 ns  scan_in[8] to u_channel2/scan_in[0], 1 endpoint

- ir: static drop 4.1257% on VDD (28.9 mV inside ``u_channel1`` at (158.976, 66.777) um) and 4.1141% on
  VSS, against 2%, fed at the 154 bump points. Run S8 read 9.25% at the reorder banks with the old grid;
  the widened grid moved the worst point from the banks into the partitions.
- drc: 146 markers of M7.W.2 ('Max. horizontal width of M7 : 640nm'), starting at (379.00, 123.12) um:
  the top grid's M7 straps, which commit 3c46e0a widened to 2.0 um for IR drop, break the deck's widest
  M7. Every other rule passes.
- clocks (9 of 13): clock slew at TT 284.39 ps against 60 ps on 518 of 18,457 clock pins (worst
  ``g_lane[1].u_addr_lane/base[27]``, also in shift mode), and ``clk_core`` port-register skew 82.7 ps at
  SS and 61.6 ps at TT against 55.6 ps on 7 of 803 port registers (``u_ingress/tail_row[4]``).
- levels: the partition's run S13 is OPEN.
- goals: 4.496 elements a cycle against 4.5.

Figures (runs/signoff.csv): 90,468 synthesized cells, cell area 15,535 um2 of the top's own, power
389.5 mW, wire length 1.374 m, setup slack -0.0188 ns, hold slack -0.0061 ns.

Project's layout checks of T5
-----------------------------

``checks/layout/run_all.sh huchen_ge build``, beside S14:

- Scan shift: all 20 chains of the final netlist shift with 0 mismatches; 19 chains exceed 3,500 flops
  (the pending chain-length rows).
- Flat timing with the partition of C6: func setup -18.8 ps at SS and hold -3.8 ps at SS (u_channel5's
  element output ``data[29]`` into ``g_station[5].u_station/elem_data[29]``, a path that sign-off reads
  through the partition's view and passes); func met at FF (setup +107.6 ps, hold 0.0 ps). Shift-mode
  hold -161.2 ps at SS and -121.8 ps at FF (TNS -114.3 ns and -126.3 ns), which counts the crossings
  between the top's trees and the partitions' trees while shifting that the top's shift constraints do
  not except (the partitions are blocks to sign-off).
- Clock tree: ``clk_core`` 437.6 to 658.5 ps through the hierarchy (at most 595 ps), skew outside the
  schedule 220.9 ps (at most 100 ps), between ``u_channel3``'s staging memory clock and the return
  arbiters; ``clk_cfg`` 598.2 to 675.0 ps; ``clk_chN`` skew 88.8 ps against 80 ps. Three of the
  partition's schedule entries match no sink when the check reads them through the hierarchy, and the
  check fails on that too; that is the check's own reading of a partition's entries at the top, and was
  not changed.
- Shares (hold buffers and SLVT): pass.

Not done
--------

- No ECO for the slew misses, the clock slew or the M7 width: each needs new cells or a new grid and a
  second detailed routing of the top (2.5 hours at 12 threads), and then a sign-off run (1.5 hours).
- The causes to work on in the next top run: narrower M7 straps (the deck's 640 nm) with more of them for
  the same IR drop, and more straps over the partitions, where the drop now is; a larger slew margin in
  the repair after global routing, since routed wires came out longer than estimated; the clock gates
  whose branches give the 284 ps clock slew at TT.
