The top routed with the new RTL and C13e's partition (runs T14, T14b, S30, S31)
===============================================================================

Run T14's tree stage and global routing are in c13e_t13_size_eco_scan_order.rst. This record takes it
through detailed routing, finishing and sign-off. The flow is that of commit a433801, run from the
make commands of ``make -n route-top`` with the global-routing stage left out, since T14's global
routing had been run already; the partition files are C13e's (run S29).

Detailed routing (T14)
----------------------

Detailed routing from T14's global routing at 8 threads took 3 h 09 min with a peak of 34.1 GB, alone
on the machine apart from bench runs and continuous integration. Its violations by pass: 70,523 after
the first, then 18,766, 15,504, 992, 179, 58, 5, 4, 3, 3, 2, 2 and 0 after the thirteenth. The routing
post-stage found no stub to draw and no net without wires. Fill, the net-name stage (0 nets renamed)
and the grid ECO (480 M7 shapes of at most 640 nm inside the 160 old 2.0 um straps) followed, and the
finishing stage wrote the GDS with the partition's.

The route stage of the build runs the threshold ECO between the net names and the grid ECO. T14 was
stopped as that ECO started and finished without it, so that the sign-off groups could read the routed
top within the session. T14 is therefore the routed top with no post-route ECO.

Sign-off groups on T14 (run S30)
--------------------------------

Four ``signoff run --only`` runs, each with its own folder, read T14 at 4 threads each:

- S30t (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; stopped after
  the first four, since T14b replaced T14): corners pass; parasitics passes all four items, so the
  ``clk_chN`` nets now have their own wires from port to pin (the partitions two rows above the south
  edge, commit a23fcd0), and its pending row was removed; slack: func setup -43.2 ps at SS on
  ``u_request_xbar/g_lane[1].u_queue/popped_second_channel[0]`` to the clock gate of
  ``g_station[0].u_station/u_centre_gate`` (47 endpoints, a path through LVT and RVT placement
  buffers, which the threshold ECO mends), the 8 ``chN_req_valid`` outputs -2.4 ps at SS, hold -12.2 ps
  at FF (88 endpoints, station ``elem_data`` into the return crossbar's queues) and -0.7 ps at TT;
  electrical: slew over 0.32 ns on 13 pins at SS, 10 at TT and 19 at FF (worst 0.3447 ns at
  ``u_cfg_regs/w_data[11]``), and 2,740 ports that meet a partition pin with no buffer.
- S30l (lock, size, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
  lvs, levels, goals and the rest): lock, size, structure, equiv, placement, grid, macros, power, LVS
  and routing pass; IR drop passes, VDD 1.32% (9.22 mV) and VSS 1.37% (9.57 mV) against 2%, with the
  M5 straps every 2.7 um of commit 6afe151, so its pending row was removed; levels is open on the
  partition's S29; goals has no rate figure in a run without the bench; crossings fails on 16 partition
  scan inputs (below) and on the two reset rows.
- S30d (drc alone): stopped after about 30 minutes, before its end, when T14b replaced T14.
- S30c (crossings alone, after the change below): open on the two reset rows alone.

With C13e's views, which keep the scan ports' arcs, the crossings group read the 16 partition scan
inputs as unlisted crossings from an asynchronous port (the func constraints false-path the scan ports)
into ``u_channelN.scan_in``. Each reaches only the scan input of its chain's first scan flop inside the
partition, which the command cannot see through the partition's view; a ``[[crossing]]`` entry of
scheme ``other`` now lists them (commit 966c09e). The same commit extends the project's check
``checks/layout/channel_resets.py`` to the core reset, which the command reads as reaching the eight
partitions' ``rst_core_n`` pins, 'no flip-flop': ``rst_core_n`` must reach every partition's core reset
pin, not inverted, and no other partition pin. It passes on T14's final netlist (11 buffers on the way,
all eight pins, and the partition's S29 passes its crossings on the same partition files), and its
self-test, which moves ``u_channel2``'s core reset pin to ``rst_ch2_n``, fails as it should. The core
reset's pending row is now a 'tool:' row with this stand-in. The old row's 64 ``elem_bank`` registers of
the stations are gone with the station of commit 988b797.

One threshold ECO pass (T14b)
-----------------------------

T14b is T14's routed database with one pass of the route stage's threshold ECO (``make -n route-top``'s
loop with one pass instead of up to four), then the grid ECO and the finishing stage again. The pass
and the grid ECO took about 13 minutes at 8 threads, beside the S30 runs:

======================  ============================  ==============================================
Session                 Swaps                         Worst slack after (ps)
======================  ============================  ==============================================
chain (shift, SS)       0                             \-
slew (func, SS)         4                             setup -43.2
shift hold (FF)         185                           shift hold -12.2 to -5.1
func hold (SS)          0                             \-
func (SS), three times  109 (8 of them hold buffers)  setup -43.2 to -2.4 (TNS -811.1 to -19.4 ps)
                        then 0 and 0
shift hold (SS)         1                             shift hold at SS +3.3 to +14.7
report (FF)             0                             func hold -5.1
======================  ============================  ==============================================

What remains in the flow's view is the 8 ``chN_req_valid`` outputs at -2.4 ps at SS and func hold
-5.1 ps at FF on ``u_return_xbar/g_queue[1].u_queue/g_slot[2].slot_data[43]`` (four endpoints under
-1 ps, all ``slot_data[42]`` and ``[43]`` of queue 1, and ``popped_first[51]`` of queue 7 at -0.3 ps).
A further pass would swap nothing in func mode. In S30t the worst hold path is a station register
(``g_station[1].u_station/elem_data[43]``), one inverter and the queue's register, with the capture clock
62 ps later through the slot's clock gate; the threshold ECO's hold sessions left it, so it needs a
hold buffer with new routing.

The request-valid outputs are a path of the partition's view alone: 2.3 ps of clock wire from the
``clk_chN`` port to the partition's clock pin, 320.1 ps from that pin to ``ch_req_valid`` in the view
with the top's 8.7 fF load, and 0.1 ps of wire to the port, against 320 ps at the pin (the
specification's 650 ps before the next edge with 30 ps of uncertainty, counted from the clock pin). The
clock wire is new with the partitions two rows above the south edge; the partition meets its own output
bound by +2.3 ps with its own load. The mend is a partition whose port registers leave room for the
top's clock wire, or a top clock port closer to the partition's pin.

The hold buffers of T14
-----------------------

T14's global routing added 2,129 hold buffers after the tree stage's 3,302 (T13: 489 and 3,072). A
probe outside the build that follows each ``hold*`` buffer of T14's global-routing database to its first
other load counts 3,746 of them: 701 drive top-level buffers, and the rest go mostly to scan inputs
(``SI``) of the strip's queues and reorder banks (``u_reorder`` 189, each return-crossbar queue 68 to
168, ``u_channel_table`` 165, request-crossbar queues 33 to 130) and to data inputs of return queue 2
(175), the ingress (119) and station 0 (80). The hold repair stayed at -42.8 ps on
``g_lane[1].u_addr_lane/base[7]``'s scan input for about 1,800 iterations before it moved on. Why T14
needed more than T13 on the same placement was not found.

Sign-off run S31 on T14b, cut off
---------------------------------

S31 was the whole ``signoff run signoff/huchen_ge.toml --record`` at 14 jobs on T14b, at commit 966c09e
with the working tree's pending list. The machine was shut down about 25 minutes into it, so the run has
no verdict and recorded nothing. What its log had printed by then, group by group:

- pass: lock, size, placement, structure, design, equiv, grid, parasitics, corners, rtl, lvs, macros and
  power;
- open (listed): crossings, on the two reset rows alone; bench, 18 of 25 items; coverage;
- electrical: slew over the limit on 3 pins at SS (worst 0.3246 ns against 0.32 on
  ``clkbuf_1_0__f_u_reorder/clk_core_memories17670/Y``), 8 at TT and 18 at FF, and the 2,740 ports that
  meet a partition pin with no buffer;
- slack, 39 of 42 items: func setup met at SS except the 8 ``chN_req_valid`` outputs at -2.429 ps
  (``ch5_req_valid`` worst), and hold -5.131 ps at FF in func and shift mode on 5 endpoints (the return
  crossbar's queue-1 slots above);
- not reached: mutants, gatesim, drc, ir, routing, clocks, sdc, constrained, exceptions, levels, goals.

The databases of T14 and T14b, and S30's and S31's folders, went with the machine. Both levels are being
built again from the committed flow (the partition as run C14, the top after it), since a build from
the committed flow repeats none of C13e's three sizing passes exactly.
