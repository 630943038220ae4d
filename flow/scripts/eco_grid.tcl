# Post-route grid ECO of the top: the M7 straps become groups of 0.544 um straps
#
# The top was placed and routed with one 2.0 um M7 strap of each net in each pitch, and sign-off's deck
# allows M7 at most 640 nm wide (M7.W.2). This stage rips up the whole grid and builds it again with the
# split straps (define_top_grid in flow/scripts/grid_top.tcl), whose M7 shapes all lie inside the wide
# straps' footprint, so that no signal wire is touched; every other layer is built as before. Checks that
# stop the stage before it writes:
#   - every new M7 shape of the grid lies inside an old one, and no grid shape on M7 is over 640 nm wide;
#   - the M1, M2 and M5 shapes of the grid cover the same area before and after, and the M6 straps keep
#     their rows and spans, each end at most 0.1 um longer or 0.5 um shorter than it was;
#   - check_power_grid passes on both nets.
# On a database whose grid is already split, the stage builds the same grid again.

source flow/scripts/grid_top.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The grid's shapes (not vias) of both nets: a dict from layer name to a sorted list of boxes
proc grid_shapes {block} {
  set shapes [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        dict lappend shapes [[$box getTechLayer] getName] \
          [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {layer boxes} $shapes {
    dict set shapes $layer [lsort $boxes]
  }
  return $shapes
}

# Every box of inner lies inside a box of outer on the same net; returns the boxes that do not
proc outside_boxes {inner outer} {
  set misses {}
  foreach box $inner {
    lassign $box net x0 y0 x1 y1
    set inside 0
    foreach other $outer {
      lassign $other onet ox0 oy0 ox1 oy1
      if {$onet eq $net && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
        set inside 1
        break
      }
    }
    if {!$inside} { lappend misses $box }
  }
  return $misses
}

proc shapes_on {shapes layer} {
  return [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
}

# The area that a layer's shapes cover, as a sorted list of rows: each strap's net and cross-section
# with its merged intervals along its length, so that a strap cut at other places still compares equal
proc coverage {boxes} {
  set rows [dict create]
  foreach box $boxes {
    lassign $box net x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      dict lappend rows [list $net h $y0 $y1] [list $x0 $x1]
    } else {
      dict lappend rows [list $net v $x0 $x1] [list $y0 $y1]
    }
  }
  set result {}
  dict for {row spans} $rows {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {[llength $merged] && $a <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
      } else {
        lappend merged [list $a $b]
      }
    }
    lappend result [list $row $merged]
  }
  return [lsort $result]
}

set before [grid_shapes $block]
dict for {layer boxes} $before { puts "grid shapes before on $layer: [llength $boxes]" }

define_top_grid split
pdngen -ripup
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

set after [grid_shapes $block]
dict for {layer boxes} $after { puts "grid shapes after on $layer: [llength $boxes]" }

set errors 0
set misses [outside_boxes [shapes_on $after M7] [shapes_on $before M7]]
if {[llength $misses]} {
  puts "ECO grid: [llength $misses] M7 shapes lie outside the old straps, first [lindex $misses 0]"
  incr errors
}
foreach box [shapes_on $after M7] {
  lassign $box net x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) > 0.640 * $dbu} {
    puts "ECO grid: M7 shape $box is over 640 nm wide"
    incr errors
  }
}
foreach layer {M1 M2 M5} {
  if {[coverage [shapes_on $before $layer]] ne [coverage [shapes_on $after $layer]]} {
    puts "ECO grid: the $layer shapes changed ([llength [shapes_on $before $layer]] before, [llength [shapes_on $after $layer]] after)"
    incr errors
  }
}
# pdngen ends each M6 strap at its last M7 crossing, so the channels' M6 straps end a little elsewhere
# with the new M7 straps: each end may grow by at most end_slack and shrink by at most end_shrink, and
# the rows must stay the same
set end_slack [expr {round(0.1 * $dbu)}]
set end_shrink [expr {round(0.5 * $dbu)}]
set old_rows [coverage [shapes_on $before M6]]
set new_rows [coverage [shapes_on $after M6]]
set worst_growth 0
if {[llength $old_rows] != [llength $new_rows]} {
  puts "ECO grid: M6 has [llength $old_rows] strap rows before and [llength $new_rows] after"
  incr errors
}
foreach old $old_rows new $new_rows {
  lassign $old old_row old_spans
  lassign $new new_row new_spans
  if {$old_row ne $new_row || [llength $old_spans] != [llength $new_spans]} {
    puts "ECO grid: M6 row $old_row became $new_row with [llength $new_spans] spans for [llength $old_spans]"
    incr errors
    continue
  }
  foreach old_span $old_spans new_span $new_spans {
    lassign $old_span a0 b0
    lassign $new_span a1 b1
    set worst_growth [expr {max($worst_growth, $a0 - $a1, $b1 - $b0)}]
    if {$a0 - $a1 > $end_slack || $b1 - $b0 > $end_slack || $a1 - $a0 > $end_shrink || $b0 - $b1 > $end_shrink} {
      puts "ECO grid: M6 row $old_row span $old_span became $new_span"
      incr errors
    }
  }
}
puts "ECO grid: the channels' M6 strap ends grow by at most [expr {$worst_growth / double($dbu)}] um"
if {$errors} { error "ECO grid: $errors checks failed, nothing written" }
puts "ECO grid: M7 straps split, [llength [shapes_on $after M7]] M7 shapes inside [llength [shapes_on $before M7]] old ones"

write_db $::env(RESULTS_DIR)/5_route.odb
