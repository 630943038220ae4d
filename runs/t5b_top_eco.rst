T5b: post-route ECOs of the routed top (grid, shift hold), a clock ECO that did not finish, and sign-off run S17
================================================================================================================

Run T5 (runs/t5_top_signoff.rst) left, among its sign-off misses, 146 DRC markers on the grid's 2.0 um
M7 straps (the deck allows M7 at most 640 nm wide), shift-mode hold -6.1 ps at SS, and clock slew at TT
over 60 ps on 518 clock pins. This record covers two scripted stages that the top's route stage now ends
with, run on T5's routed database (the result is run T5b), a third stage for the clock slew that did not
finish, and the sign-off runs of T5b.

Grid ECO (T5b)
--------------

``flow/scripts/eco_grid.tcl`` (``make eco-grid-top``) rips up the whole grid of the routed database and
builds it again from the definition that the power grid stage uses (``flow/scripts/grid_top.tcl``), with
each supply's 2.0 um M7 strap replaced by three 0.544 um straps 0.16 um apart inside the same footprint
(0.544 um is 17 times M7's minimum width; the deck bars even multiples). No signal wire is touched. The
stage stops before it writes unless every new M7 shape lies inside an old strap, no M7 grid shape is over
640 nm wide, the M1, M2 and M5 grid covers the same area, the M6 straps keep their rows and spans, and
``check_power_grid`` passes on both nets.

- M7: 160 grid shapes became 480; the supply pins on M7 were written again (1,084 boxes on VDD, none
  wider than 640 nm, against 924 with 80 wide ones).
- M6: pdngen ends each M6 strap of the channels between partitions at its last M7 crossing, so ends
  moved: by at most 0.064 um outward (inside the partition outline's 0.864 um margin, where the
  partition has no M6 obstruction) and 0.136 um inward.
- The checks were seen to fail: the first build placed the new straps 0.728 um to the right (pdngen
  centres a pitch's first strap on its offset) and the stage stopped on 160 M7 shapes outside the old
  straps and on the M6 comparison, which then compared boxes one by one; it now compares covered
  intervals, and allows the ends to move as above.
- The chip grid's feed points (``flow/power_sources.py``) were generated again from the routed
  database: each of the 154 bumps of a supply feeds the three straps of the group nearest to it, since
  its landing spans the group (462 points a supply). With one point a bump on one strap of the group,
  the stopped sign-off run S15 read 5.33% on VDD (at ``u_reorder/g_bank[4]``) and 5.28% on VSS; with a
  point on each strap of the group, 4.42% on VDD and 4.50% on VSS (the solver's logs of the killed run
  S16, worst at the centres of ``u_channel2`` and ``u_channel1``, 17 um from the nearest bump row and
  column), against 4.13% on the 2.0 um straps in S14. The narrower straps carry 1.632 um of copper for
  2.0.

One more threshold pass (T5b)
-----------------------------

The route stage's threshold chain got a shift-mode hold pass at SS (``5_6c_eco_vt_shift_slow``, margin
4 ps): -6.1 ps (``scan_in[3]`` into ``u_cfg_regs/aw_word[8]``, SI) became +9.1 ps with one swap
(``input18256``, BUFx2 LVT to RVT). The chain's reports then read func hold at FF 0.0 ps (met) and shift
hold at FF -2.9 ps (``u_channel2/scan_in[0]``, a port into a partition pin with no top cell between).

Finishing T5b (``do-finish``, ``do-gds``) took 12 minutes. The flow's own drop analysis, which feeds
every strap, read 1.65%.

Sign-off run S15 (stopped)
--------------------------

``signoff run --record`` at ``-j 10`` on T5b, with the grid ECO's first feed points (one a bump). It
was stopped after 38 minutes so that the clock ECO's detailed routing could have the machine's memory
(the first attempt of that routing, beside S15, was ended by the kernel's out-of-memory killer at
26.7 GB). Groups that had reported: lock, design, placement, structure, grid, equiv, bench, coverage,
gatesim, rtl, macros, mutants, power and lvs pass; size and crossings open as in S14; ir 5.33% (above).
Its partial figures were not kept in runs/signoff.csv.

Clock ECO (not in the build)
----------------------------

An own timing session at TT on T5b's final database with the flow's parasitics (the typical partition
view) read 636 clock pins over 60 ps on 49 nets, where S14 counted 518 register clock pins. The worst are the clock-gate trunk buffers ``clk_core_gates_7`` and
``_14`` (BUFx16f, 30 gates over about 58 x 60 um: 350 and 331 ps at the far gates with 18 ps at the
driver), the address lanes' ``base_clock`` leaves (284 ps) and leaf nets of the register tree whose 30
sinks spread over up to 166 um along the strip (the tree builder's clusters, set to 50 um, 146 to 174 ps
with 52 ps at the BUFx8 driver).

``flow/scripts/eco_clock.tcl`` (``make eco-clock-top``) clones the buffer of each clock net with a sink
over 50 ps at TT for compact groups of its sinks (at most 40 um of half-perimeter and 16 sinks), each
clone driven from the buffer's own input so that the sinks keep their depth, places only the clones and
routes the changed nets incrementally. On T5b it found 1,052 clock pins over 50 ps on 78 nets and made
213 clones on 317 nets (301 with groups of 30 um and 12 sinks); all were legalised within 2.9 um. Its
detailed routing at 14 threads took 33 minutes and 38 GB for the first pass, which left 5,443
violations (97 at 10% of the die, rising where the clones' nets were routed), and was stopped in the
second pass, since the passes to come and a sign-off run after them did not fit the time left. A first
attempt beside sign-off run S15 was ended by the out-of-memory killer at 26.7 GB. The stage is not in
the build, its checks (no moved instance, no router violation) have not been seen to fail on a bad
input, and the clock slew stays open.

Sign-off runs S16 (killed) and S17
----------------------------------

S16 (``-j 12``) was killed by the out-of-memory killer 25 minutes in, while the project's layout checks
ran beside it. Before that it had reported the same groups as S15, and electrical, parasitics and slack
with the figures below; its IR solver had finished (above). Nothing of it was kept in runs/signoff.csv.

``signoff run signoff/huchen_ge.toml --record`` at ``-j 12`` on T5b with the partition of C6, alone on
the machine but for the first 18 minutes of a CI run; routing, the last group, reported after 5,700 s.
Verdict: ``SIGNOFF OPEN``: every miss stands under a pending row, and 20 groups pass.

- Pass: lock, design, placement, structure, grid, equiv, bench, coverage, gatesim, rtl, macros, power,
  mutants, corners, lvs, drc, exceptions, constrained, sdc, routing.
- drc: passes. The deck ran on 435 of the die's 2,175 windows, as in S14, where it read 146 M7.W.2
  markers on the 2.0 um straps; 250,169 markers lie in the 17 rules that stock blocks break too, which the
  command does not judge.
- ir: 4.4221% on VDD and 4.5027% on VSS (31.5 mV at the centre of ``u_channel2``), at the 462 feed points.
- slack (39 of 42)::

     output_setup/func/SS  -0.000947 ns  u_channel0/ch_req_data[37] to ch0_req_data[37], 16 of 973 endpoints
     setup/func/SS         -0.018706 ns  u_request_xbar/g_lane[3].u_queue/granted[5] to its second gate's ENA, 1 endpoint
     hold/shift/FF         -0.008416 ns  scan_in[8] to u_channel2/scan_in[0], 1 endpoint

  Shift-mode hold at SS now passes. The FF miss grew from -2.9 ps: the port's input budget counts from
  the clock of a return-queue register (``u_return_xbar/g_queue[2]...slot_data[50]``), which arrives
  5.6 ps earlier than in S14; the cause of that change in the clock wires was not traced.
- clocks (9 of 13): clock slew at TT 284.33 ps against 60 on 518 of 18,457 clock pins, and ``clk_core``
  port-register skew 82.5 ps at SS and 61.4 ps at TT against 55.6 ps, as in S14.
- electrical: slew over 0.32 ns on 162 pins at SS (worst 0.3794 ns) and 2,742 ports with no buffer, as
  in S14.
- size, crossings (the 'tool:' rows, read again with signoff 1.6d), parasitics, levels and goals: as in
  S14.

Figures (runs/signoff.csv): 90,468 synthesized cells, power 389.5 mW, setup slack -0.0187 ns, hold slack
-0.0084 ns.

Before and after
----------------

=================================  ======================  ======================
Item                               S14 (T5)                S17 (T5b)
=================================  ======================  ======================
Verdict                            FAIL (19 groups pass)   OPEN (20 groups pass)
DRC M7.W.2 markers                 146                     0
IR drop VDD / VSS                  4.13% / 4.11%           4.42% / 4.50%
Setup at SS                        -18.8 ps                -18.7 ps
Shift hold at SS                   -6.1 ps                 met
Shift hold at FF                   -2.9 ps                 -8.4 ps
Clock slew at TT                   284.4 ps, 518 pins      284.3 ps, 518 pins
=================================  ======================  ======================

The picture is T5b's finishing stage routing picture (``make image-route-top``):

.. image:: huchen_ge_route.png

Project's layout checks of T5b
------------------------------

``checks/layout/run_all.sh huchen_ge build``, beside S16 (about 30 minutes):

- Scan shift: all 20 chains of the final netlist shift with 0 mismatches; 19 chains exceed 3,500 flops.
- Flat timing with the partition of C6: func setup -18.7 ps and hold -3.7 ps at SS, met at FF; shift
  hold -161.2 ps at SS and -121.8 ps at FF (the crossings between trees while shifting, as in T5).
- Clock tree: ``clk_core`` 437.5 to 658.4 ps through the hierarchy, skew 220.9 ps; ``clk_cfg`` 598.2 to
  674.9 ps; ``clk_chN`` skew 88.8 ps.
- Shares: pass.
