# Slack of the single-cycle loops and the channel output paths

source flow/scripts/load.tcl
open_stage $::env(LOOPS_DATABASE)
estimate_parasitics -placement

# report the worst path of one group, or say that it has none
proc report_group {title args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    puts "LOOP $title: no path found"
    return
  }
  set path [lindex $paths 0]
  puts [format "LOOP %s: slack %.1f ps, from %s to %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {[get_cells -quiet u_scatter/*] != ""} {
  # drain: bucket read, granule compare, next address
  set store [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *u_bucket_store*]
  report_group "drain loop (bucket read to next read address)" \
    -through [get_pins -of_objects $store -filter "direction == output"] \
    -to [get_pins -of_objects $store -filter "direction == input"]
  report_group "drain loop (bucket read to drain registers)" \
    -through [get_pins -of_objects $store -filter "direction == output"] -to [get_cells u_drain/*]
  # scatter: fill-pointer update
  report_group "scatter fill-pointer loop" -from [get_cells u_scatter/pointers*] -to [get_cells u_scatter/pointers*]
  # channel outputs against the clk_ch pin
  report_group "channel outputs (from clk_ch registers, ideal clock)" -from [get_clocks clk_ch] -to [get_ports {ch_req_valid ch_req_data*}]
} else {
  # reorder head check across the eight banks
  report_group "reorder head loop" -from [get_cells u_reorder/head_*] -to [get_cells u_reorder/head_*]
}
