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

# Keep each leaf's flops together, leaves in the order of their mean position along the chain,
# so that a shift hop crosses between leaves about once a leaf and needs no hold buffer elsewhere
set hops_before 0
set hops_after 0
dict for {index chain} $chains {
  lassign $chain flops first_net
  set leaves [dict create]
  set position 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $position $inst]
    if {$previous ne "" && $leaf ne $previous} { incr hops_before }
    set previous $leaf
    incr position
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members { incr sum [lindex $member 0] }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $leaf]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach member [dict get $leaves [lindex $entry 1]] {
      lappend ordered [lindex $member 1]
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
puts "Scan hops between clock-tree leaves: $hops_before before, $hops_after after"
