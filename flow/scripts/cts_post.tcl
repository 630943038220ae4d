# Balancing and timing repair against the built tree

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Collect the clock sinks below a net, through buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] && ([$master isSequential] || [$master isBlock])} {
      lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend sinks {*}[sinks_below [$out getNet]]
      }
    }
  }
  return $sinks
}

# Mean rising clock arrival at pins, slow corner, in ps
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {[dict exists $corners slow]} {
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
      }
    }
  }
  if {!$count} { return 0.0 }
  return [expr {$sum / $count * 1e12}]
}

# Take a delay buffer out again, joining its loads back to its input net
proc remove_delay {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

# Put delay buffers in front of a branch's buffer, one at a time, until its sinks reach a target
# arrival. A delay cell in front of a large branch buffer can take 80 ps, so a step that would leave
# the branch further from the target than before is taken out again.
proc delay_branch {name target} {
  set branch [[ord::get_db_block] findInst $name]
  if {$branch eq "NULL"} return
  # A strong branch buffer's input load makes the plain delay cell a step of about 40 ps at SS, more
  # than the gap it is to close (run C8: the plain registers 19.8 ps ahead and no cell taken), so a
  # branch may take a stronger, shorter step
  set cell [expr {[info exists ::env(CLOCK_BRANCH_DELAY_CELL)] ? $::env(CLOCK_BRANCH_DELAY_CELL) : $::env(CLOCK_DELAY_CELL)}]
  set sinks [sinks_below [[$branch findITerm Y] getNet]]
  set arrival [mean_arrival $sinks]
  set added 0
  while {$target - $arrival > 5.0 && $added < 40} {
    set input [[$branch findITerm A] getNet]
    set delay [sta::sta_to_db_inst [insert_buffer -net [get_nets [$input getName]] \
      -load_pins [get_pins $name/A] -buffer_cell $cell -buffer_name ${name}_delay]]
    $delay setLocation {*}[$branch getLocation]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean_arrival $sinks]
    if {$arrival - $target > $target - $before} {
      remove_delay $delay
      estimate_parasitics -placement
      set arrival $before
      break
    }
    incr added
  }
  puts [format "%s: %d delay buffers, mean arrival %.1f ps against %.1f" $name $added $arrival $target]
}

# Put delay buffers in front of each clock gate whose sinks come out well ahead of a target
proc delay_gates {port target step} {
  set block [ord::get_db_block]
  set count 0
  foreach band [$block getInsts] {
    if {![string match ${port}_gates_* [$band getName]]} continue
    foreach iterm [[[$band findITerm Y] getNet] getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
      set deficit [expr {$target - [mean_arrival [sinks_below [[$gate findITerm GCLK] getNet]]]}]
      for {set i 0} {$i < int($deficit / $step)} {incr i} {
        set input [[$gate findITerm CLK] getNet]
        set delay [sta::sta_to_db_inst [insert_buffer -net [get_nets [$input getName]] \
          -load_pins [sta::find_pin "[$gate getName]/CLK"] -buffer_cell $::env(CLOCK_DELAY_CELL) \
          -buffer_name ${port}_gate_delay]]
        $delay setLocation {*}[$gate getLocation]
        $delay setPlacementStatus PLACED
        incr count
      }
    }
  }
  estimate_parasitics -placement
  puts "$port: $count delay buffers in front of clock gates whose branches led by over $step ps"
}

# The tree builder's dummy loads: buffers whose output drives nothing
proc dummy_load {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set output [$inst findITerm Y]
  return [expr {$output eq "NULL" || [$output getNet] eq "NULL"}]
}

# Split a leaf's sinks into compact groups and give each group but the one nearest the driver a clone of
# the driving buffer, fed from the buffer's input, so that every sink keeps its depth. The tree builder
# left a lane's register rows on one buffer across up to 120 um.
proc split_sinks {net span size} {
  set block [ord::get_db_block]
  set driver ""
  set members {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    if {[dummy_load $inst]} {
      lappend dummies $inst
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      # A memory's clock pin sits on its edge, far from the block's centre
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} { error "cts_post: no shape for the clock pin [$inst getName]/[[$iterm getMTerm] getName]" }
      lappend members [list $iterm $pin_x $pin_y]
      continue
    }
    set box [$inst getBBox]
    lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $members] < 2} { return 0 }
  # With CLOCK_LEAF_SPLIT at 0 a leaf keeps its sinks and only its buffer may move
  if {[info exists ::env(CLOCK_LEAF_SPLIT)] && !$::env(CLOCK_LEAF_SPLIT)} {
    set groups [list $members]
  } else {
    set groups [compact_groups $members $span $size]
  }
  lassign [$driver getLocation] driver_x driver_y
  set keep 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_centre [lindex $groups $index]] group_x group_y
    set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set keep $index
    }
  }
  # A driver far from the group that it keeps moves to that group
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$best > $span * $dbu / 2} {
    lassign [group_centre [lindex $groups $keep]] group_x group_y
    foreach inst [concat [list $driver] $dummies] {
      $inst setLocation [expr {$group_x - [[$inst getMaster] getWidth] / 2}] \
        [expr {$group_y - [[$inst getMaster] getHeight] / 2}]
    }
    incr ::clock_leaf_moves
  }
  set input [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  set added 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $keep} continue
    set name "[$driver getName]_split_$index"
    set clone [odb::dbInst_create $block $master $name]
    # The net must not share the clone's name: a SPEF reader takes 'name:node' for a pin of the
    # instance of that name and drops the net's inner nodes (run T7b, 4,004 warnings in its ECO)
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $output
    lassign [group_centre [lindex $groups $index]] group_x group_y
    $clone setLocation [expr {$group_x - [$master getWidth] / 2}] [expr {$group_y - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    foreach member [lindex $groups $index] {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr added
  }
  return $added
}

# Group the clock gates and split the leaves after the tree, where the tree builder has moved the gates
# towards their registers
if {[info exists ::env(CLOCK_GATE_SPAN)]} {
  set dbu [$block getDbUnitsPerMicron]
  set gate_buffers 0
  set leaf_buffers 0
  set leaf_nets 0
  set ::clock_leaf_moves 0
  set ::clock_memory_leaf_buffers 0
  foreach {port mux port_pattern} $::env(CLOCK_ROOTS) {
    # A group of gates gets a buffer of its own behind the band's buffer, since clones fed from the
    # bands' common net load it with every group and delay the gated branches
    foreach band [$block getInsts] {
      if {![regexp "^${port}_gates_\\d+\$" [$band getName]]} continue
      set members {}
      foreach iterm [[[$band findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set gate [$iterm getInst]
        set box [$gate getBBox]
        lappend members [list [sta::find_pin "[$gate getName]/[[$iterm getMTerm] getName]"] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set groups [compact_groups $members $::env(CLOCK_GATE_SPAN) $::env(CLOCK_GATE_GROUP)]
      if {[llength $groups] < 2} continue
      set index 0
      foreach group $groups {
        lassign [group_centre $group] group_x group_y
        split_loads [[[$band findITerm Y] getNet] getName] [lmap member $group {lindex $member 0}] \
          BUFx12f_ASAP7_75t_SL "[$band getName]_$index" $group_x $group_y
        incr index
        incr gate_buffers
      }
    }
  }
  # Leaves: nets of the tree's buffers that drive registers only, or memories only. A memory leaf (its
  # loads all blocks whose master matches a pattern of CLOCK_MEMORY_LEAF_MASTERS) splits by
  # CLOCK_MEMORY_LEAF_SPAN and CLOCK_MEMORY_LEAF_GROUP where they are set: the tree builder takes the
  # memories' clock pins as register sinks, and put four reorder banks, eight pins of 25 fF, on one
  # BUFx8 (run T16). Any other block, such as a partition, keeps its net as it is.
  set memory_leaves [expr {[info exists ::env(CLOCK_MEMORY_LEAF_SPAN)] && [info exists ::env(CLOCK_MEMORY_LEAF_GROUP)] &&
                           [info exists ::env(CLOCK_MEMORY_LEAF_MASTERS)]}]
  foreach net [expr {[info exists ::env(CLOCK_LEAF_SPAN)] ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set registers 0
    set memories 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [dummy_load [$iterm getInst]]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set memory 0
        if {$memory_leaves} {
          foreach pattern $::env(CLOCK_MEMORY_LEAF_MASTERS) {
            if {[string match $pattern [$master getName]]} { set memory 1 }
          }
        }
        if {$memory} { incr memories } else { incr other }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } else {
        incr other
      }
    }
    if {$other || ($registers && $memories) || (!$registers && !$memories)} continue
    if {$memories} {
      set added [split_sinks $net $::env(CLOCK_MEMORY_LEAF_SPAN) $::env(CLOCK_MEMORY_LEAF_GROUP)]
      incr ::clock_memory_leaf_buffers $added
    } else {
      set added [split_sinks $net $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_LEAF_GROUP)]
    }
    if {$added} {
      incr leaf_buffers $added
      incr leaf_nets
    }
  }
  estimate_parasitics -placement
  puts "Clock gates: $gate_buffers group buffers; leaves: $leaf_buffers buffer clones on $leaf_nets nets, $::clock_leaf_moves buffers moved to their sinks"
  puts "Memory leaves: $::clock_memory_leaf_buffers of those clones"
}

# Delay the port registers' hand-built branch by a fixed number of cells, which the placement-stage
# estimate cannot judge: measured on global routing instead (runs/c7_partition_rebuild.rst)
if {[info exists ::env(CLOCK_PORT_DELAYS)]} {
  foreach {port mux port_pattern} $::env(CLOCK_ROOTS) {
    set branch [$block findInst ${port}_ports]
    if {$branch eq "NULL"} continue
    for {set i 0} {$i < $::env(CLOCK_PORT_DELAYS)} {incr i} {
      set input [[$branch findITerm A] getNet]
      set delay [sta::sta_to_db_inst [insert_buffer -net [get_nets [$input getName]] \
        -load_pins [get_pins ${port}_ports/A] -buffer_cell $::env(CLOCK_PORT_DELAY_CELL) -buffer_name ${port}_ports_delay]]
      $delay setLocation {*}[$branch getLocation]
      $delay setPlacementStatus PLACED
    }
    puts "${port}_ports: $::env(CLOCK_PORT_DELAYS) delay cells $::env(CLOCK_PORT_DELAY_CELL)"
  }
  estimate_parasitics -placement
}

# Balance each root's branches: registers to the gated branches, memories ahead of them, and a
# level with partitions to the partitions' pin arrival plus their own mean latency.
if {[info exists ::env(PARTITION_LATENCY)]} {
  source $::env(PARTITION_LATENCY)/huchen_channel_latency_slow.tcl
}
set level_total {}
foreach {port mux port_pattern} $::env(CLOCK_ROOTS) {
  set gated {}
  foreach band [$block getInsts] {
    if {[regexp "^${port}_gates_\\d+\$" [$band getName]]} {
      lappend gated {*}[sinks_below [[$band findITerm Y] getNet]]
    }
  }
  set reference [expr {[llength $gated] ? [mean_arrival $gated] : 0.0}]
  if {$reference > 0} {
    # The plain registers' tree can come out later than the gated branches, and only the gates can wait
    set plain [$block findInst ${port}_registers]
    if {$plain ne "NULL"} {
      set reference [expr {max($reference, [mean_arrival [sinks_below [[$plain findITerm Y] getNet]]])}]
    }
    delay_gates $port $reference $::env(CLOCK_GATE_TOLERANCE)
    set reference [mean_arrival $gated]
    delay_branch ${port}_registers $reference
    delay_branch ${port}_memories [expr {$reference - $::env(MEMORY_CLOCK_LEAD)}]
  }
  set partitions [$block findInst ${port}_partitions]
  if {$partitions ne "NULL" && [info exists ::partition_latency($port,slow)]} {
    set level_total [expr {[mean_arrival [sinks_below [[$partitions findITerm Y] getNet]]] + $::partition_latency($port,slow)}]
    delay_branch ${port}_local $level_total
  } elseif {$level_total ne ""} {
    delay_branch ${port}_root $level_total
  }
}
detailed_placement

# Order each scan chain by clock-tree leaf, now that the leaves are known
if {[info exists ::env(SCAN_ORDER_BY_LEAF)] && $::env(SCAN_ORDER_BY_LEAF)} {
  source flow/scripts/scan_restitch.tcl
}

# Source the constraints again, so that the north port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize. Hold repair may use the delay cells, which the platform's
# ban on the weakest cells (*xp*) would otherwise keep out: each scan hop needs one.
unset_dont_use [get_lib_cells */HB*]

# Let repair size and swap the scan flops, which synthesis may not use, so that the channel
# port registers can take a faster twin
unset_dont_use [get_lib_cells */SDFH*]
if {![info exists ::env(CTS_REPAIR)] || $::env(CTS_REPAIR)} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
