# Scan chain order by clock-tree leaf

source flow/scripts/scan_nets.tcl
set block [ord::get_db_block]

# Find the scan inputs and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set work [list $net]
  set visited {}
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm $net]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
  }
  return $found
}

# Read each chain from its scan_in port
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set flops {}
  set first_net ""
  set out_pin ""
  while {1} {
    set loads [scan_loads $net]
    if {![llength $loads] && ![llength $flops]} {
      # a chain of a partition, which passes through this level
      break
    }
    if {[llength $loads] != 1} {
      utl::error FLW 20 "scan_in\[$index\]: [llength $loads] scan loads after [llength $flops] flops, expected one"
    }
    lassign [lindex $loads 0] kind target target_net
    if {$kind eq "port"} {
      set out_pin [list $target $net]
      break
    }
    if {$first_net eq ""} {
      set first_net $target_net
    }
    set inst [$target getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops]} {
    dict set chains $index [list $flops $first_net]
  }
}

# Keep each leaf's flops together, so that a shift hop crosses between leaves about once a leaf and
# needs no hold buffer elsewhere. The leaves follow a nearest-neighbour tour from the chain's scan input,
# and each leaf's flops a nearest-neighbour path from where the tour enters it. A hop's wire also loads
# the flop's functional output: with the leaves in the order of their flops' mean position along the
# placed chain (run T11), 295 hops were longer than 100 um (up to 598 um, from one end of the die to the
# other), the hops' total length rose from 106,316 um after placement to 189,525 um, and global routing
# read the stretched functional nets at -484.9 ps before repair and -107.3 ps after it.
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_point [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 22 "scan restitch: no driver on [$net getName]"
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set hops_before 0
set hops_after 0
set hop_length_before 0
set hop_length_after 0
dict for {index chain} $chains {
  lassign $chain flops first_net
  set leaves [dict create]
  set previous ""
  set point [net_driver_point $first_net]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {$previous ne "" && $leaf ne $previous} { incr hops_before }
    set previous $leaf
    set here [inst_point $inst]
    incr hop_length_before [manhattan $point $here]
    set point $here
  }
  set centres [dict create]
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [inst_point $inst] px py
      incr x $px
      incr y $py
    }
    set count [llength $members]
    dict set centres $leaf [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  set ordered {}
  set point [net_driver_point $first_net]
  while {[dict size $centres]} {
    set best ""
    set best_distance ""
    dict for {leaf centre} $centres {
      set distance [manhattan $point $centre]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    dict unset centres $best
    set members [dict get $leaves $best]
    while {[llength $members]} {
      set pick 0
      set pick_distance ""
      set i 0
      foreach inst $members {
        set distance [manhattan $point [inst_point $inst]]
        if {$pick_distance eq "" || $distance < $pick_distance} {
          set pick $i
          set pick_distance $distance
        }
        incr i
      }
      set inst [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend ordered $inst
      incr hop_length_after $pick_distance
      set point [inst_point $inst]
    }
  }
  incr hops_after [expr {[dict size $leaves] - 1}]

  # Find the scan output's first load behind the old last flop
  set old_last [[lindex $flops end] findITerm QN]
  set out_loads {}
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tail [$scan_out getNet]
  while {$tail ne [$old_last getNet]} {
    set driver ""
    foreach iterm [$tail getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      utl::error FLW 21 "scan_out\[$index\]: no path back to its last flop"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    set out_loads [list $input]
    set tail [$input getNet]
  }
  if {![llength $out_loads]} {
    set out_loads [list $scan_out]
  }

  # Reconnect the scan inputs in the new order, then the scan output
  set stale {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend stale [$si getNet]
    $si disconnect
  }
  set net $first_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $net
    }
  }
  set load [lindex $out_loads 0]
  $load disconnect
  $load connect $net
  foreach old $stale {
    if {$old ne $first_net} {
      remove_unloaded $old
    }
  }
  puts "Scan chain $index: [llength $ordered] flops on [dict size $leaves] leaves"
}
set dbu [$block getDbUnitsPerMicron]
puts "Scan hops between clock-tree leaves: $hops_before before, $hops_after after"
puts [format "Scan hop length from each scan input's driver along its chain: %.0f um before, %.0f um after" \
  [expr {double($hop_length_before) / $dbu}] [expr {double($hop_length_after) / $dbu}]]
