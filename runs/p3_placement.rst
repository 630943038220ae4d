P3: both levels placed with the reworked RTL
============================================

Run P3 placed the partition of commit b88da5c and the top of commit dcf5b0c (the merged top pipelining
and the APPLY fix), with the flow of commit ed5a11e: partition views written from the placed partition
without clock-tree arcs, 8 threads, SS, estimated wire parasitics and ideal clocks.

Sizes
-----

==============================  ==================  ==========================
Figure                          Planned             P3
==============================  ==================  ==========================
partition cells (synthesis)     26,000              39,600 (ROW_SLOTS 1)
partition flops                 about 7,000         about 8,250
partition outline               68 x 133 um         80.784 x 159.840 um
partition utilization           54%                 53.5%
top cells of its own            18,000              about 87,450
die                             620 x 177 um        715.824 x 204.660 um
strip                           \-                  44.82 um, 14,072 of 32,083 um2 used
SLVT share, partition / top     at most 28%         26.8% / 25.6%
==============================  ==================  ==========================

Timing at placement
-------------------

The partition meets setup at placement: +9.6 ps on ``clk_ch`` and +98.9 ps on ``clk_core``, TNS 0
(run P2d). The top::

   worst slack max -291.81
   worst slack min -12.22
   tns max -86919.68
   -291.8  u_return_xbar/g_queue[5].u_queue/asking[3]$_SDFF_PN0_/QN -> u_return_xbar/g_queue[6].u_queue/granted[3]$_SDFF_PN0_/D
   -269.7  u_ingress/lane_row[0]$_DFF_P_/QN -> u_reorder/valid[162]$_SDFFE_PP0P_/D
   -187.9  u_reorder/out_count[0]$_SDFF_PN0_/QN -> u_ingress/ready$_SDFF_PN0_/D
   -142.1  u_reorder/out_count[0]$_SDFF_PN0_/QN -> u_ingress/window_count[6]$_SDFF_PN0_/D

Every failing path is the top's own. The return queues sit beside their stations and the bank arbiters
beside the reorder banks, so the request and grant between them cross up to half the strip in one cycle.
The others are the ingress marking a lane's row valid in the reorder buffer and the window count after a
head read. The paths into the partitions pass now that the partition views carry no clock-tree arcs (with
them, P1 read -1.1 to -1.97 ns at every partition pin).

Loops and channel outputs (``make loops-channel loops-top``):

========================================================  ==========
Path                                                      Slack
========================================================  ==========
drain loop, bucket read to next read enable               +231.1 ps
drain loop, bucket read to drain registers                +221.1 ps
scatter fill-pointer loop                                 +846.1 ps
reorder head loop                                         +535.0 ps
channel outputs from ``clk_ch`` registers, ideal clock    +117.5 ps
========================================================  ==========

The channel outputs are timed against an ideal clock here. With the planned 170 ps of latency to the port
registers the slack would be about -53 ps, so the low-Vt branch of the plan, or a shorter one, is needed
when the tree is built.

Before and after
----------------

=============================  ============  ============
Figure                         P1            P3
=============================  ============  ============
partition setup WNS            -538 ps       +9.6 ps
partition TNS                  -414.8 ns     0
top setup WNS                  -1973 ps      -292 ps
top TNS                        -5111.9 ns    -86.9 ns
workload, elements a cycle     3.14          4.56
=============================  ============  ============

Not checked
-----------

No clock tree, hold repair, routing or extraction. The partition's chains hold 4,029 and 4,193 flops
against the 3,500 limit. The top's scan chains were not counted in this run.
