P2: eight-part partition and its timing at placement
====================================================

Run P2 placed the reworked partition (eight bucket-store parts, staging ring, overlapped prefix, ROW_SLOTS 1)
and then the RTL fixes of its long paths, with the flow of commit f50a3e9, 8 threads, SS, estimated wire
parasitics and ideal clocks. P2a is the reworked RTL as merged (commit 3b20f11), P2d the last fix (commit
b88da5c).

ROW_SLOTS
---------

ROW_SLOTS is set to 1, the value nearest the 26,000-cell estimate. The reference model gives the same rate
at 1 and 2 once the bucket store has eight parts (4.65 and 4.64 elements a cycle), and the RTL bench gave
4.59 and 4.55 over four seeds.

=========  =================  =================
ROW_SLOTS  generic cells      ASAP7 cells
=========  =================  =================
1          27,861             29,639
2          38,810             39,668
=========  =================  =================

These counts are from Yosys with the typical library, before the flow's own synthesis. The flow's
synthesis at SS gave 35,679 cells for P2a and 39,600 for P2d.

Paths
-----

P2a, grouped endpoints::

   worst slack max -552.25
   tns max -112392.50
   -552.2  u_channel_ports/bank_ready[1]$_SDFF_PN0_/QN -> u_bucket_choice/next_address[2]$_DFFE_PP_/D
   -363.4  u_request_queue/_3710_/QN -> u_request_queue/read_pointer[2]$_SDFFE_PN0P_/D
   -306.6  u_request_queue/_3710_/QN -> u_scatter/total[0]$_SDFFE_PP0P_/D
    -30.2  u_scatter/total[1]$_SDFFE_PP0P_/QN -> u_scatter/starts[114]$_DFFE_PP_/D

The registered bank flags fed the choice over eight parts of 32 buckets, its priority select and the
next bucket-store address in one ``clk_ch`` cycle. On ``clk_core`` the request queue's head decided the
pop, the fill's row lookup and close rules and the scatter's registers in one cycle.

=======================================================================  ===========  ============  ==========
Change                                                                   clk_ch WNS   clk_core WNS  TNS
=======================================================================  ===========  ============  ==========
P2a, as merged                                                           -552 ps      -363 ps       -112.4 ns
registered fill head with its row lookup a cycle ahead, two-stage         -92 ps       +59.5 ps      -11.3 ns
choice, log-depth prefix (0c94de4)
registered ``close_row`` acceptance, decode beside the part choice,       +14.2 ps     +51.3 ps      0
head loaded straight from the input (16c56ba)
taken bucket applied from registers a cycle later, smaller bank count     +9.6 ps      +98.9 ps      0
(b88da5c), P2d
=======================================================================  ===========  ============  ==========

The fixes cost about 9% of cell area (5,997 against 5,548 um2 at synthesis) and one ``clk_core`` cycle in
the fill. The bench's workload figure stayed within the spread of its seeds (4.77 against 4.92 at seed 1,
4.69 to 4.81 over seeds 1 to 3).

Not checked
-----------

Hold was not repaired (-8.7 ps at SS before any clock tree). ROW_SLOTS above 1 was not simulated after
these changes, since the bench builds the default. No clock tree, routing or extraction.
