# Flat timing across the hierarchy

set check_name "flat timing"

# Self-test: the same constraints with every clock ten times faster must fail setup
set selftest [expr {[info exists ::env(FLAT_SELFTEST)] && $::env(FLAT_SELFTEST)}]
if {$selftest} {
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
puts [format "RESULT %s %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $level $mode $corner \
          [expr {min($setup_worst, 0)}] $setup_total [expr {min($hold_worst, 0)}] $hold_total]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_worst $hold_worst]
if {$setup_worst > 1e6 || $hold_worst > 1e6} {
    puts "FAIL flat timing $level $mode $corner: no constrained path"
    exit 1
}

# Show the worst endpoints of a failing check
set failed 0
if {$setup_worst < 0} {
    report_checks -path_delay max -format end -group_path_count 5
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    set failed 1
}
if {$hold_worst < 0} {
    report_checks -path_delay min -format end -group_path_count 5
    report_checks -path_delay min -digits 1
    set failed 1
}
if {$selftest} {
    if {$setup_worst < 0} {
        puts "PASS flat timing self-test: setup fails with the faster clocks"
        exit 0
    }
    puts "FAIL flat timing self-test: setup passes with clocks ten times faster"
    exit 1
}
if {$failed} {
    puts "FAIL flat timing $level $mode $corner"
    exit 1
}
puts "PASS flat timing $level $mode $corner"
