P1: first placement of both levels
==================================

Run P1 took the first full RTL (commit a46f7ac for the partition, 668daf9 for the top) through the flow of
commit e758f5f: synthesis, floorplan, power grid, scan swap, global placement with chain stitching and
detailed placement, at ROW_SLOTS 2, 8 threads. Timing is at SS with the func constraints, estimated wire
parasitics and ideal clocks. No timing repair ran after placement.

Sizes
-----

============================  ==================  ==========================
Figure                        Planned             P1
============================  ==================  ==========================
partition cells (synthesis)   26,000              44,164
partition flops               about 7,000         9,867 and 129 clock gates
partition cell area           about 4,900 um2     6,630 um2 (796 um2 of memories)
partition outline             68 x 133 um         84.672 x 169.020 um
partition utilization         54%                 53.6%
top cells of its own          18,000              58,508
die                           620 x 177 um        746.9 x 213.8 um
============================  ==================  ==========================

The partition is 1.7 times its estimate. The largest units are the element buffer (8,540 generic cells),
the fill (6,095), the bucket choice (5,059) and the scatter (4,053). The top is 3.2 times its estimate,
mainly through storage: 4,808 flops of return queues, 3,328 of lane queues, 2,154 of reorder state and
1,536 of channel table.

Timing
------

Partition, ``report_worst_slack`` and grouped endpoints::

   worst slack max -538.31
   tns max -414801.56
   -538.3  u_request_queue/_3710_/QN -> u_scatter/counts[323]$_DFFE_PP_/D
   -135.3  ch_req_ready -> u_bucket_choice/closing[12]$_SDFFE_PP0P_/D
    -86.6  u_bucket_choice/pending1[61]$_SDFFE_PP0P_/QN -> u_bucket_choice/next_start[3]$_DFFE_PP_/D

The worst path runs from the request queue's head through the fill's row lookup and close decision into
the scatter's count registers in one cycle (about 40 cells, 1587 ps). The second takes ``ch_req_ready``,
which arrives 650 ps after the edge, through the bucket choice. The third is the choice's priority
select. Hold at SS is -6.7 ps before any repair.

Top::

   worst slack max -1972.80
   -1972.8  u_settings/age_limit_core[1]$_SDFF_PN1_/QN -> u_channel0/ctrl_age_limit[1]
   -1750.3  scan_in[18] -> u_channel7/scan_in[0]
   -1412.2  ch0_req_ready -> u_channel0/ch_req_ready
   -1294.9  u_return_xbar/g_queue[7].u_queue/valid[7]$_SDFF_PN0_/QN -> u_reorder/valid[485]$_SDFFE_PP0P_/D
    -344.4  rst_cfg_n -> cfg_rdata[20]

Four of the five groups end in a partition and follow from its timing view. The return crossbar's
arbitration and the reorder buffer's valid-bit write share one cycle. The configuration reset had only
the 110 ps that a 1000 ps bound leaves after the 890 ps output delay.

Fixes that followed
-------------------

- The bound from ``rst_cfg_n`` to the AXI4-Lite outputs became one ``clk_cfg`` period (commit 1ad51e9).
- The return crossbar to reorder path, the fill to scatter path and the ``ch_req_ready`` input path are
  being pipelined in the RTL.

Not checked
-----------

No clock tree, routing or extraction. Scan chains were stitched but not simulated. The chain lengths
(6,055 and 3,792 flops in the partition, three chains of 4,746 at the top) exceed the 3,500 limit and are
listed as an open item.
