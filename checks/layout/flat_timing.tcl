# Flat timing across the hierarchy

set check_name "flat timing"

# Self-tests: the same constraints with every clock ten times faster must fail setup, and the top
# without its partitions' exceptions must fail setup on a crossing between clk_core and a clk_chN
set selftest [expr {[info exists ::env(FLAT_SELFTEST)] ? $::env(FLAT_SELFTEST) : ""}]
if {$selftest eq "1"} {
    set selftest clocks
}
if {$selftest ni {"" 0 clocks exceptions}} {
    puts "FAIL flat timing self-test: FLAT_SELFTEST=$selftest is neither clocks nor exceptions"
    exit 1
}
if {$selftest eq "0"} {
    set selftest ""
}
if {$selftest eq "exceptions" && (![info exists ::env(FLAT_LEVEL)] || $::env(FLAT_LEVEL) ne "huchen_ge")} {
    puts "FAIL flat timing self-test: the partitions' exceptions are tested at the top only"
    exit 1
}
if {$selftest eq "exceptions"} {
    set work $::env(FLAT_WORK)
    file mkdir $work
    set partition_sdc [expr {[info exists ::env(FLAT_PARTITION_SDC)] ? $::env(FLAT_PARTITION_SDC) :
                             [file join [file dirname [info script]] .. .. constraints huchen_channel.func.sdc]}]
    set handle [open $partition_sdc]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set kept {}
    set removed 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|shift_tree_crossings)\M} $line]} {
            incr removed
            continue
        }
        lappend kept $line
    }
    set ::env(FLAT_PARTITION_SDC) [file join $work [file rootname [file tail $partition_sdc]].no_exceptions.sdc]
    set handle [open $::env(FLAT_PARTITION_SDC) w]
    puts $handle [join $kept "\n"]
    close $handle
    puts "Self-test: $removed exceptions taken out of the partition constraints in $::env(FLAT_PARTITION_SDC)"
}
if {$selftest eq "clocks"} {
    set work $::env(FLAT_WORK)
    file mkdir $work
    set handle [open $::env(FLAT_SDC)]
    set text [read $handle]
    close $handle
    set count 0
    set faster {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*create_clock .*-period )([0-9.]+)(.*)$} $line -> head period tail]} {
            set line "$head[expr {$period / 10.0}]$tail"
            if {[regexp {^(.*-waveform \{)([0-9. ]+)(\}.*)$} $line -> head edges tail]} {
                set line "$head[lmap edge $edges {expr {$edge / 10.0}}]$tail"
            }
            incr count
        }
        lappend faster $line
    }
    set text [join $faster "\n"]
    set ::env(FLAT_SDC) [file join $work [file rootname [file tail $::env(FLAT_SDC)]].fast.sdc]
    set handle [open $::env(FLAT_SDC) w]
    puts -nonewline $handle $text
    close $handle
    puts "Self-test: $count clocks ten times faster in $::env(FLAT_SDC)"
}

source [file join [file dirname [info script]] flat_load.tcl]

# Slack of both checks
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
puts [format "RESULT %s %s %s setup_wns %.2f setup_tns %.1f hold_wns %.2f hold_tns %.1f" $level $mode $corner \
          [expr {min($setup_worst, 0)}] $setup_total [expr {min($hold_worst, 0)}] $hold_total]
puts [format "worst setup slack %.2f ps, worst hold slack %.2f ps" $setup_worst $hold_worst]
if {$setup_worst > 1e6 || $hold_worst > 1e6} {
    puts "FAIL flat timing $level $mode $corner: no constrained path"
    exit 1
}
if {$level eq "huchen_ge"} {
    set clock_failures [check_partition_clocks]
    if {[llength $clock_failures]} {
        foreach failure $clock_failures {
            puts "FAIL $failure"
        }
        puts "FAIL flat timing $level $mode $corner: partition clocks"
        exit 1
    }
}

# Count the missing endpoints by where their paths start and end, the top or a partition
proc block_of {pin} {
    if {[regexp {^(u_channel[0-7])/} [get_full_name $pin] -> partition]} {
        return $partition
    }
    return top
}
proc unit_of {pin} {
    set parts [split [get_full_name $pin] /]
    set depth [expr {[regexp {^u_channel[0-7]$} [lindex $parts 0]] ? 2 : 1}]
    if {[llength $parts] <= $depth} {
        return [expr {$depth == 2 ? "[lindex $parts 0] ports" : "ports"}]
    }
    regsub -all {\[[0-9]+\]} [join [lrange $parts 0 [expr {$depth - 1}]] /] {[*]} unit
    regsub {^u_channel[0-7]/} $unit {u_channel*/} unit
    return $unit
}
proc count_misses {kind} {
    set classes [dict create]
    set pairs [dict create]
    set ends [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        dict incr pairs "[unit_of [get_property $end startpoint]] to [unit_of [get_property $end endpoint]]"
        set from [block_of [get_property $end startpoint]]
        set to [block_of [get_property $end endpoint]]
        if {$::level eq "huchen_channel"} {
            set class "the partition"
        } elseif {$from eq "top" && $to eq "top"} {
            set class "top to top"
        } elseif {$from eq "top"} {
            set class "top to a partition"
        } elseif {$to eq "top"} {
            set class "a partition to the top"
        } elseif {$from eq $to} {
            set class "inside a partition"
        } else {
            set class "a partition to another"
        }
        set slack [get_property $end slack]
        if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 1]} {
            set example "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            set count [expr {[dict exists $classes $class] ? [lindex [dict get $classes $class] 0] : 0}]
            dict set classes $class [list $count $slack $example]
        }
        dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
    }
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    puts "$check misses: [llength $ends] endpoints"
    dict for {class values} $classes {
        lassign $values count slack example
        puts [format "  %-24s %6d endpoints, worst %.2f ps, from %s" $class $count $slack $example]
        puts [format "RESULT %s %s %s %s_misses \"%s\" %d worst %.2f" $::level $::mode $::corner $check $class $count $slack]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $pairs]
    puts "$check misses by unit, the [expr {min(12, [dict size $pairs])}] largest of [dict size $pairs]:"
    foreach {pair count} [lrange $ranked 0 23] {
        puts [format "  %6d  %s" $count $pair]
    }
}

# Show the worst endpoints of a failing check
set failed 0
if {$setup_worst < 0} {
    report_checks -path_delay max -format end -group_path_count 5
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    if {$selftest eq ""} {
        count_misses max
    }
    set failed 1
}
if {$hold_worst < 0} {
    report_checks -path_delay min -format end -group_path_count 5
    report_checks -path_delay min -digits 1
    if {$selftest eq ""} {
        count_misses min
    }
    set failed 1
}
if {$selftest eq "clocks"} {
    if {$setup_worst < 0} {
        puts "PASS flat timing self-test: setup fails with the faster clocks"
        exit 0
    }
    puts "FAIL flat timing self-test: setup passes with clocks ten times faster"
    exit 1
}
if {$selftest eq "exceptions"} {
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set clocks [list [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]]]
    puts "Self-test: worst setup path from [get_full_name [get_property $worst startpoint]] ([lindex $clocks 0])\
          to [get_full_name [get_property $worst endpoint]] ([lindex $clocks 1])"
    if {$setup_worst < 0 && [lindex $clocks 0] ne [lindex $clocks 1] &&
        [llength [lsearch -all -regexp $clocks {^(clk_core|clk_ch[0-7])$}]] == 2} {
        puts "PASS flat timing self-test: setup fails on a partition crossing without the partition's exceptions"
        exit 0
    }
    puts "FAIL flat timing self-test: without the partition's exceptions setup does not fail on a partition crossing"
    exit 1
}
if {$failed} {
    puts "FAIL flat timing $level $mode $corner"
    exit 1
}
puts "PASS flat timing $level $mode $corner"
