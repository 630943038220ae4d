T2 and T3: the top on a 110 um strip
====================================

Runs T2 and T3 took the top of commit 32fd11a from synthesis through routing with the partition of run
C3 as a block, its LEF from C3's placement and its timing views from C3's clock-tree stage
(``make cts-views-channel``, then ``TOP_VIEWS=build/huchen_channel/cts_views`` for the top's tree and
routing, so that the top could start while the partition routed). T2 used the flow of commit 59fe291,
T3 that of commit 0f73669, 6 to 7 threads.

Why the strip grew
------------------

Run T1 overflowed in global routing along its 44.8 um strip. On T1's placement about 2,650 nets cross the
strip's centre line (half-perimeter estimate, the top's own nets only), against about 2,150 tracks on M2,
M4 and M6 after the platform's 25% adjustment, since nothing else may run along the strip: the
partitions take M1 to M6 and M7 runs north to south. The strip is now 110.7 um high, which gives about
5,300 such tracks, and the partitions became lower and wider so that the die stays at 3.5:1::

   Die 864.432 x 247.320 um, partitions 99.360 x 136.620 um, strip 110.70 um

Placement
---------

With room to place the top's units in two dimensions, placement met its target for the first time::

   T1   worst slack max -107.86   tns max -186.34
   T2   worst slack max   -2.01   tns max   -2.01   (scan_out[18] in func mode)
   T3   worst slack max  -14.86   tns max  -19.47

Global routing of T2
--------------------

T2 went from an overflow of 2,439 after five extra iterations to 500, 237 and 104, and ended after thirty
with 8 (``GRT-0116``), all on M6 over the reorder banks and at their corners, under the north pins. The
banks stood against the pin edge, so the wires from the ``elem_data`` and ``idx_data`` pins above them
could only run along the strip on M6 over the macros. T3 leaves a 10.8 um channel between the banks and
the pin edge (``BANK_PIN_CHANNEL``) and routed globally with no overflow::

   Total         15467311       2318924           14.99%             0 /  0 /  0

Clock tree and hold
-------------------

The top's own sinks spread from 567 to 756 ps at SS in T2, against the partitions' total of 586 ps (pin
arrival about 341 ps on the longer trunk, plus the partition's 244 ps). Most hold misses were scan hops
between neighbours on different gated branches: T2's repair found 16,020 endpoints, inserted 9,116
buffers and still left -119.6 ps. T3 stitches the top's chains flop group by flop group, each group being
the flops of one clock net (``SCAN_GROUP_BY_CLOCK_NET``), so that few hops cross branches:

==============================  ==============  ==============
Clock tree stage                T2              T3
==============================  ==============  ==============
setup before repair             -124.0 ps       -128.8 ps
hold before repair              -173.0 ps       -125.6 ps
hold endpoints found            16,020          4,904
hold buffers inserted           9,116           4,926
setup after repair              -37.9 ps        -37.9 ps
hold after repair               -119.6 ps       -63.4 ps
==============================  ==============  ==============

Global routing's repair added 1,656 more hold buffers in T3. What it left, with global-route wires::

   max   -152.8  u_ingress/beat_index[72]/QN -> g_lane[2].u_addr_lane/channel[0]/D
   max    -90.6  u_channel7/scan_out[0] -> scan_out[18]
   min    -63.4  scan_in[7] -> u_channel1/scan_in[1]
   min    -20.0  idx_valid -> u_ingress/window_count[3]/D

The hold misses on the scan inputs of the partitions cannot be repaired by the flow, because the nets
that join a top port straight to a partition pin are kept free of buffers.

The setup miss from the ingress is mostly drive, not distance alone: the beat register's output passes a
``BUFx2`` into a 45 fF wire (293 ps slew) and then an ``INVx1`` that takes 328 ps into another long wire,
on its way to lane 2's bank hash. The beat registers also sit on a late gated branch (707 ps against the
586 ps target), because the delay put in front of ``u_ingress/u_beat_gate`` and a leaf buffer of 135 ps
add up. Global routing's repair ended with ``RSZ-0062`` (unable to repair all setup violations) after 23
minutes, most of them spent on hold.

Detailed routing
----------------

The first detailed routing at 7 threads went from 58,513 violations after its first pass to 12,785 after
the second and ended with 0, after 3 hours 28 minutes (peak 31.9 GB). The stock stage then stopped on
its own check, ``Error: detail_route.tcl, 79 Design has unrouted nets.``, before writing its database.

The cause: the partitions stand on the die's south edge, and 2,744 top ports lie over their partition's
pins, the two shapes overlapping on M5, so the router draws no wire for those nets, and the stage's
check counts a net with two terminals and no wire as unrouted. The routing stage's post hook
(``flow/scripts/drt_post.tcl``) now gives each such net a stub on its layer inside the overlap and lists
any other net left without wires. Detailed routing was run again from the same global routing, at 8
threads: the same passes (58,513, 12,785, 10,351, 289, 13, 5, 5, 0 violations), 3 hours 20 minutes
(peak 31.3 GB), and::

   Stub wires on nets whose terminals overlap on one layer: 2744
   Nets with two or more terminals and no wire after the stubs: 0

Finishing and the GDS merge with the partition (``make final-top
TOP_VIEWS=build/huchen_channel/cts_views``) then took 11 minutes. The GDS was merged again with the
partition of run C3e (its threshold-voltage ECO) before the sign-off run.

.. image:: huchen_ge_route.png

Sign-off run S8
---------------

``signoff run signoff/huchen_ge.toml --record``, -j 8, on T3's GDS merged with the partition of run
C3e, with the partition's routed views (``build/huchen_channel/final``). A first attempt at -j 12 was
ended by the kernel's out-of-memory killer (its main process held 11.8 GB, beside other runs); S8 ran
alone with the CI run. Results as the groups reported them (``build/signoff_T3``)::

   OPEN  size         1 of 2: 83945 cells (at most 54000), buffers and ties aside
   OPEN  crossings    2 of 4: rst_core_n reaches g_station[0].u_station.u_return_gate.u_icg.ENA, which is no flip-flop (and 39 more);
                              rst_ch0_n reaches u_channel0.rst_ch_n, which is no flip-flop (and 7 more)
   OPEN  parasitics   0 of 3: 8 of 105605 loaded nets have no or partial parasitics: clk_ch0 ... clk_ch7
   OPEN  electrical   6 of 13: slew 235 pins over at SS, worst u_cfg_regs/w_data[12]/D 0.5943 ns (at most 0.32);
                              2742 ports meet logic with no buffer or pad between: ch0_bank_ready[0] ...
   OPEN  slack        34 of 42: setup/func/SS -0.095627 ns, u_ingress/beat_index[82]/QN to g_lane[2].u_addr_lane/channel[0]/D, 80 endpoints
                               output_setup/func/SS -0.023302 ns, u_channel2/scan_out[1] to scan_out[9]
                               hold/func/SS -0.10752 ns, scan_in[7] to u_channel1/scan_in[1], 9 endpoints
                               hold/shift/SS -0.032795 ns, scan_in[3] to u_cfg_regs/aw_word[8]/SI, 26 endpoints
                               hold/shift/FF -0.00825 ns, idx_valid to u_ingress/window_count[3]/D, 39 endpoints
   OPEN  ir           0 of 2: drop/VDD 9.2549 % (at most 2), 64.8 mV at u_reorder/g_bank[4].u_sram/u_macro
   PASS  lock, design, structure, placement, grid, equiv, bench, coverage, mutants
   FAIL  gatesim, rtl, macros, corners, power: only 'nothing fails under the pending row: remove the row'
         (rows written before the top had a routed database; they are removed)

Groups that had not reported when this pass stopped (routing, DRC, LVS, clocks and the constraint
groups among them) keep their pending rows with that reason. The run's record line was not reached
either, so runs/signoff.csv has no figures of the top.

The project's layout checks of the top (``checks/layout/run_all.sh huchen_ge build``) ran beside the
first attempt, with the partition of C3e's first ECO pass: all 20 chains shift with 0 mismatches and
17 of them exceed 3,500 flops; flat timing fails in both modes (func setup -95.6 ps, func hold -126.7
ps at SS; shift hold -224.2 ps, which also counts crossings between the top's and the partitions'
trees); ``clk_core`` reaches its registers 424.2 to 655.6 ps after the pin (skew 231.4 ps); the shares
pass.

Not done
--------

- Hold at the partitions' scan inputs, the ingress-to-lane setup, IR drop at the strip's banks, slew on
  the configuration registers and the scan-enable tree, and the stations' clock-gate enables that take
  the raw core reset.
- The partition views that the top's tree and repair used came from C3's clock-tree stage; the next top
  run should use the routed views of one corner a session.
