# Top power grid

source flow/scripts/load.tcl
source flow/scripts/grid_top.tcl
open_stage 2_floorplan.odb

# Tie every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# The wide M7 straps that run T5 was routed with; the route stage splits them (flow/scripts/eco_grid.tcl)
define_top_grid wide
pdngen

# Check that every rail is connected
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_pdn.odb
