# Abstract views of the placed partition

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_detail_place.odb
set corner $::env(ABSTRACT_CORNER)

# Drop the driving cells, which write_timing_model would count into every arc
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set stripped [file join $::env(OBJECTS_DIR) abstract_$corner.sdc]
set target [open $stripped w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
set ::env(SIGNOFF_ROLE) $corner
read_sdc $stripped
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Write the timing model of this corner, and the LEF once
write_timing_model -library_name huchen_channel_$corner -cell_name huchen_channel \
  $::env(RESULTS_DIR)/huchen_channel_$corner.lib
puts "Wrote huchen_channel_$corner.lib"

# Drop the clock-tree arcs of a view written before the partition's tree is built. On the unbuffered
# clock nets they read 1 to 2.5 ns, which the top would subtract from every check at a partition pin.
set view $::env(RESULTS_DIR)/huchen_channel_$corner.lib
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
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/huchen_channel.lef
  puts "Wrote huchen_channel.lef"
}
