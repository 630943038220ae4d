C3 and S2: the lower, wider partition routed and signed off
===========================================================

Run C3 built the partition of commit 32fd11a (pair slots of the drain written by constant index) from
synthesis to GDS with the flow of commits 0d80479 and 59fe291, both corners in every stage, 8 threads.
The top's global routing of run T1 had overflowed in its 44.8 um strip (runs/t1_top_route.rst), so the
strip is now 110 um high (``STRIP_HEIGHT``) and the partition, sized to keep the die at 3.5:1, is
99.36 x 136.62 um in place of 80.78 x 159.84 um. Run S2 is ``signoff run signoff/huchen_channel.toml
--record`` on its GDS. ``make final-channel views-channel`` rebuilds it.

Flow changes
------------

- Placement buffers every port (``buffer_ports``) and releases the case analysis on ``scan_en`` and
  ``test_mode`` first, so that the resizer gives ``scan_en`` a tree (139 buffers in 3 nets). Run S1 had
  failed electrical on both.
- The port buffers hid the channel port registers from the tree's early branch, which looked for
  registers within three gates of a ``ch_*`` port. The search now steps over buffers and inverters.
  Before that fix the tree stage ended at -117 ps on ``ch_req_valid``, with its register on the late
  branch at 289 ps.
- Repair after the tree may size and swap scan flops (``SDFH*``), which synthesis may not use.
- Hold is repaired in shift mode after the tree, at the fast corner.

Stages
------

==========================  =============  =============  ==========================================
Stage                       Setup WNS      Hold WNS       Notes
==========================  =============  =============  ==========================================
detailed placement          +31.6 ps       +6.7 ps        ideal clocks, 53.0% utilization
clock tree, before repair   -130.1 ps      -106.3 ps      361 port registers on the early branch
clock tree, after repair    +0.5 ps        +5.9 ps        func mode, both corners
shift-mode hold, FF         \-             -71.0 ps       +10.0 ps after 94 hold buffers
global route                -15.1 ps       met            0 overflow; 38 endpoints left, ch_req_data
detailed route              \-             \-             0 violations after 6 passes (68 minutes)
S2, extracted, SS           -18.7 ps       -81.0 ps       hold in shift mode, see below
==========================  =============  =============  ==========================================

Detailed routing went from 18,713 violations to 3,643, 3,163, 104, 1 and 0.

Sign-off (S2)
-------------

``SIGNOFF FAIL huchen_channel``, with 25 groups passing: lock, placement, grid, size, structure, design,
parasitics, corners, crossings, lvs, equiv, macros, constrained, exceptions, clocks, sdc, coverage,
bench, rtl, routing, power, drc, gatesim, ir and mutants. Electrical now passes, and failed only because
its pending row had nothing left under it. Slack stays open::

   fail output_setup/func/SS: -0.003504 ns, u_channel_ports/port_data[18]/QN to ch_req_data[18]; 9 of 128 endpoints
   fail setup/func/SS: -0.018737 ns, u_pending_fifo/u_memory/u_macro/rdata_out[45] to u_element_buffer/g_slot[25].element[57]/D; 44 endpoints
   fail hold/shift/SS: -0.080994 ns, u_handoff/g_part[4].part_waiting[16]/QN to u_bucket_choice/pending[144]/D; 351 endpoints
   fail hold/shift/TT: -0.072249 ns, same path; 352 endpoints
   fail hold/shift/FF: -0.06379 ns, same path; 365 endpoints

In shift mode ``scan_clk`` enters at the north edge and reaches the ``clk_ch`` mux at the south edge
through two wire buffers that the repair of long wires added after the tree (``u_channel_clock/wire8707``
and ``wire8708``, 91 ps at SS). The ``clk_ch`` tree then runs about 180 ps behind the ``clk_core`` tree,
and the hand-off's part registers (``clk_core``, 253 ps) miss hold into the bucket choice (``clk_ch``,
433 ps) by up to 81 ps. The shift-mode repair after the tree ran at the fast corner only and on estimated
wires, before those buffers existed, so it did not see this.

A post-route ECO (``make eco-hold-channel``, ``flow/scripts/eco_hold.tcl``) read the routed partition in
shift mode at both corners with extracted wires, found 373 endpoints (-49.1 ps), and inserted 367 hold
buffers (+15.0 ps). Its incremental global route ended with congestion, and its detailed routing reported
1,523,085 violations at 90% of the first pass, so it was stopped and the layout kept as routed. The session
probably held routing guides only for the 734 nets that it had rerouted, which was not checked. The ECO
stays out of the build.

Own checks
----------

==================================  =====================  ===============================================
Check                               Limit                  C3
==================================  =====================  ===============================================
scan shift, 2 chains                every bit, at most     0 mismatches; 4,029 and 4,345 flops (missed)
                                    3,500 flops
flat timing, func                   met at SS and FF       setup -18.7 ps at SS; FF passes
flat timing, shift                  met at SS and FF       hold -20.0 ps at FF; SS passes (+24.6 ps, where
                                                           sign-off reads -81.0 ps, cause not found)
clock tree                          skew 80 ps ``clk_ch``  ``clk_ch`` 186.6 to 276.5 ps, skew 141.0 ps
                                    outside the schedule   (missed); ``clk_core`` 178.5 to 263.2, 84.7 ps
utilization                         54 +-3%                60.1% (missed)
hold-buffer area                    under 8%               9.27%, 6,452 buffers (missed)
SLVT cells                          at most 28%            23.18%
four-state reset                    no X on controls       pass on both levels
==================================  =====================  ===============================================

The ``clk_ch`` skew grew from 78.8 ps (C2) because the port-register branch now also takes the registers
behind the port buffers and inverters, 42 more than before, and that branch runs about 90 ps ahead of the
rest.

=============================  ==============  ==============
Figure                         S1 (C2)         S2 (C3)
=============================  ==============  ==============
channel outputs, SS            -9.4 ps, 11     -3.5 ps, 9
internal setup, SS             -3.0 ps, 2      -18.7 ps, 44
shift-mode hold                -47.4 ps (FF)   -81.0 ps (SS)
electrical                     fail            pass
groups passing                 28              25 (+ electrical)
=============================  ==============  ==============
