S3 and S4: shift-mode hold between clock trees
==============================================

Runs S3 and S4 are ``signoff run signoff/huchen_channel.toml --record`` on the partition of run C3
(commit 32fd11a, unchanged layout and GDS), with new shift-mode constraints. Nothing in the layout
changed; only what the shift mode times did.

What run S2 missed
------------------

Run S2 failed shift-mode hold at every corner (-81.0 ps at SS, 351 endpoints). Every one of the 351
ran from the hand-off's part registers, on a gated ``clk_core`` branch, into the data inputs of the
bucket choice's flops, on the ``clk_ch`` port-register branch. From ``hold.rpt`` of S2 at SS::

   launch  scan_clk -> u_core_clock/u_mux -> clk_core_gates_5 -> u_handoff/g_part[4].u_gate -> part_waiting[16]/CLK   0.2534
   capture scan_clk -> wire8708 -> wire8707 -> u_channel_clock/u_mux -> clk_ch_root -> 2 delay cells -> pending[144]/CLK  0.4333
   slack                                                                                                            -0.0810

In ``func`` these are crossings between asynchronous clocks, bounded by ``set_max_delay
-ignore_clock_latency`` and without a hold check. In ``shift`` both muxes select ``scan_clk`` and the two
trees, each balanced to its own pin, are timed against each other. But a shifting scan flop loads its
scan input and not its data input (``SE`` is held at 1), and no chain crosses trees, so these data
inputs are not captured while shifting.

The constraints
---------------

``constraints/shift_crossings.tcl`` (sourced by both levels' shift constraints) traces each tree from
its clock mux through buffers, inverters and clock gates to the register clock pins, and declares
``set_false_path -hold`` from the registers of the other trees into

- the ``D`` pin of each register whose ``SE`` pin reads a constant 1 under the mode's case analysis, and
- (from S4) the ``D`` pin of each synchronizer's first stage (``u_stage1`` of ``sync_cell``, a DFFHQN
  without scan), which samples the other tree asynchronously in function by design and is in no chain.

Scan inputs, scan enables, macro pins and setup stay timed. The condition is evaluated on the netlist at
every read of the constraints, and the read stops if a tree has no flop with ``SE`` at 1. With
``set_case_analysis 0 [get_ports scan_en]`` in a copy of the partition's shift constraints, OpenROAD
stopped with::

   Error: bad_shift_test.sdc, 63 shift_tree_crossings: no register behind u_core_clock/u_mux/Y has its scan enable at 1

The run prints, for each tree of the partition::

   shift_tree_crossings: u_core_clock/u_mux/Y: 4045 registers, 4029 shifting data inputs, 14 synchronizer first stages, 2 registers left timed, 2 other sinks
   shift_tree_crossings: u_channel_clock/u_mux/Y: 4361 registers, 4345 shifting data inputs, 14 synchronizer first stages, 2 registers left timed, 2 other sinks

The sign-off command's exceptions group passes and notes that false paths inside one clock need the
project's proof; the proof is the condition above, checked at every read.

Results
-------

==========================  ==============  ==============  ==============
Shift-mode hold             S2              S3              S4
==========================  ==============  ==============  ==============
SS                          -81.0 ps (351)  met             met
TT                          -72.2 ps (352)  -0.7 ps (1)     met
FF                          -63.8 ps        -20.0 ps (13)   -2.2 ps (1)
==========================  ==============  ==============  ==============

S3 excepted only the shifting scan flops. Its 13 misses at FF ran from the element FIFO's ``clk_core``
Gray pointers into the first stage of their ``clk_ch`` synchronizers::

   fail hold/shift/FF: -0.019976 ns (at least 0), u_element_fifo/read_gray[0]$_SDFFE_PP0P_/QN to u_element_fifo/g_sync[0].u_read_pointer/u_stage1/D; 13 of 17069 endpoints miss

S3 was ``SIGNOFF OPEN``: 26 groups passed, electrical among them, and slack was the one open group
(setup -18.7 ps on 44 register-file reads, 9 channel outputs by 3.5 ps, and the shift hold above). Its
run took 28 minutes at ``-j 6``.

Before S4, OpenROAD read the same extracted layout with the constraints of S4 (``report_worst_slack
-min``, one corner a session): shift-mode hold +11.3 ps at SS, +7.4 ps at TT and -2.2 ps at FF.

S4 is ``SIGNOFF OPEN`` as well: 26 groups pass and slack is open. What it leaves::

   fail output_setup/func/SS: -0.003504 ns (at least 0), u_channel_ports/port_data[18]$_DFFE_PP_/QN to ch_req_data[18]; 9 of 128 endpoints miss
   fail setup/func/SS: -0.018737 ns (at least 0), u_pending_fifo/u_memory/u_macro/rdata_out[45] to u_element_buffer/g_slot[25].element[57]$_DFF_P_/D; 44 of 17069 endpoints miss
   fail hold/shift/FF: -0.002169 ns (at least 0), scan_in[1] to u_drain/run_pairs[4]$_DFFE_PP_/SI; 1 of 17041 endpoints miss

The shift-mode miss is the scan input's own port path into the first flop of the ``clk_ch`` chain, which
the exception leaves timed. The worst register-file read passes two ``HB4xp67`` hold buffers (132 and
129 ps at SS) that func-mode hold repair put on it, since the register file is clocked 60 ps early
(``MEMORY_CLOCK_LEAD``) and its fast-corner view is scaled by 0.75. All three need a change to the layout.
S4 took 29 minutes at ``-j 6``; its figures are those in runs/signoff.csv for ``huchen_channel``.
