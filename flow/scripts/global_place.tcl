# Global placement and scan stitching

source flow/scripts/load.tcl
open_stage 4_scan.odb

# Spread the cells, weighting the critical nets where the level asks for it
set timing_args {}
if {[info exists ::env(GPL_TIMING_DRIVEN)] && $::env(GPL_TIMING_DRIVEN)} {
  estimate_parasitics -placement
  set timing_args -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$timing_args

# Stitch the chains on the placed flops
source flow/scripts/scan_stitch.tcl

# Leave nets that only join ports to partition pins as they are, since a buffer there would sit in the strip
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || ![llength [$net getITerms]]} continue
  set cells [lsearch -all -inline -not [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1]
  if {![llength $cells]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Buffer every port. The test pins are under case analysis in the functional constraints, and the
# resizer leaves such nets alone, so release them here to give scan enable its buffer tree.
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]]} {
    unset_case_analysis [get_ports $name]
  }
}
estimate_parasitics -placement
buffer_ports

# Buffer long nets and fix slew, then look at the slow corner
repair_design
global_connect
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/5_global_place.odb
