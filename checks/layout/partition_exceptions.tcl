# Partition exceptions in a flat session

# The partition's constraints are read once for each instance in an interpreter of their own, whose
# commands are the ones below. Clocks, port delays, loads and derates are left to the top's
# constraints, which the flat session has read. Only the timing exceptions are applied, with each
# partition port taken as the instance's pin and each partition clock as the top clock that reaches
# that pin. A command of any other kind stops the read, so no exception is lost unseen.
namespace eval ::partition_exceptions {
    variable skipped {
        create_clock set_clock_uncertainty set_clock_transition set_clock_latency set_driving_cell
        set_load set_input_transition set_timing_derate set_input_delay set_output_delay
    }
    variable exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
    variable queries {get_pins get_cells get_nets}
    variable passed {get_lib_cells get_property get_full_name get_name sta::pin_sim_logic_value}

    proc fail {text} {
        variable instance
        error "partition constraints of $instance: $text"
    }

    proc is_object {word kind} {
        return [regexp "^_\[0-9a-f\]+_p_$kind\$" $word]
    }

    # The instance's own pins, which stand for the partition's ports
    proc boundary_pins {patterns filter quiet} {
        variable instance
        set found {}
        foreach pattern $patterns {
            set pins [get_pins -quiet "$instance/$pattern"]
            if {![llength $pins] && !$quiet} {
                fail "port $pattern matches no pin of $instance"
            }
            if {$filter ne ""} {
                set pins [get_pins -quiet -filter $filter "$instance/$pattern"]
            }
            lappend found {*}$pins
        }
        return $found
    }

    proc get_ports {args} {
        set filter ""
        set quiet 0
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -quiet { set quiet 1 }
                -filter { set filter [lindex $args [incr index]] }
                default {
                    if {[string match -* $word]} {
                        fail "get_ports $word is not understood"
                    }
                    lappend patterns {*}$word
                }
            }
        }
        return [boundary_pins $patterns $filter $quiet]
    }

    proc all_inputs {} {
        return [boundary_pins * "direction == input" 0]
    }

    proc all_outputs {} {
        return [boundary_pins * "direction == output" 0]
    }

    # Names inside the partition are taken below the instance
    proc query {command args} {
        variable instance
        if {"-of_objects" in $args} {
            return [$command {*}$args]
        }
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -quiet - -regexp - -nocase { lappend options $word }
                -filter { lappend options $word [lindex $args [incr index]] }
                default {
                    if {[string match -* $word]} {
                        fail "$command $word is not understood"
                    }
                    foreach pattern $word {
                        lappend patterns "$instance/$pattern"
                    }
                }
            }
        }
        return [$command {*}$options {*}$patterns]
    }

    # A partition clock is taken as the top clock on the port that drives its pin, or else as the top
    # clock of its own name. Arrivals are not found until the session times, so check_partition_clocks
    # confirms each choice then.
    proc create_clock {args} {
        variable clock_map
        variable clock_pins
        set name ""
        set sources {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -name { set name [lindex $args [incr index]] }
                -period - -waveform { incr index }
                -add { }
                default { lappend sources {*}$word }
            }
        }
        if {[llength $sources] != 1 || ![is_boundary [lindex $sources 0]]} {
            fail "create_clock [join $args] is not on one port"
        }
        set pin [lindex $sources 0]
        if {$name eq ""} {
            set name [get_name $pin]
        }
        set clock ""
        set net [get_nets -quiet -of_objects $pin]
        set port [::get_ports -quiet [get_full_name $net]]
        if {[llength $port] == 1} {
            foreach candidate [all_clocks] {
                if {[get_full_name $port] in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
                    set clock [get_name $candidate]
                }
            }
        }
        if {$clock eq "" && [llength [::get_clocks -quiet $name]]} {
            set clock $name
        }
        dict set clock_map $name $clock
        lappend clock_pins [list $pin $name $clock]
        puts "  clock $name at [get_full_name $pin]: [expr {$clock eq "" ? "no clock of the flat session" : $clock}]"
        skip create_clock
    }

    proc get_clocks {args} {
        variable clock_map
        set names {}
        foreach word $args {
            if {[string match -* $word]} {
                fail "get_clocks $word is not understood"
            }
            foreach name $word {
                if {![dict exists $clock_map $name] || [dict get $clock_map $name] eq ""} {
                    fail "clock $name has no clock of the flat session"
                }
                lappend names [dict get $clock_map $name]
            }
        }
        return [::get_clocks $names]
    }

    proc skip {command args} {
        variable skip_count
        dict incr skip_count $command
    }

    # The partition's case values must hold in the flat session too, at the loads inside the instance
    proc set_case_analysis {value objects} {
        foreach pin $objects {
            set name [get_full_name $pin]
            set loads {}
            foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
                if {[get_property $load direction] eq "input"} {
                    lappend loads $load
                }
            }
            if {![llength $loads]} {
                fail "case analysis on $name: no load inside the instance"
            }
            foreach load $loads {
                set found [sta::pin_sim_logic_value $load]
                if {$found ne $value} {
                    fail "case analysis $value on $name reads $found at [get_full_name $load] in the flat session"
                }
            }
        }
        skip set_case_analysis
    }

    # A pin name for the log
    proc describe {objects} {
        set names {}
        foreach object $objects {
            if {[is_object $object Clock]} {
                lappend names [get_name $object]
            } else {
                lappend names [get_full_name $object]
            }
        }
        if {[llength $names] > 4} {
            return "\{[join [lrange $names 0 2] { }] ... ([llength $names] objects)\}"
        }
        return "\{[join $names { }]\}"
    }

    proc is_boundary {object} {
        variable instance
        return [expr {[is_object $object Pin] && [string equal [file dirname [get_full_name $object]] $instance]
                      && [get_property $object is_hierarchical]}]
    }

    # A path from or to a partition port passes the instance's pin in the flat session
    proc exception {command args} {
        variable applied
        set options {}
        set points [dict create from {} entry {} through {} exit {} to {}]
        set shown {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {![regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge kind]} {
                lappend options $word
                if {$word eq "-comment"} {
                    lappend options [lindex $args [incr index]]
                } else {
                    lappend shown $word
                }
                continue
            }
            set objects [lindex $args [incr index]]
            set boundary 0
            foreach object $objects {
                if {![is_object $object (Pin|Instance|Net|Clock)]} {
                    fail "$command $word $object is no object"
                }
                incr boundary [is_boundary $object]
            }
            if {$kind ne "through" && $boundary == [llength $objects]} {
                set word "-${edge}through"
                set kind [expr {$kind eq "from" ? "entry" : "exit"}]
            } elseif {$kind ne "through" && $boundary} {
                fail "$command $word mixes ports with other objects"
            }
            dict lappend points $kind $word $objects
            lappend shown $word [describe $objects]
        }
        set ordered {}
        foreach kind {from entry through exit to} {
            lappend ordered {*}[dict get $points $kind]
        }
        ::$command {*}$options {*}$ordered
        lappend applied "$command [join $shown]"
    }

    # The port-budget helpers only serve delays, which are the top's
    proc source_file {child file} {
        if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} {
            $child eval {
                proc at_mean_arrival {clock} { return [list -clock $clock] }
                proc mean_clock_arrival {clock {corner ""}} { return 0.0 }
            }
            return
        }
        $child eval [list ::read_file $file]
    }
}

proc apply_partition_exceptions {sdc instance} {
    namespace eval ::partition_exceptions {
        set clock_map {}
        set skip_count {}
        set applied {}
    }
    if {![info exists ::partition_exceptions::clock_pins]} {
        set ::partition_exceptions::clock_pins {}
    }
    set ::partition_exceptions::instance $instance
    set child [interp create]
    $child eval {
        rename source ::read_file
        namespace eval sta {}
    }
    foreach command $::partition_exceptions::skipped {
        $child alias $command ::partition_exceptions::skip $command
    }
    foreach command $::partition_exceptions::exceptions {
        $child alias $command ::partition_exceptions::exception $command
    }
    foreach command $::partition_exceptions::queries {
        $child alias $command ::partition_exceptions::query $command
    }
    foreach command $::partition_exceptions::passed {
        $child alias $command ::$command
    }
    foreach command {get_ports all_inputs all_outputs get_clocks set_case_analysis} {
        $child alias $command ::partition_exceptions::$command
    }
    $child alias create_clock ::partition_exceptions::create_clock
    $child alias source ::partition_exceptions::source_file $child
    puts "Partition constraints $sdc on $instance"
    set failed [catch {$child eval [list ::read_file $sdc]} message]
    interp delete $child
    if {$failed} {
        puts "FAIL $::check_name: $message"
        exit 1
    }
    foreach line $::partition_exceptions::applied {
        puts "  $line"
    }
    set skipped 0
    dict for {command count} $::partition_exceptions::skip_count {
        incr skipped $count
    }
    puts "  [llength $::partition_exceptions::applied] exceptions applied, $skipped commands left to the top's constraints"
    return [llength $::partition_exceptions::applied]
}

# Confirm, once the session has timed, that each partition clock is the clock that reaches its pin
proc check_partition_clocks {} {
    set failures {}
    foreach entry $::partition_exceptions::clock_pins {
        lassign $entry pin name clock
        set clocks {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set vertex [lindex [$load vertices] 0]
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> arriving]} {
                        lappend clocks $arriving
                    }
                }
                $paths finish
            }
        }
        set clocks [lsort -unique $clocks]
        if {$clocks ne [lsort -unique [list {*}$clock]]} {
            lappend failures "partition clock $name was taken as '$clock' at [get_full_name $pin], where [expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}] arrives"
        }
    }
    puts "Partition clocks: [llength $::partition_exceptions::clock_pins] checked against their arrivals, [llength $failures] differ"
    return $failures
}
