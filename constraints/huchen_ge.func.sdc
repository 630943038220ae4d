# Gather engine top, functional mode

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg, from the same PLL with rising edges on every second clk_core edge
create_clock -name clk_cfg -period 2222 -waveform {0 1111} [get_ports clk_cfg]
set_clock_uncertainty -setup 33 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# clk_ch0 to clk_ch7, one for each partition
foreach channel {0 1 2 3 4 5 6 7} {
    create_clock -name clk_ch$channel -period 1000 [get_ports clk_ch$channel]
    set_clock_uncertainty -setup 30 [get_clocks clk_ch$channel]
    set_clock_uncertainty -hold 8 [get_clocks clk_ch$channel]
}

# Hold the test pins low so that the clock muxes pass the functional clocks
# and scan_clk, which only shifts, reaches no register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# index and element streams, from the mean clk_core arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set stream_inputs [get_ports -filter "direction == input" {idx_* elem_*}]
set stream_outputs [get_ports -filter "direction == output" {idx_* elem_*}]
set_input_delay {*}$core_clock -max 500 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 500 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# AXI4-Lite, from the mean clk_cfg arrival
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_clock -max 890 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 890 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# channel ports, from the clk_chN edge at the pin
foreach channel {0 1 2 3 4 5 6 7} {
    set channel_inputs [get_ports -filter "direction == input" ch${channel}_*]
    set channel_outputs [get_ports -filter "direction == output" ch${channel}_*]
    set_input_delay -clock clk_ch$channel -max 650 $channel_inputs
    set_input_delay -clock clk_ch$channel -min 100 $channel_inputs
    set_output_delay -clock clk_ch$channel -max 650 $channel_outputs
    set_output_delay -clock clk_ch$channel -min -40 $channel_outputs
}

# Time each scan port against the clock of its chain: chains 0 to 2 and the
# partitions' even chains shift clk_core flops, chain 3 clk_cfg flops and
# partition N's odd chain clk_chN flops. clk_chN reaches no register of the
# top, so those ports count from its edge at the pin.
set chain_clocks [list $core_clock $core_clock $core_clock $cfg_clock]
foreach channel {0 1 2 3 4 5 6 7} {
    lappend chain_clocks $core_clock [list -clock clk_ch$channel]
}
for {set chain 0} {$chain < 20} {incr chain} {
    set chain_clock [lindex $chain_clocks $chain]
    set_input_delay {*}$chain_clock -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# The scan ports carry no functional data here: scan_en holds every scan flop on its functional
# input, so the scan inputs and outputs are test-only paths, timed in the shift mode alone. The
# partition's constraints take the same exceptions.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Bound every reset instead of timing it against a clock, because each is
# asserted asynchronously and released through a reset_sync in every domain
# that it reaches, the partitions' included. The bound also covers the
# handshake outputs that the raw resets gate. Removal is left to the two-stage
# release. The configuration reset reaches clk_core only at the first stage of
# u_cfg_reset_core_sync, from the clk_cfg reset_sync. There the assertion is a
# true crossing, which this bound keeps short, while the release is timed from
# clk_cfg as a synchronous path.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_ch*_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The configuration reset gates the AXI4-Lite handshake outputs, which the host
# samples against clk_cfg, so an asserted reset has one clk_cfg period to reach
# them rather than the 110 ps that the general bound leaves after the output delay.
set_max_delay 2222 -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_outputs
