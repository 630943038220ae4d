# Top floorplan

source flow/scripts/load.tcl
open_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# Find the partitions in channel order and the reorder banks in bank order
set partitions {}
for {set index 0} {$index < $::env(PARTITION_COUNT)} {incr index} {
  set inst [$block findInst u_channel$index]
  if {$inst == "NULL" || ![[$inst getMaster] isBlock]} {
    utl::error FLW 2 "Partition u_channel$index is missing"
  }
  lappend partitions $inst
}
set banks {}
for {set index 0} {$index < 8} {incr index} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^u_reorder/g_bank\\\\?\\\[$index\\\\?\\\]\\.u_sram/u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 3 "Expected one reorder bank $index, found [llength $found]"
  }
  lappend banks [lindex $found 0]
}

# Size the die from the partition: one row of them with channels, at the plan's aspect ratio
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
# Round the channel so that every partition lands on the M5 tracks and the site grid alike
set channel [expr {round($::env(CHANNEL_WIDTH) / 0.432) * 0.432}]
set count $::env(PARTITION_COUNT)
set width [expr {$count * $partition_width + ($count - 1) * $channel}]
set height [snap_up [expr {$width / $::env(DIE_ASPECT)}] 0.54]
set strip [expr {$height - $partition_height - $::env(PARTITION_EDGE_ROWS) * $row_height}]
puts [format "Die %.3f x %.3f um, partitions %.3f x %.3f um, strip %.2f um" \
  $width $height $partition_width $partition_height $strip]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
if {$strip < $bank_height + 2 * $::env(MACRO_HALO_Y) + 4 * $row_height} {
  utl::error FLW 4 "The strip is too low for the reorder banks"
}

# Keep the core to whole rows below a north margin for the pins
set margin_y 1.08
set core_top [snap_down [expr {$height - $margin_y}] $row_height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $core_top]
source $::env(MAKE_TRACKS)

# Put the partitions along the south edge, west to east in channel order, two rows above the edge.
# A partition blocks M1 to M6 over its whole outline, so a port lying on its pin at the edge met it
# with no wire, and the clk_chN nets read as having no parasitics. The gap gives each south port a
# short M5 wire of its own up to the pin.
set partition_y [expr {$::env(PARTITION_EDGE_ROWS) * $row_height}]
set index 0
foreach inst $partitions {
  set x [expr {$index * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  incr index
}

# Put the reorder banks in one row under the north pins, each half facing the cluster's centre
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set pitch [expr {$bank_width + $::env(BANK_GAP)}]
set row_width [expr {8 * $bank_width + 7 * $::env(BANK_GAP)}]
set first [snap_down [expr {($width - $row_width) / 2.0}] 0.054]
# Leave a channel between them and the pin edge: against the edge, the wires of the pins above them could
# only run along the strip on M6 over the banks, and global routing overflowed there.
set bank_y [snap_down [expr {$core_top - $::env(BANK_PIN_CHANNEL) - $bank_height}] $row_height]
set index 0
foreach inst $banks {
  set orient [expr {$index < 4 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [expr {$first + $index * $pitch}] $bank_y] -orientation $orient
  incr index
}

# Cut rows around the blocks, which also keeps the channels between partitions plain, and add taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {$channel / 2.0}] \
  -halo_width_y $::env(MACRO_HALO_Y)

# Put each channel's pins on the south edge straight under the partition pin that they feed
set south 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] > round($partition_y * $dbu)} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
      incr south
    }
  }
}
puts "South pins placed under their partitions: $south"

# Gather the host, configuration, clock and test pins in the centre third of the north edge
set third [format "%.3f-%.3f" [expr {$width / 3.0}] [expr {2.0 * $width / 3.0}]]
set north_ports [get_ports {idx_* elem_* cfg_* clk_core clk_cfg rst_core_n rst_cfg_n scan_* test_mode}]
set_io_pin_constraint -pin_names [lmap port $north_ports {get_full_name $port}] -region top:$third
set middle [expr {0.012 + round(($width / 2.0 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk_core -layer M5 -location [list $middle $height] -pin_size {0.024 0.24} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# Report the strip's use
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeregfile* [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  }
}
puts [format "Top cells, taps and banks %.1f um2 in a strip of %.1f um2" $cell_area [expr {$width * $strip}]]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
