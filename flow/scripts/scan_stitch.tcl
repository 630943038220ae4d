# Scan chain stitching by location

source flow/scripts/scan_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a port's net, creating it when the port drives nothing yet
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Follow a clock pin back through gates, buffers and the root mux to its clock port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {(^|/)u_mux$} [$inst getName]]} {
      set iterm [$inst findITerm A1]
    } else {
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
      if {$iterm == ""} {
        return ""
      }
    }
  }
  return ""
}

# Sort scan flops by clock port
set chains [dict create]
foreach spec $::env(SCAN_CHAINS) {
  dict set chains [lindex [split $spec :] 0] {}
}
set unknown 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {[dict exists $chains $port]} {
    dict lappend chains $port $inst
  } else {
    incr unknown
  }
}
if {$unknown > 0} {
  utl::error FLW 10 "$unknown scan flops have a clock root outside SCAN_CHAINS"
}

# Order each clock's flops in bands of rows, snaking east and west from the edge of its scan pins,
# and cut them into as many chains of equal length as the clock has scan_in ports.
set band [expr {int(5.4 * $dbu)}]
proc snake_key {x y band edge} {
  set row [expr {$y / $band}]
  if {$edge == "north"} {
    set row [expr {-$row}]
  }
  return [list $row [expr {($row % 2) ? -$x : $x}]]
}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] port indices edge

  # Group the flops by clock net where the level asks for it, so that few hops cross from one gated
  # branch to another, whose skew would need a hold buffer on the hop
  set groups [dict create]
  set by_net [expr {[info exists ::env(SCAN_GROUP_BY_CLOCK_NET)] && $::env(SCAN_GROUP_BY_CLOCK_NET)}]
  foreach inst [dict get $chains $port] {
    dict lappend groups [expr {$by_net ? [[[$inst findITerm CLK] getNet] getName] : "all"}] $inst
  }
  set group_keys {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend group_keys [list {*}[snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band $edge] $net]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $group_keys]] {
    set keyed {}
    foreach inst [dict get $groups [lindex $group 2]] {
      lassign [$inst getLocation] x y
      lappend keyed [list {*}[snake_key $x $y $band $edge] $inst]
    }
    lappend ordered {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  }
  set indices [split $indices ,]
  set length [expr {int(ceil([llength $ordered] / double([llength $indices])))}]

  set first 0
  foreach index $indices {
    set chain [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $output connect $previous
      }
    }

    # Hand the last flop's output to scan_out, dropping the RTL's constant
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unloaded $constant
    puts "Scan chain $index ($port): [llength $chain] flops"
  }
}
