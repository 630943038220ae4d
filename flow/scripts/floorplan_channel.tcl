# Channel partition floorplan

source flow/scripts/load.tcl
open_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum macro and cell area, counting each flop at its scan twin's size
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Cell area after scan %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Estimate tap and end cap area from the row count of a partition about twice as high as wide
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {sqrt($core_area) * 1.4 / $row_height}]
set core_area [expr {$core_area + $rows * 6 * $tap_area / $utilization}]

# Size the partition so that a row of them and the top strip make the die's aspect ratio.
# Width w solves (count * w + (count - 1) * channel) / aspect = h(w) + strip, with h from the core area.
set margin_x 0.864
set margin_y 1.08
set count $::env(PARTITION_COUNT)
set channel $::env(CHANNEL_WIDTH)
set aspect $::env(DIE_ASPECT)
set strip $::env(STRIP_HEIGHT)
set low 10.0
set high 500.0
for {set step 0} {$step < 60} {incr step} {
  set width [expr {($low + $high) / 2.0}]
  set height [expr {$core_area / ($width - 2 * $margin_x) + 2 * $margin_y}]
  set error [expr {($count * $width + ($count - 1) * $channel) / $aspect - $height - $strip}]
  if {$error > 0} { set high $width } else { set low $width }
}
set width [snap_up $width 0.432]
set height [snap_up [expr {$core_area / ($width - 2 * $margin_x) + 2 * $margin_y}] 0.54]
puts [format "Partition %.3f x %.3f um, core area target %.1f um2" $width $height $core_area]

# Keep the outline of RTL freeze, which the locked die_area_um2 goal holds, once the level names it;
# the utilization then follows the cells
if {[info exists ::env(PARTITION_OUTLINE)]} {
  lassign $::env(PARTITION_OUTLINE) width height
  set core [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  puts [format "Partition outline of RTL freeze %.3f x %.3f um, about %.1f%% of its core before taps" \
    $width $height [expr {100.0 * ($cell_area + $macro_area) / $core}]]
}

# Create the die, the rows and the tracks
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Find the three memories by the unit that holds them
set column {}
foreach unit {u_staging u_bucket_store u_pending_fifo} {
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|/)$unit/"]
  if {[llength $found] != 1} {
    utl::error FLW 1 "Expected one memory in $unit, found [llength $found]"
  }
  lappend column [$block findInst [lindex $found 0]]
}

# Stack them along the west edge, north to south, mirrored so that their pins face east.
# The bucket store sits midway because the scatter writes it from the north and the drain reads it from the south.
set staging_height [expr {[[[lindex $column 0] getMaster] getHeight] / double($dbu)}]
set bucket_height [expr {[[[lindex $column 1] getMaster] getHeight] / double($dbu)}]
set pending_height [expr {[[[lindex $column 2] getMaster] getHeight] / double($dbu)}]
set staging_y [snap_down [expr {$core_ury - $staging_height - $core_lly}] $row_height]
set bucket_y [snap_down [expr {($core_ury - $core_lly - $bucket_height) / 2.0}] $row_height]
set pending_y 0.0
foreach inst $column y [list $staging_y $bucket_y $pending_y] {
  place_macro -macro_name [$inst getName] -location [list $core_llx [expr {$core_lly + $y}]] -orientation MY
}

# Keep cells out of the gaps between the memories, where short row pieces would hold stray logic.
# The rows there start east of the column, so that taps and end caps stay outside the keep-out.
set column_width [expr {[[[lindex $column 0] getMaster] getWidth] / double($dbu) + $::env(MACRO_HALO_X)}]
set column_right [expr {$core_llx + [snap_up $column_width 0.054]}]
set right_dbu [expr {round($column_right * $dbu)}]
set tops {}
set bottoms {}
foreach inst $column {
  set box [$inst getBBox]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
}
foreach upper [lrange $bottoms 0 1] lower [lrange $tops 1 2] {
  odb::dbBlockage_create $block [$core xMin] $lower $right_dbu $upper
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $lower || [$box yMax] > $upper} {
      continue
    }
    set site [$row getSite]
    set sites [expr {([$box xMax] - $right_dbu) / [$site getWidth]}]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $right_dbu $y $orient HORIZONTAL $sites [$site getWidth]
  }
  puts [format "Keep-out %.2f %.2f %.2f %.2f" $core_llx [expr {$lower / double($dbu)}] $column_right [expr {$upper / double($dbu)}]]
}

# Cut rows around each memory and add taps and end caps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)

# Pin the clocks at the middle of their edges, on M5 tracks
set middle [expr {0.012 + round(($width / 2.0 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk_core -layer M5 -location [list $middle $height] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name clk_ch -layer M5 -location [list $middle 0] -pin_size {0.024 0.24} -force_to_die_boundary

# Put the host side on the north edge and the channel side on the south edge, clear of the memory column
set north_ports [get_ports {in_req_* out_elem_* ctrl_* status_* rst_core_n scan_clk test_mode scan_en scan_in[0] scan_out[0]}]
set south_ports [get_ports {ch_* rst_ch_n scan_in[1] scan_out[1]}]
set span [format "%.3f-%.3f" [expr {$column_right + 1.0}] [expr {$width - 1.0}]]
set_io_pin_constraint -pin_names [lmap port $north_ports {get_full_name $port}] -region top:$span
set_io_pin_constraint -pin_names [lmap port $south_ports {get_full_name $port}] -region bottom:$span
place_pins -hor_layers M4 -ver_layers M5

# Report the utilization with scan twins, taps and memories
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $tap_master} {
    set tap_total [expr {$tap_total + $tap_area}]
  }
}
set core_size [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "Die %.3f x %.3f um, core %.1f um2, taps %.1f um2, utilization %.1f%%" \
  $width $height $core_size $tap_total [expr {100.0 * ($cell_area + $macro_area + $tap_total) / $core_size}]]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
