# Scan shift mode: hold between clock trees
#
# In shift mode every clock mux selects scan_clk, so the registers of trees that are
# asynchronous in function (clk_core, clk_ch, clk_cfg) share one clock, and the
# functional crossings between them are timed as if synchronous. The trees are not
# balanced against each other (each is balanced on its own, to its own pin), so these
# crossings can miss hold by the difference of two insertion delays.
#
# While shifting, a scan flop with its scan enable at 1 loads its scan input and not
# its data input, and no chain crosses from one tree to another (the chains are
# stitched per clock net). A path from one tree into the data input of such a flop on
# another tree is therefore not captured in shift mode. shift_tree_crossings declares
# exactly those paths false for hold:
#   - the trees are traced from the clock muxes' outputs through buffers, inverters and
#     clock gates to the register clock pins;
#   - a target is the data input D of a register whose scan enable SE reads a constant 1
#     under this mode's case analysis, so the proof is evaluated on the netlist at every
#     read of the constraints;
#   - a target is also the data input of a synchronizer's first stage (the u_stage1 flop of
#     sync_cell, a DFFHQN cell with no scan), which samples the other tree asynchronously
#     in function by design (its crossing has no hold check in func either), is in no
#     chain, and whose second stage resolves a value taken early or late;
#   - scan inputs, enables, macro pins and every other register stay timed.
# Setup on these paths stays timed at the shift period. A clock cell of a kind not
# listed below, a root that is missing, or a tree whose scan flops have no scan enable
# at 1 stops the read with an error, so the exception never stands unproven. A tree
# without any scan flop (a netlist from before scan insertion) gets no exception.

namespace eval ::shift_crossings {
    variable registers {SDF* DFF* ASYNC_DFF* DHL* DLL*}
    variable passing {BUF* INV* HB* CKINV*}
    variable gates {ICG*}

    proc matches {name patterns} {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return 1 }
        }
        return 0
    }

    proc output_pins {cell} {
        set found {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "output"} { lappend found $pin }
        }
        return $found
    }

    # The register cells clocked through one root pin, and the other sinks it reaches
    proc trace {root} {
        variable registers
        variable passing
        variable gates
        set cells {}
        set leaves {}
        set queue [list $root]
        set seen [dict create]
        while {[llength $queue]} {
            set pin [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} { continue }
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load direction] ne "input"} { continue }
                set cell [get_cells -of_objects $load]
                set key [get_full_name $cell]
                if {[dict exists $seen $key]} { continue }
                dict set seen $key 1
                set reference [get_property $cell ref_name]
                if {[matches $reference $registers]} {
                    lappend cells $cell
                } elseif {[matches $reference $passing] || [matches $reference $gates]} {
                    lappend queue {*}[output_pins $cell]
                } elseif {[string match fakeregfile* $reference] || $reference eq "huchen_channel"} {
                    lappend leaves $key
                } else {
                    error "shift_tree_crossings: clock cell $key ($reference) is of no known kind"
                }
            }
        }
        return [list $cells $leaves]
    }

    # The D pin of a register whose SE pin is a constant 1, or of a synchronizer's first
    # stage, with its kind; or nothing
    proc excepted_data_pin {cell} {
        set data ""
        set has_enable 0
        set enabled 0
        foreach pin [get_pins -of_objects $cell] {
            switch -- [get_property $pin lib_pin_name] {
                D  { set data $pin }
                SE {
                    set has_enable 1
                    set enabled [expr {[sta::pin_sim_logic_value $pin] eq "1"}]
                }
            }
        }
        if {$data eq ""} { return {} }
        if {$enabled} { return [list $data shifting] }
        if {$has_enable} { return [list "" scan] }
        if {!$has_enable && [string match */u_stage1 [get_full_name $cell]]
            && [string match DFFHQN* [get_property $cell ref_name]]} {
            return [list $data synchronizer]
        }
        return {}
    }
}

# roots: clock mux output pins, one a tree. Declares hold false from every other tree's
# registers into the data inputs of each tree's shifting scan flops and synchronizer first stages.
proc shift_tree_crossings {roots} {
    set trees {}
    foreach root $roots {
        set pin [get_pins -quiet $root]
        if {$pin eq ""} { error "shift_tree_crossings: no clock root $root" }
        lassign [::shift_crossings::trace $pin] cells leaves
        set targets {}
        set kinds [dict create shifting 0 synchronizer 0]
        set timed 0
        set scan 0
        foreach cell $cells {
            set excepted [::shift_crossings::excepted_data_pin $cell]
            if {![llength $excepted]} {
                incr timed
            } elseif {[lindex $excepted 1] eq "scan"} {
                incr timed
                incr scan
            } else {
                lappend targets [lindex $excepted 0]
                dict incr kinds [lindex $excepted 1]
            }
        }
        set scan [expr {$scan + [dict get $kinds shifting]}]
        if {$scan == 0} {
            # A netlist from before scan insertion has no scan flop: nothing shifts, so nothing is excepted
            puts "shift_tree_crossings: $root: no scan flop (a netlist before scan insertion), nothing excepted"
            lappend trees [list $root $cells {}]
            continue
        }
        if {![dict get $kinds shifting]} { error "shift_tree_crossings: no register behind $root has its scan enable at 1" }
        puts "shift_tree_crossings: $root: [llength $cells] registers, [dict get $kinds shifting] shifting data inputs, [dict get $kinds synchronizer] synchronizer first stages, $timed registers left timed, [llength $leaves] other sinks"
        lappend trees [list $root $cells $targets]
    }
    foreach tree $trees {
        lassign $tree root cells targets
        set sources {}
        foreach other $trees {
            if {[lindex $other 0] ne $root} { lappend sources {*}[lindex $other 1] }
        }
        if {[llength $sources] && [llength $targets]} {
            # data inputs that a shifting flop does not load, and synchronizers' first stages,
            # from the registers of the other trees
            set_false_path -hold -from $sources -to $targets
        }
    }
}
