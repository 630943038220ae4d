# Abstract views of the partition

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set database [expr {[info exists ::env(ABSTRACT_DATABASE)] ? $::env(ABSTRACT_DATABASE) : "6_detail_place.odb"}]
set routed [expr {$database in {4_cts.odb 6_final.odb}}]
set views [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $::env(RESULTS_DIR)}]
file mkdir $views
read_db $::env(RESULTS_DIR)/$database
set corner $::env(ABSTRACT_CORNER)

# Drop the driving cells, which write_timing_model would count into every arc, and the scan ports'
# test-only exceptions, which would take out the arcs that the top's shift mode times
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set stripped [file join $::env(OBJECTS_DIR) abstract_$corner.sdc]
set target [open $stripped w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line] &&
      ![regexp {^\s*set_false_path -(from|to) \[get_ports scan_(in|out)\*\]\s*$} $line]} {
    puts $target $line
  }
}
close $target
set ::env(SIGNOFF_ROLE) $corner
source $::env(SET_RC_TCL)
if {$routed} {
  # Time the built tree with the extracted wires (estimated ones before routing), and read the constraints against it
  if {$database eq "6_final.odb"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $stripped
  set_propagated_clock [all_clocks]
} else {
  read_sdc $stripped
  estimate_parasitics -placement
}

# Write the timing model of this corner, and the LEF once
write_timing_model -library_name huchen_channel_$corner -cell_name huchen_channel \
  $views/huchen_channel_$corner.lib
puts "Wrote huchen_channel_$corner.lib"

# Drop the clock-tree arcs of a view written before the partition's tree is built. On the unbuffered
# clock nets they read 1 to 2.5 ns, which the top would subtract from every check at a partition pin.
if {$routed} {
  # Record the mean register latency of each clock, which the top balances its own registers to
  set latency [open $views/huchen_channel_latency_$corner.tcl w]
  foreach clock {clk_core clk_ch} {
    puts $latency "set ::partition_latency($clock,$corner) [mean_clock_arrival $clock]"
    puts "Mean $clock latency at $corner: [mean_clock_arrival $clock] ps"
  }
  close $latency
  write_abstract_lef -bloat_occupied_layers $views/huchen_channel.lef
  exit
}
set view $views/huchen_channel_$corner.lib
set source [open $view]
set lines [split [read $source] "\n"]
close $source
set kept {}
set held {}
set depth 0
set dropping 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set held [list $line]
    set depth 1
    set dropping 0
    continue
  }
  if {$depth > 0} {
    lappend held $line
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
      set dropping 1
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
      if {!$dropping} {
        lappend kept {*}$held
      }
      set held {}
    }
    continue
  }
  lappend kept $line
}
set target [open $view w]
puts -nonewline $target [join $kept "\n"]
close $target
puts "Dropped the clock-tree arcs of the placement-stage view"
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/huchen_channel.lef
  puts "Wrote huchen_channel.lef"
}
