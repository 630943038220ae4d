# Skew schedule slack report
#
# For each scheduled offset of a level, the worst setup and hold slack of the paths that start or end
# at its registers, as built and with the offset taken out. Taking an offset out moves the group's clock
# earlier by the offset: paths out of the group gain setup and lose hold, paths into it the reverse.
# Usage: openroad -exit schedule_slack.tcl, with LEVEL, DATABASE, SPEF, SDC and SCHEDULE in the environment.

foreach name {LEVEL DATABASE SPEF SDC SCHEDULE} {
  if {![info exists ::env($name)]} {
    puts "FAIL schedule slack: $name is not set"
    exit 1
  }
}
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the schedule entries of this level
set entries {}
set source [open $::env(SCHEDULE)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 4} {
    puts "FAIL schedule slack: cannot read schedule line '$line'"
    exit 1
  }
  lassign $line level clock pattern offset
  if {$level eq $::env(LEVEL)} {
    lappend entries [list $clock $pattern $offset]
  }
}
close $source
if {![llength $entries]} {
  puts "FAIL schedule slack: no entries for $::env(LEVEL)"
  exit 1
}

# Worst slack over paths through a set of pins, or an empty string
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

puts [format "%-10s %-36s %6s  %-9s %9s %9s %9s %9s" clock pattern offset direction setup "setup w/o" hold "hold w/o"]
foreach entry $entries {
  lassign $entry clock pattern offset
  if {abs($offset) <= 20} continue
  set cells [get_cells -quiet -hierarchical [string map {/CLK "" /wclk "" /rclk ""} $pattern]]
  set registers [all_registers -cells]
  set group {}
  foreach cell $cells {
    if {[lsearch -exact $registers $cell] >= 0} {
      lappend group $cell
    }
  }
  if {![llength $group]} {
    puts "FAIL schedule slack: $pattern matches no register"
    exit 1
  }
  foreach {direction option sign} {out -from 1 in -to -1} {
    set setup [worst max $option $group]
    set hold [worst min $option $group]
    if {$setup eq "" || $hold eq ""} continue
    puts [format "%-10s %-36s %6s  %-9s %9.1f %9.1f %9.1f %9.1f" $clock $pattern $offset $direction \
      $setup [expr {$setup + $sign * $offset}] $hold [expr {$hold - $sign * $offset}]]
  }
}
puts "PASS schedule slack report"
