# After detailed routing

# Skip the stock antenna check: the kit has no antenna rules, and the check alone ran over ten minutes
proc check_antennas {args} {
  puts "Antenna check skipped: the technology has no antenna rules"
}

# At the top, a partition on the die's edge has its pins under the top's ports: the two shapes
# overlap on one layer, so the router draws no wire, and the stock stage then stops on 'Design has
# unrouted nets' (run T3). Such a net gets a stub on its layer inside the shapes' overlap, which the
# GDS and the extraction then carry. A net without wires whose shapes do not overlap on one layer
# stays unrouted and is listed, and the stage still stops on it.

# The overlap of one shape from each terminal on one layer, or an empty list
proc ::drt_post_common_overlap {net} {
  set per_term {}
  foreach iterm [$net getITerms] { lappend per_term [list ITERM $iterm] }
  foreach bterm [$net getBTerms] { lappend per_term [list BTERM $bterm] }
  set shapes {}
  foreach term $per_term {
    lassign $term kind object
    set boxes {}
    if {$kind eq "ITERM"} {
      # The terminal's box on the die stands for its shape when the pin has one shape on a routing layer
      set layers {}
      foreach mpin [[$object getMTerm] getMPins] {
        foreach geom [$mpin getGeometry] {
          set layer [$geom getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
        }
      }
      if {[llength $layers] == 1} {
        set rect [$object getBBox]
        lappend boxes [list [lindex $layers 0] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    } else {
      foreach bpin [$object getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} { continue }
          lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend shapes $boxes
  }
  # Intersect terminal by terminal, keeping every overlap on one layer
  set common [lindex $shapes 0]
  foreach boxes [lrange $shapes 1 end] {
    set next {}
    foreach a $common {
      lassign $a la ax0 ay0 ax1 ay1
      foreach b $boxes {
        lassign $b lb bx0 by0 bx1 by1
        if {$la ne $lb} { continue }
        set x0 [expr {max($ax0, $bx0)}]
        set y0 [expr {max($ay0, $by0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$x0 < $x1 && $y0 < $y1} { lappend next [list $la $x0 $y0 $x1 $y1] }
      }
    }
    set common $next
  }
  return $common
}

proc ::drt_post_stub_overlaps {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stubs 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    if {[$net getBTermCount] + [llength [$net getITerms]] < 2} { continue }
    if {[$net getWire] ne "NULL" || [$net isConnectedByAbutment]} { continue }
    set done 0
    foreach box [::drt_post_common_overlap $net] {
      lassign $box layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set half [expr {[$layer getWidth] / 2}]
      # A path along the overlap's longer side, whose end extensions stay inside it
      if {$y1 - $y0 >= $x1 - $x0} {
        set xc [expr {($x0 + $x1) / 2}]
        set pa [list $xc [expr {$y0 + $half}]]
        set pb [list $xc [expr {$y1 - $half}]]
        set across [expr {$x1 - $x0}]
        set along [expr {$y1 - $y0}]
      } else {
        set yc [expr {($y0 + $y1) / 2}]
        set pa [list [expr {$x0 + $half}] $yc]
        set pb [list [expr {$x1 - $half}] $yc]
        set across [expr {$y1 - $y0}]
        set along [expr {$x1 - $x0}]
      }
      if {$across < [$layer getWidth] || $along < 2 * [$layer getWidth]} { continue }
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath $layer ROUTED
      $encoder addPoint {*}$pa
      $encoder addPoint {*}$pb
      $encoder end
      incr stubs
      set done 1
      break
    }
    if {!$done} { lappend unrouted [$net getName] }
  }
  puts "Stub wires on nets whose terminals overlap on one layer: $stubs"
  puts "Nets with two or more terminals and no wire after the stubs: [llength $unrouted]"
  foreach name [lrange $unrouted 0 49] { puts "  unrouted: $name" }
  if {[llength $unrouted] > 0} {
    # Keep the routed work for study: the stock stage writes no database on this error
    write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
  }
}

::drt_post_stub_overlaps
