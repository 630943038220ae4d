# Global routing set-up

# Take the platform's layer range and adjustment, which the project's own floorplan stage does not set
source $::env(FASTROUTE_TCL)

# A level may hold back less than the platform's 25% of each layer. At the top, the power grid's via
# stacks take the horizontal tracks where the core's and the reorder banks' M5 straps meet the rails
# beside the banks: run T5 ended global routing with 30 gcell edges one track over capacity, all in
# those columns (x = 383.6, 421.2 and 464.6 um), at a mean usage of 17%.
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
}

# The functional constraints hold the test pins constant, and the resizer leaves nets at a constant
# alone, so the repair after global routing never buffered the test_mode and scan_enable trees: run
# S10 read 0.346 ns at the partition's clock mux and the clock gates' SE pins, and the top's placed
# tree of run T4b 0.405 ns at its clock gates' SE pins. Release the pins while slew, load and fanout
# are repaired, and hold them again, at the stage's own values, before timing repair.
proc ::stage_case_values {} {
  set values {}
  set sdc [open $::env(RESULTS_DIR)/4_cts.sdc]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^set_case_analysis\s+([01])\s+\[get_ports\s+\{?([A-Za-z_0-9]+)\}?\]} $line -> value name]} {
      dict set values $name $value
    }
  }
  close $sdc
  return $values
}

if {![llength [info procs ::repair_design_helper_stock]]} {
  rename ::repair_design_helper ::repair_design_helper_stock
}
proc ::repair_design_helper {} {
  set values [::stage_case_values]
  if {![dict size $values]} {
    error "grt_pre: no set_case_analysis on a port in 4_cts.sdc"
  }
  dict for {name value} $values {
    unset_case_analysis [get_ports $name]
  }
  puts "Repair with the case analysis on [dict keys $values] released"
  ::repair_design_helper_stock
  dict for {name value} $values {
    set_case_analysis $value [get_ports $name]
  }
}
