# Landing checks on the placed partition

# Read the views, without the kit's known Liberty warnings
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Read the constraints and fail on any message, such as an object that matches nothing
puts "Reading $::env(SDC_FILE)"
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
set sdc_messages [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $sdc_report]
if {$read_error} {
  puts "FAIL constraints: $message"
  incr failures
} elseif {$sdc_messages > 0} {
  puts "FAIL constraints: $sdc_messages warnings or errors while reading"
  incr failures
} else {
  puts "PASS constraints read cleanly"
}
source $::env(SET_RC_TCL)

# Look for unconstrained endpoints, unclocked registers, loops and bad generated clocks
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock
set setup_report [sta::redirect_string_end]

# The scan inputs are test-only paths in func mode, so a chain's first scan input, which only a scan_in
# port reaches, is left unconstrained by design. Any other unconstrained endpoint is a fault.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set excepted 0
foreach line [split $endpoint_report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne "" && ![regexp {unconstrained endpoints} $line]} {
      append setup_report "$line\n"
    }
    continue
  }
  set pin [sta::find_pin $name]
  set starts [expr {$pin eq "NULL" ? {} : [get_full_name [get_fanin -to $pin -startpoints_only]]}]
  set others [lsearch -all -inline -not -glob $starts {scan_in\[*\]}]
  if {[string match */SI $name] && [llength $starts] && ![llength $others]} {
    incr excepted
  } else {
    append setup_report "unconstrained endpoint $name\n"
  }
}
puts "Unconstrained scan inputs behind the scan_in exception: $excepted"
if {[string trim $setup_report] != ""} {
  puts $setup_report
  puts "FAIL check_setup reports problems"
  incr failures
} else {
  puts "PASS check_setup is clean"
}

# Legalize a globally placed database in memory, then check every placement
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE) == 1} {
  detailed_placement
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
} else {
  puts "PASS check_placement is clean"
}

# Check that each memory is placed inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_errors 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "FAIL macro $name is not placed"
    incr macro_errors
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr macro_errors
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr macro_errors
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      puts "FAIL macro $name overlaps [$other getName]"
      incr macro_errors
    }
  }
}
if {$macro_errors > 0} {
  incr failures
} else {
  puts "PASS [llength $macros] macros placed legally"
}

# Check that no cell overlaps a macro
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set box2 [$macro getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
if {$overlaps > 0} {
  puts "FAIL $overlaps cells overlap a macro"
  incr failures
} else {
  puts "PASS no cell overlaps a macro"
}

# Check that every supply pin is on its net and each net reaches the grid pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL $unconnected supply pins are unconnected"
  incr failures
} else {
  puts "PASS every supply pin is connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
    incr failures
  } else {
    puts "PASS power grid $net"
  }
}

if {$failures > 0} {
  utl::error FLW 20 "$failures landing checks failed"
}
puts "All landing checks passed"
