# Shift-mode hold ECO on the routed partition

# Read the routed database with both corners and the shift-mode constraints
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and read them for both corners
define_process_corner -ext_model_index 0 X
proc read_extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_hold.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_hold.spef
  }
  report_worst_slack -min
  report_worst_slack -max
}
read_extracted

# Take out the fillers and record the cells left, by name, so that only new cells move
remove_fillers
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}

# Repair hold with delay cells between the routed cells
source $::env(FASTROUTE_TCL)
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set added {}
set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    lappend placed $inst
  } else {
    lappend added $inst
  }
}
puts "ECO cells: [llength $added]"

# Legalize the new cells only
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Drop the wires of every net that meets a new cell, and route them again
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result with the new wires
read_extracted
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/5_route.odb
