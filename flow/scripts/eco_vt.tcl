# Post-route ECO by threshold-voltage swaps on the routed partition
#
# An ASAP7 cell and its twins of the other threshold voltages (suffixes _R, _L and _SL) have the same
# outline and the same pin shapes, so a swap between them leaves every wire as routed: the stage changes
# masters only, and the finishing stage extracts and streams the result again. One corner is loaded,
# as sign-off times one corner a session (CORNER and SIGNOFF_ROLE, with SDC_FILE). ECO_VT_MODE picks
# what is done:
#   extract  the routed wires' parasitics, for the other sessions (threshold swaps leave them valid);
#   hold   hold in the mode of SDC_FILE at the loaded corner, by swaps to slower twins along each
#          missing path, with ECO_VT_HOLD_MARGIN (ps);
#   func   setup at the slow corner in func mode, by swaps to faster twins along each missing path, with
#          ECO_VT_SETUP_MARGIN (ps);
#   chain  hold into the registers behind a clock root's delay chain (the instances ECO_VT_CHAIN names,
#          which the tree step made), by stepping the chain's buffers to faster twins one at a time, so
#          that those registers are clocked earlier, until the hold into them has ECO_VT_HOLD_MARGIN (ps)
#          or the chain has ECO_VT_CHAIN_STEPS threshold steps in all;
#   slew   slew over the limit at the loaded corner, by stepping the driver of each such pin to its
#          faster twins;
#   recover  SLVT cells back to their LVT twins, those with the most setup slack first, until SLVT
#          cells are ECO_VT_SLVT_SHARE (%) of the logic cells, keeping ECO_VT_RECOVER_MARGIN (ps) of
#          setup at every pin of each swapped cell;
#   report the corner's slack only, and nothing is written.
# Every change is checked to be a swap between twins; anything else stops the stage before it writes.
#
# Hold buffers (HB*) on a missing hold path step to slower twins like any other cell. In func mode
# they step to faster twins only where ECO_VT_ROOM_IN names hold-room files
# that fast-corner sessions wrote (ECO_VT_ROOM_OUT): a hold buffer on a missing setup path may then step
# to a faster twin if, in every file, the hold slack at its output is at least ECO_VT_ROOM_PS, less
# ECO_VT_ROOM_STEP_PS for each hold buffer already swapped on the same path. Run S18 read input paths
# with three hold buffers each (idx_data[152], 361 ps at SS) missing setup by 16 ps with 141 ps of hold
# slack at FF; a faster twin of an HB4xp67 takes about 10 ps at FF and 40 ps at SS off the path.

# Read the extracted wires before the constraints, as sign-off does: the port budgets take their
# reference register from the tree's arrivals when the constraints are read.
set ::clock_tree_built 1
source $::env(PLATFORM_TCL)
source flow/scripts/icg_liberty.tcl
source flow/scripts/eco_slew_report.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty [icg_timed_liberty $lib $::env(OBJECTS_DIR)/liberty]
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extraction rewrites the wires' encoding in the session (run C3e's first pass wrote a database whose
# wires then broke the routing and GDS checks), so it runs in a session of its own that writes only
# the parasitics, and every other session reads them.
set spef $::env(OBJECTS_DIR)/eco_vt.spef
if {$::env(ECO_VT_MODE) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "ECO parasitics written to $spef"
  exit
}
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Masters of every instance, to check the changes afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A master's base without its threshold suffix, and its twin of another threshold
proc vt_base {name} {
  if {[regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $name -> base vt]} { return [list $base $vt] }
  return {}
}
proc vt_twin {name vt} {
  lassign [vt_base $name] base
  if {$base eq ""} { return "" }
  set found [get_lib_cells -quiet */${base}_$vt]
  return [expr {[llength $found] ? [lindex $found 0] : ""}]
}

report_state "before the ECO"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap} -digits 1

# Swap cells along the data path of each endpoint that misses its margin, from the end back to the
# start, one threshold step at a time, until the endpoint has its margin. side is max (setup: faster
# twins) or min (hold: slower twins). Clock cells, hold buffers and ports are left alone, and a swap
# that makes the other side of this corner miss is undone.
# Hold room of the hold buffers, from the files of ECO_VT_ROOM_IN: instance -> least slack over the files (ps)
set ::hold_room [dict create]
set ::room_files {}
if {[info exists ::env(ECO_VT_ROOM_IN)] && $::env(ECO_VT_ROOM_IN) ne ""} {
  foreach file $::env(ECO_VT_ROOM_IN) {
    if {![file exists $file]} { error "ECO: hold-room file $file is missing" }
    set seen [dict create]
    set source [open $file]
    foreach line [split [read $source] "\n"] {
      if {$line eq ""} { continue }
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { error "ECO: unreadable line in $file: $line" }
      lassign $line name room
      dict set seen $name 1
      if {![dict exists $::hold_room $name] || $room < [dict get $::hold_room $name]} { dict set ::hold_room $name $room }
    }
    close $source
    lappend ::room_files $seen
  }
  puts "ECO hold room: [dict size $::hold_room] hold buffers from [llength $::room_files] files"
}

# May this hold buffer step to a faster twin, with used hold buffers swapped on its path already?
proc hb_may_swap {name used} {
  if {![llength $::room_files]} { return 0 }
  foreach seen $::room_files {
    if {![dict exists $seen $name]} { return 0 }
  }
  set room [dict get $::hold_room $name]
  return [expr {$room - $used * $::env(ECO_VT_ROOM_STEP_PS) >= $::env(ECO_VT_ROOM_PS)}]
}

# The data pins of a path, from its end back to its start (clock pins left out)
proc data_pins {path} {
  set pins {}
  foreach pin [lreverse [[$path path] pins]] {
    if {![sta::is_clock $pin]} { lappend pins [get_full_name $pin] }
  }
  return $pins
}

# Each endpoint is worked on until it has its margin, or until its worst path is one that was walked
# already (at most 20 paths an endpoint): once the worst path is mended, the next worst path into the
# same endpoint is walked too.
# (Run T7d's three func passes each walked one path into u_request_xbar/g_lane[2].u_queue/u_second_gate
# and left -1.8 ps, with the next path untouched.)
# The worst path into an endpoint is the first of find_timing_paths -sort_by_slack: without the sort the
# first is that of the first path group, and where a set_max_delay group also ends at the endpoint
# (u_bucket_choice/second_start[31], with a 697 ps path from clk_core) the walk read that path's slack
# and left the endpoint as it was (run C13, which was built before the sort was added).
# Margins, path slacks (get_property) and find_timing_paths -slack_max are all in the interface's
# time unit (ps here); only sta::worst_slack_cmd, used for the floors, is in seconds. From commit
# a60db56 to commit 3913905 the margins were converted to seconds first, so that every margin acted
# as 0: the ECO worked only on missing endpoints and stopped each one at a slack just above 0. Runs
# C5, C6 and T5 to T7f were made so.
proc swap_along {side margin_ps} {
  set margin $margin_ps
  set order [expr {$side eq "max" ? {R L SL} : {SL L R}}]
  set other [expr {$side eq "max" ? "min" : "max"}]
  set other_floor [expr {min([sta::worst_slack_cmd $other], 0.0)}]
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000 -slack_max $margin -sort_by_slack] {
    lappend ends [get_full_name [$path pin]] [data_pins $path]
  }
  set swaps 0
  foreach {end pins} $ends {
    set target [get_pins -quiet $end]
    if {$target eq ""} { set target [get_ports $end] }
    set hb_used 0
    set walked [list $pins]
    while {1} {
      foreach name $pins {
        set slack [get_property [lindex [find_timing_paths -path_delay $side -to $target -sort_by_slack] 0] slack]
        if {$slack >= $margin} { break }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} { continue }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set is_hb [string match HB* $master]
        if {$is_hb && $side eq "max" && ![hb_may_swap [get_full_name $cell] $hb_used]} { continue }
        lassign [vt_base $master] base vt
        if {$base eq ""} { continue }
        set index [lsearch -exact $order $vt]
        if {$index < 0 || $index == 2} { continue }
        set twin [vt_twin $master [lindex $order [expr {$index + 1}]]]
        if {$twin eq ""} { continue }
        replace_cell $cell $twin
        set after [get_property [lindex [find_timing_paths -path_delay $side -to $target -sort_by_slack] 0] slack]
        if {$after <= $slack || [sta::worst_slack_cmd $other] < $other_floor} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr swaps
        if {$is_hb} {
          incr hb_used
          incr ::hb_swaps
        }
        puts "ECO swap [get_full_name $cell]: $master -> [get_name $twin] ($side at $end)"
      }
      set worst [lindex [find_timing_paths -path_delay $side -to $target -sort_by_slack] 0]
      if {[get_property $worst slack] >= $margin} { break }
      set pins [data_pins $worst]
      if {$pins in $walked || [llength $walked] >= 20} { break }
      lappend walked $pins
    }
  }
  puts "ECO $side swaps: $swaps"
}

# Step the buffers of a clock root's delay chain to faster twins, one at a time from the root, until
# the hold into the registers behind the chain has its margin or the chain has steps_max steps in all
# (a buffer at LVT counts one, at SLVT two, so that a second run on the database adds none). The
# chain's registers are traced from the chain's last output through buffers, inverters and clock gates.
# A step is kept only where it raises that hold and leaves this session's setup at its floor.
# Clocking them earlier takes hold from the paths that they launch, which the fast-corner sessions
# after this one read and mend; steps_max bounds it. Run S20 read the shift-mode inputs of u_cfg_regs
# at -28.3 ps at SS, clocked 144 ps after the mean scan_clk arrival behind the clk_cfg root's 15
# BUFx2 (R) delay buffers; in sign-off timing of run T7d (what-if run Q1), five steps to LVT took that to
# +3.6 ps at SS and the cfg_rdata outputs' hold at FF from 15.1 to 6.2 ps. A sixth step (run T7g's
# first try) moved the mean scan_clk arrival that the shift-mode port budgets count from, and took
# 2.6 ps more from the hold of scan_in[16] at FF, which has no cell that a swap could slow.
proc swap_chain {pattern margin_ps steps_max} {
  source constraints/shift_crossings.tcl
  set margin $margin_ps
  set chain [lsort [lmap cell [get_cells -quiet $pattern] {get_full_name $cell}]]
  if {![llength $chain]} { error "ECO: no instance matches ECO_VT_CHAIN $pattern" }
  set last [get_pins -of_objects [get_cells [lindex $chain end]] -filter "direction == output"]
  lassign [::shift_crossings::trace $last] registers leaves
  if {![llength $registers]} { error "ECO: no register behind the chain $pattern" }
  set registers [lsort -unique $registers]
  set floor [expr {min([sta::worst_slack_cmd max], 0.0)}]
  proc worst_into {registers} {
    return [get_property [lindex [find_timing_paths -path_delay min -to $registers -sort_by_slack] 0] slack]
  }
  proc worst_from {registers} {
    return [get_property [lindex [find_timing_paths -path_delay min -from $registers -sort_by_slack] 0] slack]
  }
  puts "ECO chain $pattern: [llength $chain] buffers, [llength $registers] registers behind it"
  puts "ECO chain: hold into them [format %.1f [worst_into $registers]] ps, from them [format %.1f [worst_from $registers]] ps"
  # Steps already taken count: each chain buffer at LVT counts one and at SLVT two
  set steps 0
  foreach name $chain {
    lassign [vt_base [get_property [get_cells $name] ref_name]] base vt
    if {$base eq ""} { error "ECO: chain buffer $name has no threshold twins" }
    incr steps [lsearch -exact {R L SL} $vt]
  }
  puts "ECO chain: $steps steps taken before this session"
  foreach vt {L SL} {
    foreach name $chain {
      set slack [worst_into $registers]
      if {$slack >= $margin || $steps >= $steps_max} { break }
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      lassign [vt_base $master] base old
      if {$base eq "" || [lsearch -exact {R L SL} $old] >= [lsearch -exact {R L SL} $vt]} { continue }
      set twin [vt_twin $master $vt]
      if {$twin eq ""} { continue }
      replace_cell $cell $twin
      set after [worst_into $registers]
      if {$after <= $slack || [sta::worst_slack_cmd max] < $floor} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts "ECO chain step $name undone: hold into the registers [format %.2f $slack] -> [format %.2f $after] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
        continue
      }
      incr steps
      puts "ECO chain step $name: $master -> [get_name $twin]"
    }
  }
  puts "ECO chain: $steps steps in all; hold into the registers [format %.1f [worst_into $registers]] ps, from them [format %.1f [worst_from $registers]] ps"
}

# Step the driver of each pin over its slew limit to a faster twin, one threshold at a time, while
# its pins stay over. A step is kept only where the worst slew of its pins falls and this session's
# setup and hold stay at their floors; the fast-corner sessions after this one read and mend hold.
# Run S20 read 37 pins over 0.32 ns at SS on run T7d; stepping their drivers to SLVT left 13, the
# worst from 0.415 to 0.393 ns (what-if run Q1): the rest lie on long wires.
proc swap_slew {} {
  set floors [list [expr {min([sta::worst_slack_cmd max], 0.0)}] [expr {min([sta::worst_slack_cmd min], 0.0)}]]
  set over [slew_pins]
  puts "ECO slew: [dict size $over] pins over their limit"
  set swaps 0
  foreach round {1 2} {
    set drivers [dict create]
    dict for {name slew} $over {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { continue }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach one $driver { dict lappend drivers [get_full_name [get_cells -of_objects $one]] $name }
    }
    dict for {name pins} $drivers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {[sta::is_clock [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]} { continue }
      lassign [vt_base $master] base vt
      if {$base eq "" || $vt eq "SL"} { continue }
      set twin [vt_twin $master [expr {$vt eq "R" ? "L" : "SL"}]]
      if {$twin eq ""} { continue }
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {dict get $over $pin}]]
      replace_cell $cell $twin
      set now [slew_pins]
      set after [tcl::mathfunc::max 0 {*}[lmap pin $pins {expr {[dict exists $now $pin] ? [dict get $now $pin] : 0}}]]
      if {$after >= $worst || [sta::worst_slack_cmd max] < [lindex $floors 0] || [sta::worst_slack_cmd min] < [lindex $floors 1]} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      set over $now
      incr swaps
      puts "ECO slew swap $name: $master -> [get_name $twin] ([llength $pins] pins, worst [format %.1f $worst] ps)"
    }
  }
  puts "ECO slew: $swaps swaps, [dict size [slew_pins]] pins over their limit"
}

# Logic cells, as the share check counts them: no taps, fillers, decaps or macros
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} { continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
    lappend cells $inst
  }
  return $cells
}

# Step SLVT cells back to LVT, the most setup slack first. The repairs after placement leave cells at
# SLVT that later sizing and routing no longer need there; the specification caps SLVT cells at 28% of
# the cells for leakage. Clock cells stay as the tree was balanced, and a swap is undone where any pin
# of the cell falls under the margin or this session's worst setup or hold falls.
proc swap_recover {share_pct margin_ps} {
  set floors [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
  set cells [logic_cells]
  set total [llength $cells]
  set candidates {}
  set slvt 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master]} { continue }
    incr slvt
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} { continue }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs] || [sta::is_clock [lindex $outputs 0]]} { continue }
    set slack [get_property [lindex $outputs 0] slack_max]
    if {![string is double -strict $slack] || $slack < 2 * $margin_ps} { continue }
    lappend candidates [list [$inst getName] $slack]
  }
  set goal [expr {int(floor($total * $share_pct / 100.0))}]
  puts "ECO recover: $slvt SLVT of $total logic cells ([format %.2f [expr {100.0 * $slvt / $total}]]%), goal $goal, [llength $candidates] candidates"
  set swaps 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    if {$slvt <= $goal} { break }
    set cell [get_cells [lindex $entry 0]]
    set master [get_property $cell ref_name]
    set twin [vt_twin $master L]
    if {$twin eq ""} { continue }
    replace_cell $cell $twin
    set worst [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell] {
      set value [get_property $pin slack_max]
      expr {[string is double -strict $value] ? $value : 1e9}
    }]]
    if {$worst < $margin_ps || [sta::worst_slack_cmd max] < [lindex $floors 0] || [sta::worst_slack_cmd min] < [lindex $floors 1]} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr slvt -1
    incr swaps
  }
  puts "ECO recover: $swaps swaps to LVT, $slvt SLVT cells left ([format %.2f [expr {100.0 * $slvt / $total}]]%)"
}

set ::hb_swaps 0
switch -- $::env(ECO_VT_MODE) {
  report {
  }
  slew {
    swap_slew
  }
  recover {
    swap_recover $::env(ECO_VT_SLVT_SHARE) $::env(ECO_VT_RECOVER_MARGIN)
  }
  chain {
    swap_chain $::env(ECO_VT_CHAIN) $::env(ECO_VT_HOLD_MARGIN) $::env(ECO_VT_CHAIN_STEPS)
  }
  func {
    swap_along max $::env(ECO_VT_SETUP_MARGIN)
  }
  hold {
    swap_along min $::env(ECO_VT_HOLD_MARGIN)
  }
  default {
    error "ECO_VT_MODE must be extract, hold, func, chain, slew, recover or report"
  }
}

report_state "after the ECO"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Every change must be a swap between threshold twins of the same cell
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "ECO: new instance $name" }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} { continue }
  if {[lindex [vt_base $old] 0] ne [lindex [vt_base $new] 0]} { error "ECO: $name changed from $old to $new, not a threshold twin" }
  incr changed
}
if {[dict size $before] != [llength [$block getInsts]]} { error "ECO: instances were removed" }
puts "ECO threshold swaps in $::env(ECO_VT_MODE) mode: $changed, of which hold buffers: $::hb_swaps"

# Hold room of every hold buffer at this corner and mode: the least hold slack at its output (ps)
if {[info exists ::env(ECO_VT_ROOM_OUT)] && $::env(ECO_VT_ROOM_OUT) ne ""} {
  set target [open $::env(ECO_VT_ROOM_OUT) w]
  set count 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ HB*"] {
    set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
    if {![string is double -strict $slack]} { continue }
    puts $target "[list [get_full_name $cell] [format %.2f $slack]]"
    incr count
  }
  close $target
  if {$count == 0} { error "ECO: no hold buffer with a hold slack for $::env(ECO_VT_ROOM_OUT)" }
  puts "ECO hold room of $count hold buffers written to $::env(ECO_VT_ROOM_OUT)"
}

if {$::env(ECO_VT_MODE) ne "report"} {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
