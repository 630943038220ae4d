# Detailed placement

source flow/scripts/load.tcl
open_stage 5_global_place.odb

# Legalize and check
# Allow long moves: in the top's strip a repair buffer found no free site within the default reach (DPL-0036).
detailed_placement -max_displacement {100 20}
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_db $::env(RESULTS_DIR)/6_detail_place.odb
