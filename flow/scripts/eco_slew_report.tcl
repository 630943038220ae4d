# The pins over their max slew limit at the loaded corner, for the threshold ECO's slew mode
# (flow/scripts/eco_vt.tcl). checks/eco/slew_report_selftest.tcl runs it on a good and a bad report.
# Pins over their max slew limit at this corner: pin -> slew (ps). Every line of the report is read:
# one that is neither a header nor a violation stops the stage.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} { continue }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "ECO: unread line in the slew report: $line"
    }
    dict set found $pin $slew
  }
  return $found
}
