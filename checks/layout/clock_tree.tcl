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

# Sinks: register clock pins and both clock pins of every register file
set sinks [all_registers -clock_pins]
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*"]
foreach memory $memories {
    foreach name {wclk rclk} {
        set pin [get_pins -quiet "[get_full_name $memory]/$name"]
        if {[llength $pin] != 1} {
            puts "FAIL clock tree: [get_full_name $memory] has no pin $name"
            exit 1
        }
        lappend sinks $pin
    }
}
set sinks [lsort -unique $sinks]
puts "Clock sinks: [llength $sinks], register files [llength $memories]"

# Latency of each sink's rising edge, midway between its early and late arrival
worst_slack -max
set latency {}
set unclocked {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    set clock ""
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
            break
        }
        set waveform [[sta::find_clock $clock] waveform]
        set edge_time [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
        lappend times [expr {([$path arrival] - $edge_time) * 1e12}]
    }
    if {[llength $times] != 2} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend latency $clock [list [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}] $pin]
}
if {[llength $unclocked]} {
    puts "FAIL clock tree: [llength $unclocked] sinks have no clock, first [lindex $unclocked 0]"
    exit 1
}

# Self-test: a schedule with an offset beyond the limit, one at a port register and one that names nothing
set selftest [expr {[info exists ::env(CLOCK_SELFTEST)] && $::env(CLOCK_SELFTEST)}]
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
}

# Read the schedule entries that hold at this level: clock pattern, pin pattern, offset
set schedule_file [need_file [setting CLOCK_SCHEDULE [file join [file dirname [info script]] skew_schedule.txt]]]
set schedule {}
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
    if {$entry_level eq "huchen_channel" || $level eq "huchen_ge"} {
        lappend schedule [list $entry_level $clock_pattern $pin_pattern $offset]
    }
}
close $handle
puts "Schedule $schedule_file: [llength $schedule] entries at this level"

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

# Insertion delay and skew of each clock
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

# Every entry must name a sink
set index 0
foreach entry $schedule {
    if {[lindex $hits $index] == 0} {
        lappend failures "schedule entry '$entry' matches no clock sink"
    }
    incr index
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
    foreach direction {to from} {
        if {$direction eq "to"} {
            set ends [find_timing_paths -from $data_inputs -to $cells -path_delay min_max -group_path_count 1000]
        } else {
            set ends [find_timing_paths -from $cells -to $data_outputs -path_delay min_max -group_path_count 1000]
        }
        foreach end $ends {
            set pins [[$end path] pins]
            lappend failures "a scheduled sink is a port register: path from [get_full_name [lindex $pins end]] to [get_full_name [lindex $pins 0]]"
            incr found
        }
    }
    puts "Scheduled cells: [llength $cells], $found paths to or from data ports"
}

if {$selftest} {
    set expected 0
    foreach pattern {{*beyond +-*} {*is a port register*} {*matches no clock sink*}} {
        set match [lsearch -inline -glob $failures $pattern]
        if {$match ne ""} {
            puts "  expected failure: $match"
            incr expected
        }
    }
    if {$expected == 3} {
        puts "PASS clock tree self-test"
        exit 0
    }
    puts "FAIL clock tree self-test: the bad schedule passed"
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
