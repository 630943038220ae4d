# Gather engine top, scan shift mode

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the test pins high so that every clock mux selects scan_clk, the
# scan flops take their scan inputs and the synchronized resets stay off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the channel clocks low while shifting. Each partition then takes
# scan_clk through its own mux, and its functional view would otherwise
# leave the registers behind its clk_ch pin without a clock.
set_case_analysis 0 [get_ports clk_ch*]

# drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# load the outputs: host-interface block on the north edge, controllers on the south
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scale the register files, whose Liberty is typical only, by the corner that
# is timed. Without a known corner (a flow with several loaded) take the slow
# late and the fast early factor together.
set memory_cells [get_lib_cells -quiet */fakeregfile_*]
set memory_corner [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "all"}]
switch -- $memory_corner {
    slow    { set memory_factors {0.90 1.50} }
    typical { set memory_factors {0.90 1.10} }
    fast    { set memory_factors {0.75 1.10} }
    default { set memory_factors {0.75 1.50} }
}
if {[llength $memory_cells]} {
    set_timing_derate -cell_delay -early [lindex $memory_factors 0] $memory_cells
    set_timing_derate -cell_delay -late [lindex $memory_factors 1] $memory_cells
    set_timing_derate -cell_check -early [lindex $memory_factors 1] $memory_cells
    set_timing_derate -cell_check -late [lindex $memory_factors 1] $memory_cells
}

# tester timing on every port, from the mean scan_clk arrival
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {idx_* elem_* cfg_* ch*_* scan_in*}]
set_input_delay {*}$shift_clock -max 2000 $shift_inputs
set_input_delay {*}$shift_clock -min 0 $shift_inputs
set_output_delay {*}$shift_clock -max 2000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# Bound every reset instead of timing it against scan_clk, because each is
# asserted asynchronously and released through a reset_sync in every domain
# that it reaches. Half the shift period leaves room for the handshake outputs
# that the raw resets gate. The clk_core synchronizer of the configuration
# reset takes the clk_cfg reset_sync's output, which test_mode holds at 1 here.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_ch*_n}]
set_max_delay 5000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Hold between the top's clk_core and clk_cfg trees: a shifting scan flop does not
# load its data input, and no chain crosses trees, so those paths are false for hold
# here (the proof and its conditions are in shift_crossings.tcl, checked at every read).
# The partitions' own trees are judged in the partition's run.
source [file join [file dirname [info script]] shift_crossings.tcl]
shift_tree_crossings {u_core_clock_mux/u_mux/Y u_cfg_clock_mux/u_mux/Y}
