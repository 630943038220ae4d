# Configuration reset into clk_core
#
# The clk_cfg reset_sync asserts its output asynchronously, so no clk_core register or clock-gate
# enable may take it except the first stage of its clk_core synchronizer (Huchen-GE specification,
# Crossing resets). The sign-off command cannot see such a path: it ends paths at the reset_sync's
# flops and counts clk_cfg and clk_core as one domain. This check traces the fanout of the reset_sync's
# output to its endpoints and fails on any clk_core endpoint other than that first stage.
#
# Environment: NETLIST (the synthesized top), LIBERTY (the libraries, one string), SDC (func mode).

suppress_msg 1010
foreach name {NETLIST LIBERTY SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL cfg reset: $name is not set"
    exit 1
  }
}

# Load the synthesized top
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design huchen_ge
read_sdc $::env(SDC)

set source [get_pins -quiet u_cfg_reset_sync/u_test_or/Y]
set allowed u_cfg_reset_core_sync/u_stage1/D
if {[llength $source] != 1} {
  puts "FAIL cfg reset: no output pin u_cfg_reset_sync/u_test_or/Y"
  exit 1
}

# Every timed path through the reset_sync's output, one an endpoint, with its capturing clock
set endpoints [dict create]
foreach path [find_timing_paths -through $source -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained] {
  set clock [get_property $path endpoint_clock]
  dict set endpoints [get_full_name [get_property $path endpoint]] [expr {$clock eq "" ? "no clock" : [get_name $clock]}]
}

# Sort the endpoints by their capturing clock
set counts [dict create]
set failures {}
set seen_allowed 0
dict for {name clock} $endpoints {
  dict incr counts $clock
  if {$name eq $allowed} {
    set seen_allowed 1
  } elseif {$clock eq "clk_core"} {
    lappend failures $name
  }
}

puts "cfg reset: [dict size $endpoints] endpoints behind u_cfg_reset_sync"
dict for {clock count} $counts {
  puts "  $clock: $count"
}
if {!$seen_allowed} {
  lappend failures "the synchronizer's first stage $allowed is not among the endpoints"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL cfg reset: $failure"
  }
  puts "FAIL cfg reset: [llength $failures] clk_core endpoints take the configuration reset unsynchronized"
  exit 1
}
puts "PASS cfg reset: clk_core takes the configuration reset only at $allowed"
