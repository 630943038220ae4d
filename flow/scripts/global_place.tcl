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

# Buffer long nets and fix slew, then look at the slow corner
estimate_parasitics -placement
repair_design
global_connect
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/5_global_place.odb
