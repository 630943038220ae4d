# Views of a finished level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL views: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting DESIGN_NAME]
set corner [setting SIGNOFF_ROLE]
set mode [setting VIEWS_MODE]
set views [setting VIEWS_DIR]
set database [setting VIEWS_DATABASE]
set sdc [setting VIEWS_SDC]
set spef $views/${level}_$corner.spef
file mkdir $views
puts "Views of $level at $corner, $mode mode, from $database"

# Keep the supply pins' shapes on the grid's top layer alone. The writer also takes the rails and the
# lower straps of the supply nets, which the chip grid cannot reach and the obstructions already cover.
proc supply_pins_on {path layer} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set pin {}
  set dropped 0
  foreach line $lines {
    if {![llength $pin] && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [list $line]
      continue
    }
    if {![llength $pin]} {
      lappend kept $line
      continue
    }
    lappend pin $line
    if {![regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $name]\\s*\$" $line]} continue
    if {![regexp {USE\s+(POWER|GROUND)} [join $pin "\n"]]} {
      lappend kept {*}$pin
      set pin {}
      continue
    }
    set on_layer 1
    foreach pin_line $pin {
      if {[regexp {^\s*LAYER\s+(\S+)} $pin_line -> shape_layer]} {
        set on_layer [expr {$shape_layer eq $layer}]
        if {!$on_layer} continue
      } elseif {[regexp {^\s*(RECT|POLYGON)} $pin_line] && !$on_layer} {
        incr dropped
        continue
      } elseif {![regexp {^\s*(RECT|POLYGON)} $pin_line]} {
        set on_layer 1
      }
      lappend kept $pin_line
    }
    set pin {}
  }
  set target [open $path w]
  puts -nonewline $target [join $kept "\n"]
  close $target
  puts "Supply pins of [file tail $path] on $layer alone: $dropped shapes below it dropped"
}

# Read the level at one corner
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $database
set ::env(SIGNOFF_ROLE) $corner
source $::env(SET_RC_TCL)

# Extract the routed wires once a corner, in the func session
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $level.totCap
  puts "Wrote [file tail $spef]"
}
read_spef $spef

# Keep the driving cells apart, since write_timing_model would count them into every arc
set source [open $sdc]
set constraints [read $source]
close $source
set drivers {}
set stripped [file join $::env(OBJECTS_DIR) views_${mode}_$corner.sdc]

# Copy the files that the constraints source from their own folder beside the copy
foreach support [glob -nocomplain [file join [file dirname $sdc] *.tcl]] {
  file copy -force $support $::env(OBJECTS_DIR)
}
set target [open $stripped w]
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    lappend drivers $line
  } else {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

if {$mode eq "func"} {
  # Liberty of this corner, and the mean register latency that the level above balances to
  write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
  puts "Wrote ${level}_$corner.lib"
  set latency [open $views/${level}_latency_$corner.tcl w]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set mean [mean_clock_arrival $clock]
    puts $latency "set ::partition_latency($clock,$corner) $mean"
    puts "Mean $clock latency at $corner: $mean ps"
  }
  close $latency

  # Clock latency at this corner: the level's registers, then each register file's and partition's clock pins
  set report [open $views/${level}_clocks_$corner.txt w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values [lmap {pin corners} $pins {expr {[lindex [dict values $corners] 0] * 1e12}}]
    puts $report [format "registers %s %d %.1f %.1f %.1f" $clock [llength $values] [tcl::mathfunc::min {*}$values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_* || ref_name == huchen_channel" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        puts $report [format "pin %s %s %.1f" [get_full_name $pin] $clock [expr {[lindex [dict values $corners] 0] * 1e12}]]
      }
    }
  }
  close $report

  # Abstract and netlist once
  if {$corner eq "slow"} {
    source $::env(SCRIPTS_DIR)/util.tcl
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    supply_pins_on $views/$level.lef $::env(GRID_PIN_LAYER)
    puts "Wrote $level.lef"
    write_verilog -remove_cells [find_physical_only_masters] $views/$level.v
    puts "Wrote $level.v"
  }
}

# Constraints of the mode as read here, with the driving cells back
foreach line $drivers {
  eval $line
}
write_sdc -no_timestamp $views/${level}_$corner.$mode.sdc
puts "Wrote ${level}_$corner.$mode.sdc"
