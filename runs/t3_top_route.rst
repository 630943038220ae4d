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

Detailed routing at 7 threads went from 58,513 violations after its first pass to 12,785 after the
second and ended with 0, after 3 hours 28 minutes (peak 31.9 GB). The stock stage then stopped on its
own check, ``Error: detail_route.tcl, 79 Design has unrouted nets.``, before writing its database, so
the top has no routed database, GDS or sign-off run from this pass, and which nets stayed unrouted was
not found. The function groups of ``signoff run signoff/huchen_ge.toml`` (lock, design, bench, coverage
and mutants) were run on their own and pass: 25 of 25 bench items, 28 of 30 and 19 of 20 mutants.

Not done
--------

- Detailed routing, GDS, the sign-off run and the project's layout checks of the top.
- Hold at the partitions' scan inputs, and the ingress-to-lane setup.
