C1: the partition's clock tree
==============================

Runs C1a to C1f built the clock tree of the partition placed in run P3 (commit b88da5c), with the flow
commits 275238a to 169b4c4, 4 or 8 threads, both corners loaded and estimated wire parasitics. Latencies
are the mean of the early and late arrival at each register's clock pin at SS, from the pin of the
partition. The register-file clock pins are left out of the register figures.

Stock tree
----------

The stock tree (C1a, ``clock_tree_synthesis`` with sink clustering and the SLVT buffers) spread the
sinks over about 200 ps::

   clk_ch    154.6 ... 348.8 ps   skew 194.2
   clk_core  157.0 ... 420.3 ps   skew 263.2
   worst slack max -225.95
   worst slack min -250.26

The partition has 106 clock gates (43 on ``clk_ch``, 63 on ``clk_core``), and about three quarters of
its flops sit behind them. The tree builder hangs each gate at the leaves of the register tree and then
builds a tree of three levels behind it, so a gated flop sees the whole register tree, the gate and three
more buffers. To balance, the builder added up to six delay buffers (126 ps) at the root of the free
registers, which put the channel port registers at 341 ps, against the 170 ps that the output budget
allows. Hold repair then ran out of buffers (``RSZ-0060`` after 8,643 hold buffers). With
``-no_insertion_delay`` (C1b) the gated branches still reached 343 and 374 ps. A single buffer in front
of the clock gates (C1c) was treated as one more leaf and made it worse (455 ps).

The clock mux also took about 90 ps: it sat 60 um from the pin and was an RVT cell driving a long net.

Structured tree
---------------

``flow/scripts/cts_pre.tcl`` now builds the top of each tree by script before the tree builder runs:

- The clock mux moves beside its pin and becomes the SLVT variant (92 ps to 22 ps at its output).
- A BUFx24 root beside the mux drives four branches: the clock gates, the register files, the port
  registers (within three gates of a ``ch_`` port) and the other registers.
- The clock gates hang on their own root in eight bands from south to north, each band buffer placed at
  the centroid of its gates, so a gate sees two buffers instead of the whole register tree.
- The tree builder gets exactly the branch nets and the gated nets (``-clk_nets``).

``flow/scripts/cts_post.tcl`` then balances after the tree: each clock gate whose branch leads the gated
mean by over 20 ps, the free registers and the register files (60 ps ahead) get BUFx2 delay buffers in
front of their branch buffer. Hold repair may use the HB delay cells.

========================================  ===============  ===============  ===============
Figure                                    Stock (C1a)      Structured (C1d)  Balanced (C1f)
========================================  ===============  ===============  ===============
``clk_ch`` port registers                 194 - 341 ps     167 - 171 ps     165 - 170 ps
``clk_ch`` other sinks                    155 - 349 ps     171 - 289 ps     254 - 288 ps
``clk_core`` sinks                        157 - 420 ps     188 - 299 ps     242 - 298 ps
setup WNS before repair                   -226 ps          -80 ps           -77 ps
hold WNS before repair                    -250 ps          -103 ps          -135 ps
========================================  ===============  ===============  ===============

The port registers stay 90 to 100 ps ahead of every other ``clk_ch`` sink. That is a scheduled offset
(``checks/layout/skew_schedule.txt``): the plan's aim of every sink within 50 ps of the port registers
would need the gated branches at about 220 ps, and the clock gate with its own three-level tree behind
it takes 140 ps after the band buffer on its own.

With the balanced tree and repair (C1e, commit 275238a), the clock-tree stage ended at -1.0 ps setup and
+2.4 ps hold on estimated wires, with 5,210 hold buffers, most of them one per scan hop. Global routing
had no overflow (M3 56%, the busiest layer), and setup after its repair was -7.0 ps on four
``ch_req_data`` outputs.

Failed or not checked
---------------------

- C1e was stopped in detailed routing (18,102 violations after the first pass) in favour of the rebuilt
  partition (run C2), and was not finished.
- The first global route of C1e ran on every layer up to Pad, because the project's floorplan stage set
  no routing layers. ``flow/scripts/grt_pre.tcl`` now sources the platform's layer settings.
- The stock stage's antenna repair ran for over 15 minutes without effect: the kit has no antenna rules,
  so it is off.
