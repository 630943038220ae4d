C2 and S1: the partition routed to GDS and signed off
=====================================================

Run C2 built the partition of commit f5df067 (the armed bucket of the drain) from synthesis to GDS with
the flow of commit 5c0cf24 up to the clock tree and of commit 169b4c4 from global routing on, both corners
in every stage, 8 threads (6 up to the tree). Its tree is the structured and balanced one of run C1
without the delay in front of leading clock gates, which came in 169b4c4, so a rebuild from a clean
checkout gives a slightly different tree. Run S1 is ``signoff run signoff/huchen_channel.toml --record`` on that layout, and
the project's own checks ran on it too. ``make final-channel views-channel`` rebuilds it.

Stages
------

==========================  =============  =============  ==========================================
Stage                       Setup WNS      Hold WNS       Notes
==========================  =============  =============  ==========================================
detailed placement          +54.2 ps       -7.1 ps        ideal clocks, estimated wires
clock tree, before repair   -120.7 ps      -118.9 ps      structured tree, balanced
clock tree, after repair    -19.4 ps       +2.5 ps        551 hold buffers at this stage
global route                -22.7 ps       met            0 overflow, M3 the busiest at 56%
detailed route              \-             \-             0 violations after 7 passes (90 minutes)
S1, extracted, SS           -9.4 ps        met (func)     11 channel outputs and 2 internal paths
==========================  =============  =============  ==========================================

Detailed routing started with 19,883 violations, mostly end-of-line keep-outs and short-checks on M2,
and needed seven passes. The stock antenna check after it took another 15 minutes for nothing, since the
kit has no antenna rules, and is now skipped.

Sign-off (S1)
-------------

``SIGNOFF FAIL huchen_channel``. With the pending rows that the first whole run proved stale taken out,
these groups pass: design, bench (17 of 17), coverage, mutants (26 of 30 and 17 of 20), gatesim, size,
equiv, rtl, structure, crossings (after the hand-off descriptors were named by their new names),
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions and record, and clocks after the offset entry below. What stays open::

   fail output_setup/func/SS: -0.00943 ns, u_channel_ports/port_valid/QN to ch_req_valid; 11 of 128 endpoints
   fail setup/func/SS: -0.003036 ns, u_channel_ports/bank_ready[5]/QN to u_bucket_choice/second_valid[7]/D
   fail hold/shift/FF: -0.047372 ns, u_element_fifo/read_gray[2]/QN to .../u_read_pointer/u_stage1/D; 116 endpoints
   fail slew/func/SS: 8490 pins over; worst .../SE 426.1 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer or pad between
   fail port_skew/func/SS/clk_ch: 0.067972 ns (at most 0.05), port registers at 0.1678, mean 0.2358

The port skew is the early branch of the port registers. With them and the run pairs that feed
``ch_req_data`` directly listed under ``[[timing.offset]]``, a rerun of the group passed
(``PASS clocks 13 of 13 items passed``). The
slew is ``scan_en``, which reaches every scan flop unbuffered: the flow's repair leaves a net under case
analysis alone. The shift-mode hold misses sit on the element FIFO's Gray pointers into their
synchronizers: in shift mode both sides run on ``scan_clk``, and the flow repaired hold in func mode
only.

Own checks
----------

==================================  =====================  ===============================================
Check                               Limit                  C2
==================================  =====================  ===============================================
scan shift, 2 chains                every bit, at most     0 mismatches; 4,029 and 4,345 flops (missed)
                                    3,500 flops
flat timing, func                   met                    SS setup -9.4 ps (TNS -28.8 ps), FF met
flat timing, shift                  met                    hold -42.9 ps SS, -47.4 ps FF
``clk_ch`` insertion, skew          350 ps, 80 ps          167.8 to 261.0 ps, 78.8 ps outside the schedule
``clk_core`` insertion, skew        250 ps (partition),    185.0 to 273.1 ps, 88.1 ps
                                    100 ps
utilization                         54%                    59.6% after the tree and hold repair (missed)
hold-buffer area                    under 8%               9.65%, 6,614 buffers (missed)
SLVT share                          at most 28% of cells   23.55%
four-state reset check              no unknown control     pass on both levels
                                    output
==================================  =====================  ===============================================

The ``clk_core`` partition tree reaches 273 ps against the plan's 250 ps. The clock gates with their
three levels of tree are the long branches, and the other sinks are delayed to them.

Skew schedule
-------------

``make schedule-channel`` gives each offset's worst slack at SS, as built and without the offset
(``checks/layout/schedule_slack.tcl``, seen to fail on a schedule entry that matches no register)::

   clock   pattern                    offset  direction  setup  setup w/o   hold  hold w/o
   clk_ch  u_element_buffer/g_slot*     70    out        521.4    591.4     17.7    -52.3
   clk_ch  u_element_buffer/g_slot*     70    in          -0.9    -70.9     35.2    105.2
   clk_ch  u_bucket_choice/*            55    out        838.5    893.5     32.0    -23.0
   clk_ch  u_bucket_choice/*            55    in         582.2    527.2     17.7     72.7
   clk_ch  u_element_fifo/*             45    out        649.4    694.4     37.0     -8.0
   clk_ch  u_element_fifo/*             45    in         865.0    820.0     37.0     82.0

The offsets are a consequence of the tree, which delays the port registers' sinks less than the gated
branches, and not a useful-skew choice. The paths into the element buffer would lose 70 ps of setup
without theirs.

Not checked
-----------

- The mutant check keeps ``chan_drain`` unmutated: Yosys with ``read_slang`` reads its part-select writes
  with a variable base (``run_pairs[11*run_count +: 11]``) as no write at all, so the unmutated bench
  fails on that copy. The flow's own synthesis reads the RTL with ``read_verilog``, and gatesim and equiv
  pass on its netlists. The statements can be rewritten with a constant index before RTL freeze.
- The slack rows of the skew schedule are at SS only.
