# Read-back of a level's abstract and Liberty views

proc fail {message} {
  puts "FAIL views read-back: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

set level $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set top_layer [expr {$level eq "huchen_ge" ? "M7" : "M6"}]
puts "Read-back of the $level views in $views"

# LEF: the kit's technology and cells, then the abstract
read_lef [need $::env(TECH_LEF)]
foreach lef $::env(SC_LEF) {
  read_lef [need $lef]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![string match *$level.lef $lef]} {
    read_lef [need $lef]
  }
}
read_lef [need $views/$level.lef]
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $level]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "$level.lef has no macro $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set failures {}
set outside {}
set directions {}
set layers {}
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set on_layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend on_layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    set on_layers [lsort -unique $on_layers]
    if {$on_layers ne $top_layer} {
      lappend failures "supply pin [$mterm getName] is on [join $on_layers {, }], not on $top_layer alone"
    }
    lappend supplies "[$mterm getName] ($type, $shapes shapes on [join $on_layers {, }])"
    continue
  }
  dict incr directions [$mterm getIoType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        dict incr outside [$mterm getName]
      }
    }
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
puts [format "LEF %s: %.3f x %.3f um, %d signal pins (%s), shapes on %s" $level \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [tcl::mathop::+ {*}[dict values $directions]] $directions $layers]
puts "LEF obstructions by layer: $obstructions"
puts "LEF supply pins: [join $supplies {; }]"
if {![dict size $directions]} {
  fail "$level.lef has no signal pin"
}
if {[llength $supplies] < 2} {
  lappend failures "$level.lef has [llength $supplies] supply pins, not VDD and VSS"
}
if {![dict exists $obstructions $top_layer]} {
  lappend failures "$level.lef has no obstruction on $top_layer"
}
if {[dict size $outside]} {
  lappend failures "$level.lef: [tcl::mathop::+ {*}[dict values $outside]] pin shapes of [dict size $outside] pins\
    reach outside the macro's size, first [lindex [dict keys $outside] 0]"
}
set lef_pins [lsort [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]]

# Liberty of each corner: pins and arcs of the level's cell
foreach corner $corners {
  read_liberty [need $views/${level}_$corner.lib]
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    fail "${level}_$corner.lib has no cell $level"
  }
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] name]
      }
      $members finish
    } else {
      lappend pins [$port name]
    }
  }
  $iterator finish
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  puts "Liberty ${level}_$corner: [llength $pins] pins, [tcl::mathop::+ {*}[dict values $roles]] arc sets ($roles)"
  set missing [lmap pin $lef_pins {expr {$pin in $pins ? [continue] : $pin}}]
  if {[llength $missing]} {
    lappend failures "${level}_$corner.lib lacks [llength $missing] pins of the LEF, first [lindex $missing 0]"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FAIL views read-back $level: LEF and Liberty"
  exit 1
}
puts "PASS views read-back $level: LEF and Liberty"
