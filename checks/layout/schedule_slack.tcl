# Skew schedule slack

proc fail {message} {
  puts "FAIL schedule slack: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

set level [setting LEVEL]
set corner [setting SIGNOFF_ROLE]
set threshold [setting SCHEDULE_THRESHOLD 20]
set limit [setting SCHEDULE_LIMIT 150]
set selftest [setting SCHEDULE_SELFTEST 0]
if {$level ni {huchen_channel huchen_ge}} {
  fail "level $level is neither huchen_channel nor huchen_ge"
}
foreach name {DATABASE SPEF SDC SCHEDULE} {
  if {![file readable [setting $name]]} {
    fail "[setting $name] is missing"
  }
}
puts "Skew schedule of $level at $corner: [setting DATABASE]"

# Read the level at one corner
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db [setting DATABASE]
read_spef [setting SPEF]
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Read the partition's mean register latency of this corner
set partitions {}
if {$level eq "huchen_ge"} {
  set latency_file [setting PARTITION_LATENCY]/huchen_channel_latency_$corner.tcl
  if {![file readable $latency_file]} {
    fail "$latency_file is missing"
  }
  source $latency_file
  set partitions [get_cells -quiet -filter "ref_name == huchen_channel" *]
  if {[llength $partitions] != 8} {
    fail "found [llength $partitions] huchen_channel instances, not 8"
  }
}

# Latency of a clock pin in ps, midway between its early and late rising arrival, and its clock
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clock ""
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

# The wire arcs into a clock pin, as {edge arc min max} in seconds
proc pin_wires {pin} {
  set wires {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire"} continue
    foreach arc [$edge timing_arcs] {
      lappend wires [list $edge $arc {*}[$edge arc_delays $arc]]
    }
  }
  $edges finish
  return $wires
}

# Move a set of clock pins by a number of ps: the wire into each pin takes the shift, so the clock
# path keeps its derates and its common part with the other sinks
set scene [sta::cmd_scene]
proc shift_pins {pins ps} {
  foreach pin $pins {
    foreach wire $::wires($pin) {
      lassign $wire edge arc early late
      sta::set_arc_delay $edge $arc $::scene min [expr {$early + $ps * 1e-12}]
      sta::set_arc_delay $edge $arc $::scene max [expr {$late + $ps * 1e-12}]
    }
  }
}

proc restore_pins {pins} {
  foreach pin $pins {
    foreach wire $::wires($pin) {
      lassign $wire edge arc early late
      sta::set_arc_delay $edge $arc $::scene min $early
      sta::set_arc_delay $edge $arc $::scene max $late
    }
  }
}

# Collect the clock sinks below a net, through buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] && ([$master isSequential] || [$master isBlock])} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        lappend sinks [get_full_name $pin]
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend sinks {*}[sinks_below [$out getNet]]
      }
    }
  }
  return $sinks
}

# Sinks: register clock pins, both clock pins of every register file, and each partition's clock pins
set sinks [all_registers -clock_pins]
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile_*"]
foreach memory $memories {
  foreach name {wclk rclk} {
    lappend sinks [get_pins [get_full_name $memory]/$name]
  }
}
set latency {}
set clock_of {}
set kind_of {}
set unclocked 0
foreach pin [lsort -unique $sinks] {
  set name [get_full_name $pin]
  set measured [pin_latency $pin]
  if {![llength $measured]} {
    incr unclocked
    continue
  }
  lassign $measured clock value
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {$reference eq "huchen_channel"} {
    set port [get_property $pin lib_pin_name]
    set partition_clock [expr {$port eq "clk_core" ? "clk_core" : "clk_ch"}]
    if {![info exists ::partition_latency($partition_clock,$corner)]} {
      fail "no mean $partition_clock latency of the partition at $corner"
    }
    set value [expr {$value + $::partition_latency($partition_clock,$corner)}]
    dict set kind_of $name partition
  } elseif {[string match fakeregfile_* $reference]} {
    dict set kind_of $name memory
  } else {
    dict set kind_of $name register
  }
  dict set latency $name $value
  dict set clock_of $name $clock
  set ::pin_object($name) $pin
  set ::wires($name) [pin_wires $pin]
}
puts "Clock sinks: [dict size $latency], $unclocked without a clock"

# Move the registers behind the data inputs 200 ps late, which the checks below must catch
set bad_group {}
if {$selftest} {
  set inputs [get_ports -filter "direction == input" {in_req_data* idx_data*}]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 40 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$end pin]]
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] == 1 && [dict exists $latency [get_full_name $pin]]} {
      lappend bad_group [get_full_name $pin]
    }
  }
  set bad_group [lsort -unique $bad_group]
  if {![llength $bad_group]} {
    fail "self-test found no register behind a data input"
  }
  shift_pins $bad_group 200
  sta::worst_slack_cmd max
  foreach name $bad_group {
    set ::wires($name) [pin_wires $::pin_object($name)]
    dict set latency $name [lindex [pin_latency $::pin_object($name)] 1]
  }
  puts "Self-test: [llength $bad_group] registers behind data inputs moved 200 ps late"
}

# Mean of each clock over its own registers, as the port budgets count it
set clocks {}
dict for {name value} $latency {
  if {[dict get $kind_of $name] eq "register"} {
    dict lappend clocks [dict get $clock_of $name] $value
  }
}
set clock_mean {}
dict for {clock values} $clocks {
  dict set clock_mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Clock %s: %d registers, mean %.1f ps" $clock [llength $values] [dict get $clock_mean $clock]]
}

# Groups: {kind name intended {pins}}, split by clock below
set groups {}

# schedule entries of this level
set source [open [setting SCHEDULE]]
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    fail "[setting SCHEDULE] line $number is not understood: $line"
  }
  lassign $line entry_level clock_pattern pattern offset
  if {$entry_level ne $level} continue
  set pins {}
  dict for {name value} $latency {
    if {[string match $pattern $name] && [string match $clock_pattern [dict get $clock_of $name]]} {
      lappend pins $name
    }
  }
  if {![llength $pins]} {
    fail "schedule entry '$line' matches no clock sink"
  }
  lappend groups [list schedule $pattern $offset $pins]
}
close $source

# sign-off offsets: each [[timing.offset]] entry of the level's configuration, by instance name
if {[info exists ::env(SCHEDULE_TOML)]} {
  set source [open $::env(SCHEDULE_TOML)]
  set table ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*\[\[?([^]]+)\]\]?\s*$} $line -> table]} continue
    if {$table ne "timing.offset" || ![regexp {^\s*name\s*=\s*(.*)$} $line -> value]} continue
    set patterns [regexp -all -inline {"[^"]*"} $value]
    if {![llength $patterns] || ![regexp {^\s*(\[.*\]|"[^"]*")\s*$} $value]} {
      fail "$::env(SCHEDULE_TOML): cannot read the offset names '$value'"
    }
    set patterns [lmap pattern $patterns {string trim $pattern {"}}]
    set pins {}
    dict for {name value} $latency {
      set instance [file dirname $name]
      foreach pattern $patterns {
        if {[string match $pattern $instance]} {
          lappend pins $name
          break
        }
      }
    }
    if {![llength $pins]} {
      fail "timing.offset names $patterns match no clock sink"
    }
    lappend groups [list sign-off [join $patterns ", "] "" $pins]
  }
  close $source
}

# register files and partitions
set memory_pins {}
dict for {name kind} $kind_of {
  if {$kind eq "memory"} {
    lappend memory_pins $name
  }
}
if {[llength $memory_pins]} {
  lappend groups [list memories "register file clock pins" "" $memory_pins]
}
foreach partition $partitions {
  set pins {}
  foreach pin [get_pins [get_full_name $partition]/clk_*] {
    if {[dict exists $latency [get_full_name $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  lappend groups [list partition "[get_full_name $partition] registers" "" $pins]
}

# branches of each clock root, as the tree step names them, and every clock gate
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_[a-z]+_(ports|registers|gates_[0-9]+)$} $name]} {
    lappend roots [list branch [string map {\\ ""} $name] [[$inst findITerm Y] getNet]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [list gate [string map {\\ ""} $name] [[$inst findITerm GCLK] getNet]]
  }
}
foreach root [lsort -index 1 $roots] {
  lassign $root kind name net
  if {$net eq "NULL"} continue
  set pins {}
  foreach pin [sinks_below $net] {
    if {[dict exists $latency $pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    lappend groups [list $kind $name "" $pins]
  }
}
if {[llength $bad_group]} {
  lappend groups [list selftest "registers behind data inputs" "" $bad_group]
}

# Offsets of every group, each clock apart
set measured {}
foreach group $groups {
  lassign $group kind name intended pins
  set by_clock {}
  foreach pin $pins {
    dict lappend by_clock [dict get $clock_of $pin] $pin
  }
  dict for {clock members} $by_clock {
    if {![dict exists $clock_mean $clock]} continue
    set values [lmap pin $members {dict get $latency $pin}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$mean - [dict get $clock_mean $clock]}]
    lappend measured [list $kind $name $clock $intended $members $offset]
  }
}

# Groups to time: over the threshold here, or those that the slow corner's session chose
set chosen {}
if {[info exists ::env(SCHEDULE_GROUPS)]} {
  if {![file readable $::env(SCHEDULE_GROUPS)]} {
    fail "$::env(SCHEDULE_GROUPS) is missing"
  }
  set source [open $::env(SCHEDULE_GROUPS)]
  foreach line [split [read $source] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "GROUP"} {
      dict set chosen [join [lrange $fields 2 4] "\t"] 1
    }
  }
  close $source
  puts "Groups chosen at the slow corner: [dict size $chosen]"
}

# Data ports: every port but clocks, resets, scan and test pins
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  if {[regexp {^(clk_|scan_|test_mode$|rst_)} [get_full_name $port]]} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}

# The cells and pins of a group
proc group_cells {pins} {
  return [get_cells -of_objects [lmap pin $pins {set ::pin_object($pin)}]]
}

proc target_clock {end} {
  set clock [$end target_clk]
  return [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}]
}

proc path_text {end} {
  return "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# Worst slack in ps and its path over the checks that start at a group's pins or end at its cells on
# its clock, leaving out the bounds that ignore clock latency. A later search frees the path ends of
# the one before, so each is read at once.
proc worst {kind pins clock} {
  set worst ""
  set path "-"
  foreach direction {from to} {
    if {$direction eq "from"} {
      set ends [find_timing_paths -from [lmap pin $pins {set ::pin_object($pin)}] -path_delay $kind \
                  -group_path_count 50 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [group_cells $pins] -path_delay $kind -group_path_count 50 -endpoint_path_count 1]
    }
    foreach end $ends {
      if {[$end is_unconstrained] || [$end is_path_delay]} continue
      if {$direction eq "to" && [target_clock $end] ne $clock} continue
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set path [path_text $end]
      }
    }
  }
  return [list $worst $path]
}

# The port registers of a group: its registers with a path of its clock from a data input, or out of
# them to a data output, as {pin ...} with one path for the report
proc port_registers {pins clock} {
  set found {}
  set path ""
  foreach end [find_timing_paths -from $::data_inputs -to [group_cells $pins] -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained] || [target_clock $end] ne $clock} continue
    dict set found [get_full_name [get_cells -of_objects [$end pin]]] 1
    if {$path eq ""} {
      set path [path_text $end]
    }
  }
  foreach end [find_timing_paths -from [lmap pin $pins {set ::pin_object($pin)}] -to $::data_outputs \
                 -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained]} continue
    dict set found [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
    if {$path eq ""} {
      set path [path_text $end]
    }
  }
  set members {}
  foreach pin $pins {
    if {[dict exists $found [get_full_name [get_cells -of_objects $::pin_object($pin)]]]} {
      lappend members $pin
    }
  }
  return [list $members $path]
}

proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Time each chosen group as built and at its clock's mean
set output [expr {[info exists ::env(SCHEDULE_OUT)] ? [open $::env(SCHEDULE_OUT) w] : ""}]
set failures {}
dict for {clock mean} $clock_mean {
  set values [dict get $clocks $clock]
  set line [format "CLOCK\t%s\t%s\t%.1f\t%d\t%.1f\t%.1f" $corner $clock $mean [llength $values] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  if {$output ne ""} {
    puts $output $line
  }
}
puts [format "%-9s %-48s %-9s %6s %8s %8s %8s %8s" kind group clock offset setup "at mean" hold "at mean"]
set timed 0
foreach group $measured {
  lassign $group kind name clock intended pins offset
  set key [join [list $kind $name $clock] "\t"]
  set take [expr {[dict size $chosen] ? [dict exists $chosen $key] : abs($offset) > $threshold}]
  set fields [list $corner $kind $name $clock [llength $pins] [format %.1f $offset] [expr {$intended eq "" ? "-" : $intended}]]
  if {!$take} {
    if {$output ne "" && $kind in {schedule sign-off memories partition selftest}} {
      puts $output [join [concat NEAR $fields] "\t"]
    }
    continue
  }
  incr timed

  # as built
  lassign [worst max $pins $clock] setup setup_path
  lassign [worst min $pins $clock] hold hold_path

  # at the mean
  shift_pins $pins [expr {-$offset}]
  lassign [worst max $pins $clock] setup_mean
  lassign [worst min $pins $clock] hold_mean
  restore_pins $pins

  # Check the schedule's rules where the group is an offset at this corner
  set ports {}
  if {abs($offset) > $threshold} {
    lassign [port_registers $pins $clock] ports port_path
  }
  set port "-"
  if {[llength $ports]} {
    set values [lmap pin $ports {dict get $latency $pin}]
    set port_offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $clock_mean $clock]}]
    set port [format "%d at %+.1f ps, %s" [llength $ports] $port_offset $port_path]
    lappend failures [format "%s %s (%s): offset %.1f ps at %d port registers (their own offset %+.1f ps), path %s" \
                        $kind $name $clock $offset [llength $ports] $port_offset $port_path]
  }
  if {abs($offset) > $limit} {
    lappend failures [format "%s %s (%s): offset %.1f ps is beyond +-%g ps" $kind $name $clock $offset $limit]
  }
  lappend fields $port [slack_text $setup] [slack_text $setup_mean] \
    [slack_text $hold] [slack_text $hold_mean] $setup_path $hold_path
  if {$output ne ""} {
    puts $output [join [concat GROUP $fields] "\t"]
  }
  puts [format "%-9s %-48s %-9s %6.1f %8s %8s %8s %8s%s" $kind $name $clock $offset [slack_text $setup] \
          [slack_text $setup_mean] [slack_text $hold] [slack_text $hold_mean] [expr {$port eq "-" ? "" : "  port registers $port"}]]
}
puts "Timed $timed of [llength $measured] groups"

# Report the rules, or the self-test's outcome
foreach failure $failures {
  if {$output ne ""} {
    puts $output "CHECK\tFAIL\t$failure"
  }
  puts "FAIL $failure"
}
if {$output ne ""} {
  puts $output "END\t[expr {[llength $failures] ? "FAIL" : "PASS"}]"
  close $output
}
if {$selftest} {
  set expected 0
  foreach pattern {{selftest *beyond +-*} {selftest *port registers*}} {
    if {[lsearch -glob $failures $pattern] >= 0} {
      incr expected
    }
  }
  if {$expected == 2} {
    puts "PASS schedule slack self-test: the registers moved 200 ps fail both rules"
    exit 0
  }
  puts "FAIL schedule slack self-test: the moved registers passed"
  exit 1
}
if {[llength $failures]} {
  puts "FAIL schedule slack $level $corner: [llength $failures] offsets break the schedule's rules"
  exit 1
}
puts "PASS schedule slack $level $corner"
