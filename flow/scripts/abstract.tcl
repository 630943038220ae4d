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
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/huchen_channel.lef
  puts "Wrote huchen_channel.lef"
}
