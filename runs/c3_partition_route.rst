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

The shift-mode hold repair after the tree ran at the fast corner only and on estimated wires, so at the
slow corner, where the two trees' latencies differ the most in absolute terms, the crossings from the
hand-off into the bucket choice miss by up to 81 ps once routed.

=============================  ==============  ==============
Figure                         S1 (C2)         S2 (C3)
=============================  ==============  ==============
channel outputs, SS            -9.4 ps, 11     -3.5 ps, 9
internal setup, SS             -3.0 ps, 2      -18.7 ps, 44
shift-mode hold                -47.4 ps (FF)   -81.0 ps (SS)
electrical                     fail            pass
groups passing                 28              25 (+ electrical)
=============================  ==============  ==============
