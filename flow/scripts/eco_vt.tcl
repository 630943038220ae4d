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
#   report the corner's slack only, and nothing is written.
# Every change is checked to be a swap between twins; anything else stops the stage before it writes.
#
# Hold buffers (HB*) are left alone, except in func mode where ECO_VT_ROOM_IN names hold-room files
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

proc swap_along {side margin_ps} {
  set margin [sta::time_ui_sta $margin_ps]
  set order [expr {$side eq "max" ? {R L SL} : {SL L R}}]
  set other [expr {$side eq "max" ? "min" : "max"}]
  set other_floor [expr {min([sta::worst_slack_cmd $other], 0.0)}]
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000 -slack_max $margin -sort_by_slack] {
    set pins {}
    foreach pin [lreverse [[$path path] pins]] {
      if {![sta::is_clock $pin]} { lappend pins [get_full_name $pin] }
    }
    lappend ends [get_full_name [$path pin]] $pins
  }
  set swaps 0
  foreach {end pins} $ends {
    set target [get_pins -quiet $end]
    if {$target eq ""} { set target [get_ports $end] }
    set hb_used 0
    foreach name $pins {
      set slack [get_property [lindex [find_timing_paths -path_delay $side -to $target] 0] slack]
      if {$slack >= $margin} { break }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} { continue }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set is_hb [string match HB* $master]
      if {$is_hb && ($side ne "max" || ![hb_may_swap [get_full_name $cell] $hb_used])} { continue }
      lassign [vt_base $master] base vt
      if {$base eq ""} { continue }
      set index [lsearch -exact $order $vt]
      if {$index < 0 || $index == 2} { continue }
      set twin [vt_twin $master [lindex $order [expr {$index + 1}]]]
      if {$twin eq ""} { continue }
      replace_cell $cell $twin
      set after [get_property [lindex [find_timing_paths -path_delay $side -to $target] 0] slack]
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
  }
  puts "ECO $side swaps: $swaps"
}

set ::hb_swaps 0
switch -- $::env(ECO_VT_MODE) {
  report {
  }
  func {
    swap_along max $::env(ECO_VT_SETUP_MARGIN)
  }
  hold {
    swap_along min $::env(ECO_VT_HOLD_MARGIN)
  }
  default {
    error "ECO_VT_MODE must be extract, hold, func or report"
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
