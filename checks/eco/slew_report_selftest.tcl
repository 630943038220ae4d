# Self-test of the slew report reader of the threshold ECO (flow/scripts/eco_slew_report.tcl)
#
# Runs in any Tcl shell (openroad -no_init -exit, or tclsh) from the repository's root. The timer's
# report is replaced by fixed texts: a report in the timer's layout must give its two pins and their
# slews, and a report with a line of another layout must stop the reader with an error.
namespace eval sta {}
proc sta::redirect_string_begin {} {}
proc sta::redirect_string_end {} { return $::report_text }
proc report_check_types {args} {}
source flow/scripts/eco_slew_report.tcl

set failed 0
set ::report_text {
max slew

Pin                                        Limit        Slew       Slack
------------------------------------------------------------------------
u_request_xbar/g_lane[0].u_queue/_1938_/B  320.0000  414.8950  -94.8950 (VIOLATED)
u_cfg_regs/_1755_/C                     320.0000  369.9649  -49.9649 (VIOLATED)
}
set found [slew_pins]
if {[dict size $found] != 2 || [dict get $found u_cfg_regs/_1755_/C] != 369.9649} {
  puts "FAIL: the good report gave $found"
  incr failed
}
set ::report_text {
max slew

Pin                                        Limit        Slew       Slack
------------------------------------------------------------------------
u_cfg_regs/_1755_/C                     320.0000  369.9649  -49.9649 (VIOLATED)
Corner: slow
}
if {![catch {slew_pins} message]} {
  puts "FAIL: the report with an unknown line was read"
  incr failed
} elseif {![string match "ECO: unread line in the slew report:*" $message]} {
  puts "FAIL: unexpected error: $message"
  incr failed
}
if {$failed} {
  puts "slew report self-test: $failed failed"
  exit 1
}
puts "slew report self-test: pass"
