# Views of a finished level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL views: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting DESIGN_NAME]
set corner [setting SIGNOFF_ROLE]
set mode [setting VIEWS_MODE]
set views [setting VIEWS_DIR]
set database [setting VIEWS_DATABASE]
set sdc [setting VIEWS_SDC]
set spef $views/${level}_$corner.spef
file mkdir $views
puts "Views of $level at $corner, $mode mode, from $database"

# Read the level at one corner
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $database
set ::env(SIGNOFF_ROLE) $corner
source $::env(SET_RC_TCL)

# Extract the routed wires once a corner, in the func session
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $level.totCap
  puts "Wrote [file tail $spef]"
}
read_spef $spef

# Keep the driving cells apart, since write_timing_model would count them into every arc
set source [open $sdc]
set constraints [read $source]
close $source
set drivers {}
set stripped [file join $::env(OBJECTS_DIR) views_${mode}_$corner.sdc]

# Copy the files that the constraints source from their own folder beside the copy
foreach helper [glob -nocomplain [file join [file dirname $sdc] *.tcl]] {
  file copy -force $helper $::env(OBJECTS_DIR)
}
set target [open $stripped w]
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    lappend drivers $line
  } else {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

if {$mode eq "func"} {
  # Liberty of this corner, and the mean register latency that the level above balances to
  write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
  puts "Wrote ${level}_$corner.lib"
  set latency [open $views/${level}_latency_$corner.tcl w]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set mean [mean_clock_arrival $clock]
    puts $latency "set ::partition_latency($clock,$corner) $mean"
    puts "Mean $clock latency at $corner: $mean ps"
  }
  close $latency

  # Abstract and netlist once
  if {$corner eq "slow"} {
    source $::env(SCRIPTS_DIR)/util.tcl
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    puts "Wrote $level.lef"
    write_verilog -remove_cells [find_physical_only_masters] $views/$level.v
    puts "Wrote $level.v"
  }
}

# Constraints of the mode as read here, with the driving cells back
foreach line $drivers {
  eval $line
}
write_sdc -no_timestamp $views/${level}_$corner.$mode.sdc
puts "Wrote ${level}_$corner.$mode.sdc"
