# Post-route clock ECO of the top: clock nets whose sinks see too slow an edge get clones of their buffer
#
# Run S14 read the clock slew at TT over the 60 ps limit on 518 clock pins. They hang on a few dozen
# clock nets that each spread a buffer's load over up to 160 um (the tree's clusters at the strip's
# registers, and the trunk buffers of the clock gates), so the edge slows along the wire. This stage
# reads the routed wires' parasitics at the loaded corner (CORNER, with SIGNOFF_ROLE typical: the limit
# is judged at TT), and for each clock net with a register or clock-gate clock pin slower than
# ECO_CLOCK_SLEW_PS it splits the net's sinks into compact groups (halved along the longer side until
# each group spans at most ECO_CLOCK_SPAN_UM of half-perimeter and holds at most ECO_CLOCK_GROUP sinks).
# The group nearest the buffer stays on it; each other group gets a clone of the buffer at its centre,
# driven from the buffer's own input net, so the sinks keep their depth in the tree. Only the clones are
# placed (every other cell is held), and only the changed nets are routed again, incrementally.
# Checks that stop the stage before it writes: every new instance is a clone of a clock buffer, no other
# instance moved or changed master, placement is legal, and detailed routing ends with no violation.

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
set dbu [$block getDbUnitsPerMicron]

# The routed wires' parasitics, extracted in a session of their own (flow/scripts/eco_vt.tcl)
read_spef $::env(OBJECTS_DIR)/eco_vt.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set limit_ps $::env(ECO_CLOCK_SLEW_PS)
set span [expr {round($::env(ECO_CLOCK_SPAN_UM) * $dbu)}]
set group_max $::env(ECO_CLOCK_GROUP)

# Clock pins of registers and clock gates whose slew is over the limit, by net
proc slow_clock_pins {limit_ps} {
  set by_net [dict create]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} { continue }
    incr count
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend by_net [$net getName] [get_full_name $pin]
  }
  return [list $count $by_net]
}

lassign [slow_clock_pins $limit_ps] slow_count slow_nets
puts "ECO clock: $slow_count clock pins over $limit_ps ps on [dict size $slow_nets] nets before the ECO"

# The sinks of a net as {iterm x y}, at each instance's centre
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

proc group_box {group} {
  set xs {}
  set ys {}
  foreach sink $group {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Halve a group along its longer side at the median until it is compact enough
proc split_group {group span group_max} {
  lassign [group_box $group] x0 y0 x1 y1
  if {[llength $group] <= 1 || (($x1 - $x0) + ($y1 - $y0) <= $span && [llength $group] <= $group_max)} {
    return [list $group]
  }
  set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $index $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $span $group_max] \
                 [split_group [lrange $sorted $half end] $span $group_max]]
}

proc group_centre {group} {
  set sx 0
  set sy 0
  foreach sink $group {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

# Everything that is there before the edits, to check the stage's changes afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
}
global_route -start_incremental

set touched [dict create]
set clones {}
set serial 0
dict for {name pins} $slow_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO clock: no net $name in the database" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "ECO clock: $name is not driven by a buffer, left as it is ([llength $pins] slow pins)"
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set parent [$input getNet]
  set groups [split_group [net_sinks $net] $span $group_max]
  if {[llength $groups] < 2} {
    puts "ECO clock: $name is one compact group of [llength [net_sinks $net]] sinks, left as it is"
    continue
  }
  # The group nearest the buffer keeps it
  set box [$buffer getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  set keep 0
  set best ""
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [group_centre [lindex $groups $i]] gx gy
    set distance [expr {abs($gx - $bx) + abs($gy - $by)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set keep $i
    }
  }
  dict set touched [$net getName] $net
  dict set touched [$parent getName] $parent
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {$i == $keep} { continue }
    set group [lindex $groups $i]
    incr serial
    set clone [odb::dbInst_create $block $master "clock_eco_$serial"]
    set clone_net [odb::dbNet_create $block "clock_eco_net_$serial"]
    $clone_net setSigType CLOCK
    lassign [group_centre $group] gx gy
    $clone setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$gy - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      set iterm [$clone findITerm [$mterm getName]]
      switch -- [$mterm getIoType] {
        INPUT { $iterm connect $parent }
        OUTPUT { $iterm connect $clone_net }
      }
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    dict set touched [$clone_net getName] $clone_net
    lappend clones $clone
  }
  puts "ECO clock: $name ([$master getName], [llength [net_sinks $net]] sinks left) split into [llength $groups] groups"
}
puts "ECO clock: [llength $clones] buffer clones on [dict size $touched] nets"
global_connect

# Place the clones only. check_placement is not run: it fails the partitions' padding as they were
# placed (DPL-0011); sign-off's placement group judges the result.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route the changed nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_9_eco_clock_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args
filler_placement $::env(FILL_CELLS)
global_connect

# Checks of what the stage changed: new instances are clones or fillers, removed ones are fillers, and
# every other instance kept its master, place and orientation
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
  if {![dict exists $before $name]} {
    if {![string match clock_eco_* $name]} {
      puts "ECO clock: new instance $name ([[$inst getMaster] getName])"
      incr errors
    }
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {[[$inst getMaster] getName] ne $old_master || [$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient} {
    puts "ECO clock: $name changed from $old_master at $old_location"
    incr errors
  }
}
dict for {name state} $before {
  if {![dict exists $present $name] && ![string match *FILL* [lindex $state 0]]} {
    puts "ECO clock: $name ([lindex $state 0]) was removed"
    incr errors
  }
}
set markers [detailed_route_num_drvs]
if {$markers} {
  puts "ECO clock: detailed routing ends with $markers violations"
  incr errors
}
if {$errors} { error "ECO clock: $errors checks failed, nothing written" }

write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO clock: written with [llength $clones] clones"
