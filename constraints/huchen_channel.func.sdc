# Channel partition, functional mode

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ch
create_clock -name clk_ch -period 1000 [get_ports clk_ch]
set_clock_uncertainty -setup 30 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks clk_ch]

# Hold the test pins low so that the clock muxes pass the functional clocks
# and scan_clk, which only shifts, reaches no register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# load the outputs: strip registers on the north edge, controller on the south
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" ch_*]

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

# north ports, from the mean clk_core arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set north_inputs [get_ports -filter "direction == input" {in_req_* out_elem_* ctrl_*}]
set north_outputs [get_ports -filter "direction == output" {in_req_* out_elem_* status_*}]
set_input_delay {*}$core_clock -max 650 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 650 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# channel ports, from the clk_ch edge at the pin
set channel_inputs [get_ports -filter "direction == input" ch_*]
set channel_outputs [get_ports -filter "direction == output" ch_*]
set_input_delay -clock clk_ch -max 650 $channel_inputs
set_input_delay -clock clk_ch -min 100 $channel_inputs
set_output_delay -clock clk_ch -max 650 $channel_outputs
set_output_delay -clock clk_ch -min -40 $channel_outputs

# Scan ports, against the mean arrival of their own chain's clock (0 clk_core, 1 clk_ch). They carry
# no functional data here: scan_en holds every scan flop on its functional input, so the scan inputs
# and outputs are test-only paths, timed in the shift mode alone. The same exceptions stand at the top.
set channel_clock [at_mean_arrival clk_ch]
set_input_delay {*}$core_clock -max 650 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$channel_clock -max 650 [get_ports {scan_in[1]}]
set_input_delay {*}$channel_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_clock -max 650 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$channel_clock -max 650 [get_ports {scan_out[1]}]
set_output_delay {*}$channel_clock -min 0 [get_ports {scan_out[1]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Bound both resets instead of timing them against a clock, because each is
# asserted asynchronously and released through the reset_sync of its own
# domain. The bound also covers the handshake outputs that the raw resets
# gate. Removal is left to the two-stage release.
set reset_ports [get_ports {rst_core_n rst_ch_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Bound every path between the two asynchronous clocks to one clk_ch period.
# They end at sync_cell first stages (crossing handshake states, hand-off and
# release toggles, Gray pointers) or at registers that load data held stable
# behind a synchronized toggle or pointer (descriptors, element FIFO words),
# so the bound keeps the skew between bits under one period of either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ch]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ch]
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks clk_core]
