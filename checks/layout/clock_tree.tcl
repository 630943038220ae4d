# Clock insertion delay and skew outside the schedule

set check_name "clock tree"
suppress_msg 1010
source [file join [file dirname [info script]] flat_load.tcl]

# Limits in ps: insertion delay and skew outside the schedule. clk_cfg comes
# from clk_core's PLL and is balanced with it, so it is held to the same limits.
set limits {
    clk_core {595 100}
    clk_cfg  {595 100}
    clk_ch*  {350 80}
}
set offset_limit 150

# The channel outputs' budget takes 170 ps of clk_ch latency at the port registers before its 5% OCV,
# and the clk_core trunk 250 ps to each partition's pin. Both are read as the sinks are, midway
# between early and late arrival, which is the latency without the derate.
set port_register_limit 170
set trunk_limit 250

# Sinks: register clock pins and both clock pins of every register file
set sinks [all_registers -clock_pins]
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*"]
set memory_pins {}
foreach memory $memories {
    foreach name {wclk rclk} {
        set pin [get_pins -quiet "[get_full_name $memory]/$name"]
        if {[llength $pin] != 1} {
            puts "FAIL clock tree: [get_full_name $memory] has no pin $name"
            exit 1
        }
        lappend sinks $pin
        lappend memory_pins [get_full_name $pin]
    }
}
set sinks [lsort -unique $sinks]
puts "Clock sinks: [llength $sinks], register files [llength $memories]"

# Port registers of the partition: the registers that drive a ch_ output, straight or through buffers
set port_registers {}
set logic_outputs {}
if {$level eq "huchen_channel"} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach port [get_ports -filter "direction == output" ch_*] {
        set net [get_nets [get_full_name $port]]
        set register ""
        for {set depth 0} {$depth < 32} {incr depth} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                break
            }
            set cell [get_cells -of_objects $drivers]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
                continue
            }
            if {[dict exists $registers [get_full_name $cell]]} {
                set register [get_full_name $cell]
            }
            break
        }
        if {$register eq ""} {
            lappend logic_outputs [get_full_name $port]
        } else {
            dict lappend port_registers $register [get_full_name $port]
        }
    }
    puts "Port registers: [dict size $port_registers] behind [expr {[llength [get_ports -filter "direction == output" ch_*]] - [llength $logic_outputs]}] ch_ outputs;\
          [llength $logic_outputs] outputs driven through logic: [join $logic_outputs {, }]"
}

# The clk_core trunk ends at the first loads inside each partition's clk_core pin
set trunk_ends {}
foreach partition $partitions {
    foreach load [get_pins -quiet -of_objects [get_nets $partition/clk_core]] {
        if {[get_property $load direction] eq "input"} {
            dict lappend trunk_ends $partition $load
        }
    }
    if {![dict exists $trunk_ends $partition]} {
        puts "FAIL clock tree: $partition/clk_core has no load inside"
        exit 1
    }
}

# Self-test: every delay twice as long, which takes the port registers and the trunk past their limits
set selftest [expr {[info exists ::env(CLOCK_SELFTEST)] && $::env(CLOCK_SELFTEST)}]
if {$selftest} {
    set_timing_derate -early 2.0
    set_timing_derate -late 2.0
    puts "Self-test: every cell and wire delay twice as long"
}

# Latency of a pin's rising edge, midway between its early and late arrival: clock and ps, or nothing
proc pin_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
            return {}
        }
        set waveform [[sta::find_clock $clock] waveform]
        set edge_time [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
        lappend times [expr {([$path arrival] - $edge_time) * 1e12}]
    }
    return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# Latency of each sink
worst_slack -max
if {$level eq "huchen_ge"} {
    set clock_failures [check_partition_clocks]
    if {[llength $clock_failures]} {
        foreach failure $clock_failures {
            puts "FAIL $failure"
        }
        puts "FAIL clock tree: partition clocks"
        exit 1
    }
}
set latency {}
set sink_latency {}
set unclocked {}
foreach pin $sinks {
    set found [pin_latency $pin]
    if {![llength $found]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lassign $found clock value
    dict lappend latency $clock [list [get_full_name $pin] $value $pin]
    dict set sink_latency [get_full_name $pin] $found
}
if {[llength $unclocked]} {
    puts "FAIL clock tree: [llength $unclocked] sinks have no clock, first [lindex $unclocked 0]"
    exit 1
}

# Self-test: a schedule with an offset beyond the limit, one at a port register and one that names
# nothing, and a clk_ch offset name that names nothing
if {$selftest} {
    set memory_pin ""
    foreach sink $sinks {
        if {[string match */wclk [get_full_name $sink]]} {
            set memory_pin [get_full_name $sink]
            break
        }
    }
    set port_pin ""
    set inputs [get_ports -quiet -filter "direction == input" {in_req_data* idx_data*}]
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1] {
        regsub {/[^/]+$} [get_full_name [[$end path] pin]] "/CLK" port_pin
    }
    if {$port_pin eq "" || $memory_pin eq ""} {
        puts "FAIL clock tree self-test: no register file or no register behind a data input"
        exit 1
    }
    set lines {}
    foreach pin [list $memory_pin $port_pin] offset {200 -20} {
        set inside [regsub {^u_channel[0-7]/} $pin "" pin]
        set pin [string map {[ ? ] ?} $pin]
        set entry_level [expr {($inside || $level eq "huchen_channel") ? "huchen_channel" : "huchen_ge"}]
        lappend lines "$entry_level * $pin $offset"
    }
    lappend lines "huchen_channel * u_no_such_unit/* -40"
    file mkdir $::env(FLAT_WORK)
    set ::env(CLOCK_SCHEDULE) [file join $::env(FLAT_WORK) skew_schedule.bad.txt]
    set handle [open $::env(CLOCK_SCHEDULE) w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "Self-test: schedule $::env(CLOCK_SCHEDULE)"
    foreach line $lines {
        puts "  $line"
    }

    set handle [open [need_file [setting CLOCK_OFFSETS]]]
    set names [read $handle]
    close $handle
    set ::env(CLOCK_OFFSETS) [file join $::env(FLAT_WORK) timing_offsets.bad.txt]
    set handle [open $::env(CLOCK_OFFSETS) w]
    puts -nonewline $handle "${names}u_no_such_unit/*\n"
    close $handle
    puts "Self-test: offset names $::env(CLOCK_OFFSETS), with u_no_such_unit/*"
}

# Read the schedule entries that hold at this level: clock pattern, pin pattern, offset
set schedule_file [need_file [setting CLOCK_SCHEDULE [file join [file dirname [info script]] skew_schedule.txt]]]
set schedule {}
set channel_entries {}
set handle [open $schedule_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    lassign $line entry_level clock_pattern pin_pattern offset
    if {[llength $line] != 4 || $entry_level ni {huchen_channel huchen_ge} || ![string is double -strict $offset]} {
        puts "FAIL clock tree: $schedule_file line $number is not understood: $line"
        exit 1
    }
    if {[string match $clock_pattern clk_ch] && ![string match $clock_pattern clk_core] &&
        ![string match $clock_pattern clk_cfg]} {
        lappend channel_entries $line
        continue
    }
    if {$entry_level eq "huchen_channel" || $level eq "huchen_ge"} {
        lappend schedule [list $entry_level $clock_pattern $pin_pattern $offset]
    }
}
close $handle
puts "Schedule $schedule_file: [llength $schedule] entries at this level for clk_core and clk_cfg"
foreach line $channel_entries {
    puts "  not read here, since clk_ch takes the partition's \[\[timing.offset\]\] names: $line"
}

# Read the names that the partition's sign-off configuration lists as clocked apart; they and the
# register files' clock pins are the clk_ch schedule, each group at an offset of its own
set offsets_file [need_file [setting CLOCK_OFFSETS]]
set offset_names {}
set handle [open $offsets_file]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line ne ""} {
        lappend offset_names $line
    }
}
close $handle
puts "Offset names $offsets_file: [join $offset_names {, }] and the register files' clock pins"

# Offset of a sink from the schedule, first matching entry
set failures {}
set hits [lrepeat [llength $schedule] 0]
set scheduled_pins {}
proc scheduled_offset {clock name} {
    global schedule hits level
    set inside [expr {$level eq "huchen_channel" || [regsub {^u_channel[0-7]/} $name "" name]}]
    set index 0
    foreach entry $schedule {
        lassign $entry entry_level clock_pattern pin_pattern offset
        if {($entry_level eq "huchen_channel") == $inside && [string match $clock_pattern $clock] &&
            [string match $pin_pattern $name]} {
            lset hits $index [expr {[lindex $hits $index] + 1}]
            return $offset
        }
        incr index
    }
    return ""
}

# Offset group of a clk_ch sink: the register files, the first offset name that matches its
# instance inside the partition, or none
set memory_names [dict create]
foreach name $memory_pins {
    dict set memory_names $name 1
}
set offset_hits [dict create]
proc offset_group {name} {
    global offset_names offset_hits memory_names
    if {[dict exists $memory_names $name]} {
        return "register files"
    }
    regsub {^u_channel[0-7]/} $name "" inside
    set instance [string range $inside 0 [expr {[string last / $inside] - 1}]]
    foreach pattern $offset_names {
        if {[string match $pattern $instance]} {
            dict incr offset_hits $pattern
            return $pattern
        }
    }
    return ""
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insertion delay and skew of each clock
set channel_groups {}
puts [format "%-10s %6s %8s %8s %8s %8s %10s %8s %9s" clock sinks min mean max limit skew limit scheduled]
foreach clock [lsort [dict keys $latency]] {
    set limit ""
    dict for {pattern values} $limits {
        if {[string match $pattern $clock]} {
            set limit $values
            break
        }
    }
    if {$limit eq ""} {
        lappend failures "clock $clock has no limits"
        continue
    }
    lassign $limit insertion_limit skew_limit

    # clk_ch: the skew of the sinks outside every offset group
    if {[string match clk_ch* $clock]} {
        set values {}
        set free {}
        set unnamed {}
        set groups [dict create]
        foreach sink [dict get $latency $clock] {
            lassign $sink name value pin
            lappend values $value
            set group [offset_group $name]
            if {$group eq ""} {
                lappend free [list $value $name]
            } else {
                dict lappend groups $group $value
                lappend scheduled_pins $pin
            }
            if {$group ne "register files"} {
                lappend unnamed $value
            }
        }
        if {![llength $free]} {
            lappend failures "$clock has no sink outside its offset groups"
            continue
        }
        set free [lsort -real -index 0 $free]
        set free_values [lmap entry $free {lindex $entry 0}]
        set skew [spread $free_values]
        set high [tcl::mathfunc::max {*}$values]
        set low [tcl::mathfunc::min {*}$values]
        puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.0f %10.1f %8.0f %9d" $clock [llength $values] $low [mean $values] \
                  $high $insertion_limit $skew $skew_limit [expr {[llength $values] - [llength $free]}]]
        puts [format "RESULT %s %s insertion_max %.1f insertion_min %.1f insertion_mean %.1f skew %.1f" \
                  $clock $corner $high $low [mean $values] $skew]
        dict for {group group_values} $groups {
            set offset [expr {[mean $group_values] - [mean $free_values]}]
            dict lappend channel_groups $clock [format "%-10s %-24s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group \
                [llength $group_values] [tcl::mathfunc::min {*}$group_values] [mean $group_values] \
                [tcl::mathfunc::max {*}$group_values] $offset]
            if {abs($offset) > $offset_limit} {
                lappend failures [format "%s offset group %s sits %.1f ps from the other sinks, beyond +-%g" \
                                      $clock $group $offset $offset_limit]
            }
        }
        dict lappend channel_groups $clock [format "%-10s %-24s %6s %8s %8s %8s %8.1f (with the register files as the only offsets)" \
            $clock "skew" "" "" "" "" [spread $unnamed]]
        if {$high > $insertion_limit} {
            lappend failures [format "%s insertion delay %.1f ps is above %g ps" $clock $high $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew outside the schedule %.1f ps is above %g ps, between %s and %s" $clock \
                                  $skew $skew_limit [lindex $free 0 1] [lindex $free end 1]]
        }
        continue
    }

    set values {}
    set adjusted {}
    set scheduled 0
    foreach sink [dict get $latency $clock] {
        lassign $sink name value pin
        set offset [scheduled_offset $clock $name]
        if {$offset ne ""} {
            incr scheduled
            lappend scheduled_pins $pin
            if {abs($offset) > $offset_limit} {
                lappend failures "$name is scheduled $offset ps, beyond +-$offset_limit"
            }
        } else {
            set offset 0
        }
        lappend values $value
        lappend adjusted [list [expr {$value - $offset}] $name]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set adjusted [lsort -real -index 0 $adjusted]
    set skew [expr {[lindex $adjusted end 0] - [lindex $adjusted 0 0]}]
    puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.0f %10.1f %8.0f %9d" $clock [llength $values] $low $mean $high \
              $insertion_limit $skew $skew_limit $scheduled]
    puts [format "RESULT %s %s insertion_max %.1f insertion_min %.1f insertion_mean %.1f skew %.1f" \
              $clock $corner $high $low $mean $skew]
    if {$high > $insertion_limit} {
        lappend failures [format "%s insertion delay %.1f ps is above %g ps, at %s" $clock $high $insertion_limit \
                              [lindex [lsort -real -index 1 [dict get $latency $clock]] end 0]]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew outside the schedule %.1f ps is above %g ps, between %s and %s" $clock $skew \
                              $skew_limit [lindex $adjusted 0 1] [lindex $adjusted end 1]]
    }
}

# Offset groups of clk_ch, against the mean of its other sinks
if {[dict size $channel_groups]} {
    puts [format "%-10s %-24s %6s %8s %8s %8s %8s" clock "offset group" sinks min mean max offset]
    dict for {clock lines} $channel_groups {
        puts [join $lines "\n"]
    }
}

# Every entry must name a sink
set index 0
foreach entry $schedule {
    if {[lindex $hits $index] == 0} {
        lappend failures "schedule entry '$entry' matches no clock sink"
    }
    incr index
}
foreach name $offset_names {
    if {![dict exists $offset_hits $name]} {
        lappend failures "offset name '$name' of the partition's sign-off configuration matches no clk_ch sink"
    }
}

# Port registers at most 170 ps after the clk_ch pin
if {[dict size $port_registers]} {
    set clocked {}
    dict for {register ports} $port_registers {
        set pin $register/CLK
        if {![dict exists $sink_latency $pin]} {
            lappend failures "port register $register has no clocked pin CLK"
            continue
        }
        lassign [dict get $sink_latency $pin] clock value
        if {$clock ne "clk_ch"} {
            lappend failures "port register $register, behind [lindex $ports 0], is clocked by $clock"
        }
        lappend clocked [list $value $register [lindex $ports 0]]
        if {$value > $port_register_limit} {
            lappend failures [format "port register %s, behind %s, is clocked %.1f ps after the clk_ch pin, above %g ps" \
                                  $register [lindex $ports 0] $value $port_register_limit]
        }
    }
    set clocked [lsort -real -index 0 $clocked]
    if {[llength $clocked]} {
        puts [format "Port registers: %d, %.1f to %.1f ps after the clk_ch pin (limit %g ps), latest %s behind %s" \
                  [llength $clocked] [lindex $clocked 0 0] [lindex $clocked end 0] $port_register_limit \
                  [lindex $clocked end 1] [lindex $clocked end 2]]
        puts [format "RESULT clk_ch %s port_registers %d latency_min %.1f latency_max %.1f" $corner [llength $clocked] \
                  [lindex $clocked 0 0] [lindex $clocked end 0]]
    }
}

# Trunk of clk_core to each partition's pin
if {[dict size $trunk_ends]} {
    set trunk {}
    puts [format "%-12s %-44s %8s" partition "first load of clk_core" latency]
    dict for {partition loads} $trunk_ends {
        set latest ""
        foreach load $loads {
            set found [pin_latency $load]
            if {![llength $found] || [lindex $found 0] ne "clk_core"} {
                lappend failures "[get_full_name $load] takes no clk_core"
                continue
            }
            puts [format "%-12s %-44s %8.1f" $partition [get_full_name $load] [lindex $found 1]]
            if {$latest eq "" || [lindex $found 1] > $latest} {
                set latest [lindex $found 1]
            }
        }
        if {$latest eq ""} {
            continue
        }
        lappend trunk $latest
        if {$latest > $trunk_limit} {
            lappend failures [format "clk_core trunk reaches %s at %.1f ps, above %g ps" $partition $latest $trunk_limit]
        }
    }
    if {[llength $trunk]} {
        puts [format "RESULT clk_core %s trunk_min %.1f trunk_max %.1f" $corner [tcl::mathfunc::min {*}$trunk] \
                  [tcl::mathfunc::max {*}$trunk]]
    }
}

# Sinks of the top by unit, the partitions' together
if {$level eq "huchen_ge"} {
    set groups [dict create]
    dict for {clock clock_sinks} $latency {
        foreach sink $clock_sinks {
            lassign $sink name value
            if {[regexp {^u_channel[0-7]/} $name]} {
                set unit "partitions"
            } elseif {[llength [split $name /]] < 3} {
                set unit "top level"
            } else {
                regsub -all {\[[0-9]+\]} [lindex [split $name /] 0] {[*]} unit
            }
            dict lappend groups [list $clock $unit] $value
        }
    }
    puts [format "%-10s %-28s %6s %8s %8s %8s" clock "sinks by unit" sinks min mean max]
    foreach key [lsort [dict keys $groups]] {
        set values [dict get $groups $key]
        puts [format "%-10s %-28s %6d %8.1f %8.1f %8.1f" {*}$key [llength $values] [tcl::mathfunc::min {*}$values] \
                  [mean $values] [tcl::mathfunc::max {*}$values]]
    }
}

# No offset at a port register: nothing scheduled may be timed from a data input or to a data output
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
    if {[regexp {^(clk_|scan_|test_mode$|rst_)} [get_full_name $port]]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    } else {
        lappend data_outputs $port
    }
}
if {[llength $scheduled_pins]} {
    set cells [get_cells -of_objects $scheduled_pins]

    # A later search frees the path ends of the one before, so each is read at once
    set found 0
    set examples {}
    foreach direction {to from} {
        if {$direction eq "to"} {
            set ends [find_timing_paths -from $data_inputs -to $cells -path_delay min_max -group_path_count 1000]
        } else {
            set ends [find_timing_paths -from $cells -to $data_outputs -path_delay min_max -group_path_count 1000]
        }
        foreach end $ends {
            if {$found < 5} {
                lappend examples "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            }
            incr found
        }
    }
    puts "Scheduled cells: [llength $cells], $found paths to or from data ports"
    if {$found} {
        lappend failures "a scheduled sink is a port register: $found paths to or from data ports, such as\
                          [join $examples {; }]"
    }
}

if {$selftest} {
    set expected 0
    set patterns {{*beyond +-*} {*is a port register*} {*matches no clock sink*} {*matches no clk_ch sink*}}
    if {$level eq "huchen_channel"} {
        lappend patterns {*after the clk_ch pin, above*}
    } else {
        lappend patterns {*trunk reaches*}
    }
    foreach pattern $patterns {
        set match [lsearch -inline -glob $failures $pattern]
        if {$match ne ""} {
            puts "  expected failure: $match"
            incr expected
        }
    }
    if {$expected == [llength $patterns]} {
        puts "PASS clock tree self-test"
        exit 0
    }
    puts "FAIL clock tree self-test: [expr {[llength $patterns] - $expected}] of the bad inputs passed"
    exit 1
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FAIL clock tree $level $corner"
    exit 1
}
puts "PASS clock tree $level $corner"
