# Hold repair in shift mode

set ::clock_tree_built 1
source flow/scripts/load.tcl
open_stage 4_cts.odb

# Time the built tree in shift mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

# Repair hold with the delay cells. The functional repair leaves the crossings into the synchronizers
# alone, but in shift mode scan_clk clocks both sides through trees of different latency.
unset_dont_use [get_lib_cells */HB*]
# The scan inputs take more margin than the hops (SHIFT_HOLD_INPUT_MARGIN): their paths start at the mean
# scan_clk arrival, and routing moved the chain head's clock by more than the hops' margin (run S26 on C9:
# scan_in[1] 9.7 ps short at FF after 10 ps). A margin of 25 ps on every hop found 8,876 endpoints to
# mend (run C10b, stopped). This session alone holds the inputs' data earlier.
if {[info exists ::env(SHIFT_HOLD_INPUT_MARGIN)]} {
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$::env(SHIFT_HOLD_INPUT_MARGIN)}] [get_ports scan_in*]
}
# A scan input that reaches only a hardened block's pins has no cell of this level on its net, and the
# placement stage marks such a net dont_touch (global_place.tcl), so the repair puts no hold buffer on it:
# run T12 left u_channel2/scan_in[0] and u_channel4/scan_in[0] -65.2 and -63.8 ps short at FF, wired
# straight from the top's scan_in[8] and scan_in[12] on the north edge. Each such input whose block pins
# miss the hold margin gets a buffer of its own beside its port, whose output net the repair can then
# delay. The inputs on the south edge, under the partitions' strip, meet it and stay as they are.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} { continue }
  set blocks_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { set blocks_only 0 }
  }
  if {!$blocks_only} { continue }
  set worst ""
  foreach iterm [$net getITerms] {
    set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  if {$worst eq "" || $worst >= $::env(SHIFT_HOLD_MARGIN)} { continue }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  # The resizer's insert_buffer refuses both a port's driver and a block's load pin (RSZ-3003,
  # RSZ-3017), so the buffer is made in the database.
  $net setDoNotTouch 0
  set name "[regsub -all {[][]} [$bterm getName] _]hold_port"
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts [format "Shift hold: %s beside %s at (%.1f, %.1f) um, hold slack %.1f ps before it" $name [$bterm getName] $x $y $worst]
}
puts "Shift hold: $port_buffers scan inputs that reach only hardened blocks and missed the margin got a buffer beside their port"
if {$port_buffers} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
# Output ports whose hold this session leaves to the routed checks (SHIFT_HOLD_SKIP_PORTS, a port
# pattern): a shift-mode output is timed from the mean scan_clk arrival, which the tree stage's estimate
# puts far later than routing does (run C16, partition at FF: 238.9 ps here, 165.8 ps routed). This
# session then put 53 hold buffers on the paths to the partition's ch_req_* outputs, one of them 20.2 ps
# at SS in front of ch_req_data[16], which read +0.19 ps of setup at SS and +40.2 ps of shift-mode hold
# at FF after routing. Without them (run C17x) global routing's repair ended at -6.1 ps on the channel
# outputs against -12.2 ps. The routed hold of those outputs is read by the threshold chain's shift-mode
# hold session at FF and by sign-off.
if {[info exists ::env(SHIFT_HOLD_SKIP_PORTS)] && $::env(SHIFT_HOLD_SKIP_PORTS) ne ""} {
  set skipped [get_ports $::env(SHIFT_HOLD_SKIP_PORTS) -filter "direction == output"]
  puts "Shift hold: hold of [llength $skipped] output ports left to the routed checks"
  set_false_path -hold -to $skipped
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report what is left
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
