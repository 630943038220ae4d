# Flat timing across the hierarchy

# Settings come from the environment, because sta passes no arguments to its script
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    puts "FAIL flat timing: $name is not set"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL flat timing: $path is missing"
        exit 1
    }
    return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set partition_netlist [need_file [setting FLAT_PARTITION_NETLIST]]
set sdc [need_file [setting FLAT_SDC]]
set parasitics [setting FLAT_PARASITICS spef]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set partitions [setting FLAT_PARTITIONS "u_channel0 u_channel1 u_channel2 u_channel3 u_channel4 u_channel5 u_channel6 u_channel7"]
puts "Flat timing: mode $mode, corner $corner"

# Liberty of the corner, every threshold voltage
switch -- $corner {
    slow { set tag SS }
    fast { set tag FF }
    default {
        puts "FAIL flat timing: corner $corner is neither slow nor fast"
        exit 1
    }
}
set ::env(SIGNOFF_ROLE) $corner
set libraries {}
foreach vt {R L SL} {
    foreach pattern [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                         OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                         SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_$pattern
    }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries {
    read_liberty [need_file $library]
}

# Link the top with every copy of the partition netlist
read_verilog $partition_netlist
read_verilog $top_netlist
link_design huchen_ge
set missing {}
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "huchen_channel"} {
        lappend missing $partition
    }
}
if {[llength $missing]} {
    puts "FAIL flat timing: no huchen_channel instance [join $missing {, }]"
    exit 1
}
puts "Linked huchen_ge with [llength $partitions] partitions, [llength [get_cells -hierarchical *]] cells"

# Parasitics of the top, then of each copy
if {$parasitics eq "none"} {
    puts "No parasitics: placed netlists with ideal clocks"
} else {
    set top_spef [need_file [setting FLAT_TOP_SPEF]]
    set partition_spef [need_file [setting FLAT_PARTITION_SPEF]]
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $partition_spef
    }
    puts "Read parasitics from $top_spef and $partition_spef ([llength $partitions] copies)"

    # Propagate the clocks before the constraints, so that their port delays count from the tree
    set ::clock_tree_built 1
}

# Constraints of the mode
read_sdc $sdc
if {$parasitics ne "none"} {
    set_propagated_clock [all_clocks]
}

# Bound the crossings inside each partition as its own constraints do, because
# the top's constraints see the partitions as blocks and leave them untimed.
if {$mode eq "func"} {
    foreach channel {0 1 2 3 4 5 6 7} {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ch$channel]
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ch$channel] -to [get_clocks clk_core]
        set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ch$channel]
        set_false_path -hold -from [get_clocks clk_ch$channel] -to [get_clocks clk_core]
    }
}

# Slack of both checks
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
puts [format "RESULT mode %s corner %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
          $mode $corner [expr {min($setup_worst, 0)}] $setup_total [expr {min($hold_worst, 0)}] $hold_total]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_worst $hold_worst]

# Show the worst endpoints of a failing check
set failed 0
if {$setup_worst < 0} {
    report_checks -path_delay max -format end -group_path_count 10
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    set failed 1
}
if {$hold_worst < 0} {
    report_checks -path_delay min -format end -group_path_count 10
    report_checks -path_delay min -digits 1
    set failed 1
}
if {$failed} {
    puts "FAIL flat timing $mode $corner"
    exit 1
}
puts "PASS flat timing $mode $corner"
