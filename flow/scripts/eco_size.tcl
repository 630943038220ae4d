# Post-route sizing ECO: larger drive strengths, and buffers taken out, along the setup paths that the
# threshold ECO leaves
#
# Run S28 on run C13 read two misses at SS after the threshold ECO:
#   - u_bucket_choice/second_start[31] and [30], -3.77 ps: the pending register's QN drives an INVx1
#     whose 8.6 fF output slews at 100 ps, and the OA211 behind it takes 98 ps;
#   - ch_req_data[16], -2.47 ps, where a BUFx6f beside the inverter in front of the output buffer drives
#     the 7.3 fF wire to it; no larger or smaller cell on that path raised its slack.
# This stage reads the routed wires' parasitics (extracted in a session of their own by
# flow/scripts/eco_vt.tcl), the constraints of SDC_FILE at the loaded corner (CORNER, SIGNOFF_ROLE), and
# walks the data path of each endpoint that misses ECO_SIZE_SETUP_MARGIN (ps) from its end back to its
# start, stepping one cell at a time to the better of the next two larger drive strengths of the same
# function and threshold, and keeping a step only where it raises that endpoint's slack and leaves the
# session's worst setup slack at its floor. Endpoints still under the margin then lose a buffer that sits
# beside its driver (below). The wires keep their extracted parasitics in the walk; the resized cells are
# then placed (every other cell locked), and the nets of the resized cells, the joined nets and the nets
# of the cells beside them are routed again, incrementally. Checks that stop the stage before it writes:
# no new instance, an instance changes master only to one of the same function and threshold, no
# instance moves unless resized, none is removed except fillers and the buffers taken out, and detailed
# routing ends with no violation. Hold is left to the threshold chain that runs after this stage.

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
set spef $::env(OBJECTS_DIR)/eco_vt.spef
if {![file exists $spef]} { error "ECO size: no extracted parasitics in $spef" }
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
}
report_state "before the ECO"
report_checks -path_delay max -group_path_count 5 -format end

# A master's function (name without drive strength and threshold) and threshold
proc master_function {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  regsub {x[0-9p]+f?$} $base {} base
  return $base
}
proc master_vt {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { return $vt }
  return ""
}

# Larger masters of the same function and threshold, smallest first, without the ones not to use
proc larger_masters {master} {
  set function [master_function $master]
  set vt [master_vt $master]
  if {$vt eq ""} { return {} }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[master_function $name] ne $function || [get_property $cell dont_use]} { continue }
    set cell_area [get_property $cell area]
    if {$cell_area > $area} { lappend found [list $cell_area $name] }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Everything that is there before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The data pins of a path, from its end back to its start (clock pins left out)
proc data_pins {path} {
  set pins {}
  foreach pin [lreverse [[$path path] pins]] {
    if {![sta::is_clock $pin]} { lappend pins [get_full_name $pin] }
  }
  return $pins
}


# The walk. Slacks from get_property and find_timing_paths are in ps; sta::worst_slack_cmd is in seconds.
set margin $::env(ECO_SIZE_SETUP_MARGIN)
set floor [expr {min([sta::worst_slack_cmd max], 0.0)}]
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -slack_max $margin -sort_by_slack] {
  lappend ends [get_full_name [$path pin]] [data_pins $path]
}
puts "ECO size: [expr {[llength $ends] / 2}] endpoints under the margin of $margin ps"
set steps 0
foreach {end pins} $ends {
  set target [get_pins -quiet $end]
  if {$target eq ""} { set target [get_ports $end] }
  set walked [list $pins]
  while {1} {
    foreach name $pins {
      set slack [get_property [lindex [find_timing_paths -path_delay max -to $target -sort_by_slack] 0] slack]
      if {$slack >= $margin} { break }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} { continue }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match HB* $master]} { continue }
      # The best of the next two larger masters
      set best ""
      set best_slack $slack
      foreach candidate [lrange [larger_masters $master] 0 1] {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        set after [get_property [lindex [find_timing_paths -path_delay max -to $target -sort_by_slack] 0] slack]
        if {$after > $best_slack && [sta::worst_slack_cmd max] >= $floor} {
          set best $candidate
          set best_slack $after
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
      if {$best eq ""} { continue }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      incr steps
      puts "ECO size [get_full_name $cell]: $master -> $best ([format %.2f $slack] -> [format %.2f $best_slack] ps at $end)"
    }
    set worst [lindex [find_timing_paths -path_delay max -to $target -sort_by_slack] 0]
    if {[get_property $worst slack] >= $margin} { break }
    set pins [data_pins $worst]
    # The same path may be walked three times, so that a cell can step more than once (run C13e's pass 2
    # stepped port_data[23] from SDFHx1 to x2 for 0.1 ps and left ch_req_data[23] 4.2 ps short)
    if {[llength [lsearch -all -exact $walked $pins]] >= 3 || [llength $walked] >= 20} { break }
    lappend walked $pins
  }
}
puts "ECO size: $steps cells resized"

# Endpoints still under the margin after the sizing: a buffer on the path that sits beside its driver (its input
# wire under ECO_SIZE_UNBUFFER_WIRE_FF) is taken out, so that the driver drives the buffer's wire itself
# (run C13: ch_req_data[16], where a BUFx6f beside an INVx4 drove the 7.3 fF wire to the output buffer).
# The joined net is timed with both wires' extracted capacitance as a load until it is routed; a removal
# that does not raise its endpoint's slack stops the stage. Port buffers (input*, output*), clock
# buffers and the hold repair's buffers (hold*, HB*) stay.
proc net_wire_cap {net} {
  set cap [[get_nets $net] wire_capacitance [sta::cmd_scene] max]
  if {![string is double -strict $cap]} { error "ECO size: no wire capacitance for net $net" }
  # farads to the interface's unit (fF)
  return [expr {$cap * 1e15}]
}
set removed {}
set removed_boxes {}
set joined_nets {}
# Endpoint names first: a removal frees the pins of the paths found before it
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -slack_max $margin -sort_by_slack] {
  lappend ends [get_full_name [$path pin]]
}
foreach end $ends {
  set target [get_pins -quiet $end]
  if {$target eq ""} { set target [get_ports $end] }
  foreach name [data_pins [lindex [find_timing_paths -path_delay max -to $target -sort_by_slack] 0]] {
    set slack [get_property [lindex [find_timing_paths -path_delay max -to $target -sort_by_slack] 0] slack]
    if {$slack >= $margin} { break }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} { continue }
    set cell [get_cells -of_objects $pin]
    set inst [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] || [regexp {^(input|output|hold)} [file tail $inst]]} { continue }
    set in_net [get_full_name [get_nets -of_objects [get_pins $inst/A]]]
    set out_net [get_full_name [get_nets -of_objects $pin]]
    if {[llength [get_ports -quiet -of_objects [get_nets $in_net]]] || [llength [get_ports -quiet -of_objects [get_nets $out_net]]]} { continue }
    set in_wire [net_wire_cap $in_net]
    if {$in_wire > $::env(ECO_SIZE_UNBUFFER_WIRE_FF)} { continue }
    set wire [expr {$in_wire + [net_wire_cap $out_net]}]
    set driver [get_pins -of_objects [get_nets $in_net] -filter "direction == output"]
    set out_wire [net_wire_cap $out_net]
    set out_loads [lmap load [get_pins -of_objects [get_nets $out_net] -filter "direction == input"] {get_full_name $load}]
    set odb_inst [$block findInst $inst]
    set location [$odb_inst getLocation]
    set orient [$odb_inst getOrient]
    set box [$odb_inst getBBox]
    remove_buffers $inst
    set joined [get_nets -of_objects $driver]
    set_load $wire $joined
    set after [get_property [lindex [find_timing_paths -path_delay max -to $target -sort_by_slack] 0] slack]
    # The joined net is timed with its wires' capacitance but not their resistance, which the driver
    # now sees: run C13e took a buffer out of ch_req_data[20] for an estimated 2.9 ps and read -0.67 ps
    # there after routing, from 7.3 ps. A removal must promise ECO_SIZE_UNBUFFER_GAIN_PS, or the buffer
    # is put back as it was, with its name, net name and place, and both nets are routed again.
    if {$after < $slack + $::env(ECO_SIZE_UNBUFFER_GAIN_PS)} {
      set_load $in_wire $joined
      insert_buffer -net $joined -load_pins [get_pins $out_loads] -buffer_cell [get_lib_cells */$master] \
        -buffer_name [file tail $inst] -net_name [file tail $out_net]
      # insert_buffer appends a number to both names: the buffer and its net take their old names back
      set new_net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $out_loads 0]]]]
      set restored ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} { set restored [$iterm getInst] }
      }
      if {$restored eq "" || [[$restored getMaster] getName] ne $master} { error "ECO size: $inst was not put back" }
      $restored rename [file tail $inst]
      $new_net rename [file tail $out_net]
      if {[$block findInst $inst] ne $restored} { error "ECO size: $inst was not put back under its name" }
      $restored setLocation {*}$location
      $restored setOrient $orient
      $restored setPlacementStatus PLACED
      set_load $out_wire [get_nets -of_objects [get_pins $inst/Y]]
      lappend joined_nets [get_full_name $joined] [get_full_name [get_nets -of_objects [get_pins $inst/Y]]]
      puts "ECO unbuffer $inst ($master) not kept: [format %.2f $slack] -> [format %.2f $after] ps at $end"
      continue
    }
    lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend removed $inst
    lappend joined_nets [get_full_name $joined]
    puts "ECO unbuffer $inst ($master): [format %.2f $slack] -> [format %.2f $after] ps at $end, joined net [get_full_name $joined] with [format %.2f $wire] fF of wire"
  }
}
puts "ECO size: [llength $removed] buffers taken out"
report_state "after the sizing, on the extracted wires"
report_checks -path_delay max -group_path_count 5 -format end

remove_fillers
source $::env(FASTROUTE_TCL)
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
}
# A global route of the edited netlist, then incremental mode for the placement of the resized cells.
# Taking a buffer out in incremental mode stopped on GRT-0703 (no segment at the removed buffer's pin),
# with the database's guides and after a global route of its own alike, so the walk comes first.
global_route
global_route -start_incremental

# Resized instances
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend resized $inst
  }
}
if {![llength $resized] && ![llength $removed]} { error "ECO size: nothing was changed, nothing written" }
global_connect

# Place the resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route every net of a resized cell again, and every net of the cells beside it (within
# ECO_SIZE_HALO_UM across and one row up or down), whose pins the router may need to reach anew
proc add_nets {inst touched_name} {
  upvar $touched_name touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict create]
foreach inst $resized {
  add_nets $inst touched
}
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(ECO_SIZE_HALO_UM) * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set boxes {}
foreach inst $resized {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $row_height}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $row_height}]]
}
foreach box $removed_boxes {
  lassign $box x0 y0 x1 y1
  lappend boxes [list [expr {$x0 - $halo_x}] [expr {$y0 - $row_height}] [expr {$x1 + $halo_x}] [expr {$y1 + $row_height}]]
}
foreach name $joined_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO size: joined net $name is not in the database" }
  dict set touched $name $net
}
set neighbours 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} { continue }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      add_nets $inst touched
      incr neighbours
      break
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO size: [dict size $touched] nets of [llength $resized] resized cells, [llength $removed] joined nets and $neighbours cells beside them are routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4s_eco_size_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Checks of what the stage changed
proc is_filler {inst} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}
set errors 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[is_filler $inst]} { continue }
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts "ECO size: new instance $name ($master)"
    incr errors
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {$master ne $old_master} {
    if {[master_function $master] ne [master_function $old_master] || [master_vt $master] ne [master_vt $old_master]} {
      puts "ECO size: $name changed from $old_master to $master, not a larger size of the same cell"
      incr errors
    }
  } elseif {[$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient} {
    puts "ECO size: $name moved from $old_location"
    incr errors
  }
}
dict for {name state} $before {
  if {![dict exists $present $name] && ![string match *FILL* [lindex $state 0]] && ![string match DECAP* [lindex $state 0]] \
      && $name ni $removed} {
    puts "ECO size: $name ([lindex $state 0]) was removed"
    incr errors
  }
}
set markers [detailed_route_num_drvs]
if {$markers} {
  puts "ECO size: detailed routing ends with $markers violations"
  incr errors
}
if {$errors} { error "ECO size: $errors checks failed, nothing written" }

write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO size: written with [llength $resized] resized instances and [llength $removed] buffers taken out"
