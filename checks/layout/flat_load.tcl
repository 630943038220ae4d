# Flat session of one level

# Settings come from the environment, because sta passes no arguments to its script
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    puts "FAIL $::check_name: $name is not set"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL $::check_name: $path is missing"
        exit 1
    }
    return $path
}

set level [setting FLAT_LEVEL huchen_ge]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc [need_file [setting FLAT_SDC]]
set parasitics [setting FLAT_PARASITICS spef]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set partitions {}
if {$level eq "huchen_ge"} {
    set partitions {u_channel0 u_channel1 u_channel2 u_channel3 u_channel4 u_channel5 u_channel6 u_channel7}
} elseif {$level ne "huchen_channel"} {
    puts "FAIL $::check_name: level $level is neither huchen_ge nor huchen_channel"
    exit 1
}
if {$mode ni {func shift}} {
    puts "FAIL $::check_name: mode $mode is neither func nor shift"
    exit 1
}
puts "$::check_name: $level, mode $mode, corner $corner"

# Liberty of the corner, every threshold voltage
switch -- $corner {
    slow { set tag SS }
    fast { set tag FF }
    default {
        puts "FAIL $::check_name: corner $corner is neither slow nor fast"
        exit 1
    }
}
set ::env(SIGNOFF_ROLE) $corner
suppress_msg 1212
# Clock gates without the conditions that stop OpenSTA's edges behind a gate held enabled (shift mode)
source [file join [file dirname [info script]] .. .. flow scripts icg_liberty.tcl]
foreach vt {R L SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                      OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        read_liberty [icg_timed_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_$name] \
                          [file join [setting FLAT_WORK] liberty_[pid]]]
    }
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [need_file $platform/lib/NLDM/$memory.lib]
}

# Link the level; the top takes every copy of the partition netlist
read_verilog [need_file [setting FLAT_PARTITION_NETLIST]]
if {$level eq "huchen_ge"} {
    read_verilog [need_file [setting FLAT_TOP_NETLIST]]
}
link_design $level
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "huchen_channel"} {
        puts "FAIL $::check_name: no huchen_channel instance $partition"
        exit 1
    }
}

# Only physical cells may be left without a timing model
set unknown {}
foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {[$cell liberty_cell] eq "NULL" && $reference ne "huchen_channel" &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
        lappend unknown $reference
    }
}
if {[llength $unknown]} {
    puts "FAIL $::check_name: no Liberty for [join [lsort -unique $unknown] {, }]"
    exit 1
}
puts "Linked $level: [llength [get_cells -hierarchical *]] cells, [llength $partitions] partitions"

# Parasitics of the level, then of each partition copy
if {$parasitics eq "none"} {
    puts "No parasitics: placed netlists"
} elseif {$level eq "huchen_channel"} {
    read_spef [need_file [setting FLAT_PARTITION_SPEF]]
} else {
    set top_spef [need_file [setting FLAT_TOP_SPEF]]
    set partition_spef [need_file [setting FLAT_PARTITION_SPEF]]
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $partition_spef
    }
    puts "Read $top_spef, and $partition_spef for each of [llength $partitions] partitions"
}

# Propagate the clocks before the constraints, so that their port delays count from the tree
if {$parasitics ne "none" || [setting FLAT_PROPAGATE 0]} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Apply the partition's own exceptions on each instance, because the top's constraints see the
# partitions as blocks and leave their crossings to the partition's run
if {$level eq "huchen_ge"} {
    set partition_sdc [need_file [setting FLAT_PARTITION_SDC \
        [file join [file dirname [info script]] .. .. constraints huchen_channel.$mode.sdc]]]
    source [file join [file dirname [info script]] partition_exceptions.tcl]
    foreach partition $partitions {
        apply_partition_exceptions $partition_sdc $partition
    }
}
