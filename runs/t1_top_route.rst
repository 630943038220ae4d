T1: the top through the clock tree and into global routing
============================================================

Run T1 took the top of commit 89de9a2 (the pipelined return arbiters, lane marks and window release)
through placement, the clock tree and global routing, with the flow of commits 5c0cf24 to 2de3b96 and the
partition views written from the clock-tree stage of run C2 (``ABSTRACT_DATABASE=4_cts.odb``), 7 threads.
It did not finish global routing in this session.

Placement
---------

Global placement now weights critical nets (``GPL_TIMING_DRIVEN``). Setup at detailed placement, SS,
ideal clocks::

   worst slack max -107.86
   tns max -186.34
   -107.9  u_request_xbar/g_lane[6].u_queue/granted[7] (station 7 ready -> arbiter -> lane grant)
    -78.5  u_request_xbar/g_lane[5].u_queue/granted[7]

Only these two endpoints fail. The reorder head loop has +419.3 ps.

=================================  ==========  ===========  ===========
Figure                             P3          RTL only     T1
=================================  ==========  ===========  ===========
setup WNS at placement             -292 ps     -165 ps      -108 ps
setup TNS at placement             -86.9 ns    -1.18 ns     -0.19 ns
=================================  ==========  ===========  ===========

The target of -55 ps at placement is missed by 53 ps after three attempts (the pipelining of run P3, the
registered grants and marks, and timing-driven placement).

Clock tree
----------

The top's tree follows the partition's structure, with the eight partitions' ``clk_core`` pins on a trunk
of their own and the top's own sinks delayed to the partitions' pin arrival (about 275 ps) plus the
partition's mean register latency (249 ps at the clock-tree stage)::

   clk_core_local: 0 delay buffers, mean arrival 519.8 ps against 526.5
   clk_cfg_root: 5 delay buffers, mean arrival 542.1 ps against 526.5
   worst slack max -32.37     (after setup repair)
   worst slack min -432.24    (hold not repaired)

Banded by height, as in the partition, each band buffer drove clock gates across the whole 716 um strip
and the top's sinks spread from 319 to 824 ps. Banded along the strip, most sinks sit between 480 and
570 ps, but four clock gates that placement cloned (``clone_1_*``) and two gates whose flops span about
350 um (``u_ingress/u_beat_gate``, ``u_cfg_regs/u_data_gate``) reach 660 to 800 ps. Hold was therefore
left unrepaired in this run (a hold margin of -1000 ps), because buffering 400 ps of spread would not
have ended in time.

Global routing
--------------

Global routing started with overflow and was still in its extra iterations when the session ended::

   congestion-5.rpt     total overflow 164,140
   congestion-10.rpt    total overflow  56,240
   congestion-15.rpt    total overflow  51,732

Each report lists at most 20,000 gcells, so these totals are lower bounds. The fall had nearly stopped by
the fifteenth extra iteration, so the run would not have converged.

The overflowing gcells lie mostly between y = 120 and 160 um, along the north edges of the partitions,
where each partition's north pins meet the strip. Over a partition the top has only M7, because the
partition's view blocks M1 to M6.

Not done
--------

- Detailed routing, fill, GDS and the sign-off run of the top.
- Hold repair at the top, and the clock-gate clones and wide gated branches that cause the spread.
- Partition views from the routed partition were written (run C2) after this run had started, so the
  top was balanced to the clock-tree stage's latency (249 ps), 17 ps over the routed partition's 232 ps.
