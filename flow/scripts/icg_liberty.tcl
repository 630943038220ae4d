# Liberty of the sequential cells with the clock gates' conditions taken off their GCLK arcs
#
# ASAP7's ICG cells carry 'when : "(ENA) + (!ENA * SE)";' on the arc from CLK to GCLK. OpenSTA passes
# no rising edge through a gate whose ENA or SE is held at 1 by case analysis, so in shift mode
# (scan_en at 1) every register behind a clock gate would be left untimed; the sign-off command times
# them. icg_timed_liberty writes a copy of a Liberty file without those conditions into a work folder
# and returns its path, or returns the path unchanged when the file has none. The copy is made at run
# time and is not part of the repository.
proc icg_timed_liberty {path folder} {
  if {[file extension $path] eq ".gz"} { return $path }
  set source [open $path]
  set text [read $source]
  close $source
  set condition {when : "(ENA) + (!ENA * SE)";}
  set count [regsub -all -line "^\\s*[regsub -all {[][()*+.\\]} $condition {\\&}]\\s*$" $text "" stripped]
  if {$count == 0} { return $path }
  file mkdir $folder
  set copy [file join $folder [file tail $path]]
  set target [open $copy w]
  puts -nonewline $target $stripped
  close $target
  puts "icg_timed_liberty: $count clock-gate conditions taken off in $copy"
  return $copy
}
