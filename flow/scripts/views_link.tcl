# Read-back of a level's netlist, parasitics and constraints at one corner

proc fail {message} {
  puts "FAIL views link: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

set level [setting VIEWS_LEVEL]
set corner [setting VIEWS_CORNER]
set views [setting VIEWS_DIR]
set modes [setting VIEW_MODES]
set platform [setting PLATFORM_DIR]
set tag [dict get {slow SS typical TT fast FF} $corner]
puts "Link of the $level views at $corner"

# Liberty of the corner: the kit's cells at every threshold voltage, the register files, the partition's own view
suppress_msg 1212
foreach vt {R L SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                    OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_$name]
  }
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty [need $platform/lib/NLDM/$memory.lib]
}
if {$level eq "huchen_ge"} {
  read_liberty [need [setting VIEWS_PARTITION_DIR]/huchen_channel_$corner.lib]
}

# Netlist linked against it
read_verilog [need $views/$level.v]
link_design $level
set unlinked {}
set kinds {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[$cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
  dict incr kinds [expr {$reference eq "huchen_channel" ? "partitions" :
                         [string match fakeregfile_* $reference] ? "register files" : "cells"}]
}
puts "Netlist $level: [llength [get_cells *]] instances ($kinds), [llength [get_nets *]] nets, [llength [get_ports *]] ports"
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}

# Parasitics of the corner: a net without them must drive nothing
proc read_parasitics {path} {
  read_spef $path
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated 0
  set loaded {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr unannotated
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "cannot find the unannotated driver $name"
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other ne $pin && [$other is_load]} {
        incr loads
      }
    }
    $others finish
    if {$loads} {
      lappend loaded $name
    }
  }
  return [list $unannotated $loaded]
}
set failures {}
set spef [need $views/${level}_$corner.spef]
lassign [read_parasitics $spef] unannotated loaded
puts "SPEF [file tail $spef]: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  lappend failures "[file tail $spef] leaves [llength $loaded] nets with loads without parasitics, driven by\
    [join [lsort $loaded] {, }]"
}

# Constraints of each mode on their own, timed with the parasitics
foreach mode $modes {
  sta::clear_sta
  read_parasitics $spef
  set sdc [need $views/${level}_$corner.$mode.sdc]
  read_sdc $sdc
  set clocks [all_clocks]
  if {![llength $clocks]} {
    lappend failures "[file tail $sdc] defines no clock"
    continue
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "SDC %s: %d clocks (%s), worst setup %.2f ps, worst hold %.2f ps" [file tail $sdc] [llength $clocks] \
          [join [lsort [lmap clock $clocks {get_name $clock}]] " "] $setup $hold]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FAIL views link $level $corner"
  exit 1
}
puts "PASS views link $level $corner"
