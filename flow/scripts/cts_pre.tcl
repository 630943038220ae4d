# Clock tree structure

# Estimate clock wires on M5, where the tree is routed, instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set core [$block getCoreArea]
set tree_nets {}

# Place an instance at a point in database units
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Move loads of a net behind a new buffer at a point, and return the buffer's output net
proc split_loads {net pins cell name x y} {
  set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets $net] -load_pins $pins \
    -buffer_cell $cell -buffer_name $name -net_name $name]]
  $buffer rename $name
  place_at $buffer $x $y
  return [[$buffer findITerm Y] getNet]
}

# Find the registers within a few gates of the ports that match a pattern.
# Buffers and inverters, such as the port buffers, do not count as gates.
proc port_registers {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set work [list [list [$bterm getNet] 0]]
    set visited {}
    while {[llength $work]} {
      lassign [lindex $work 0] net depth
      set work [lrange $work 1 end]
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set found [$inst getName] 1
          continue
        }
        set next_depth [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? $depth : $depth + 1}]
        if {$next_depth >= 3} continue
        # Follow inputs forward and outputs backward through plain gates
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
          if {[$other getSigType] ne "SIGNAL"} continue
          if {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend work [list [$other getNet] $next_depth]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

foreach {port mux port_pattern} $::env(CLOCK_ROOTS) {
  # Move the clock mux beside its pin and use its fast variant
  set inst [$block findInst $mux]
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - 270))}]
  place_at $inst $x $y
  replace_cell [get_cells $mux] AO22x2_ASAP7_75t_SL

  # Sort the root's loads into clock gates, memories, port registers and other registers
  set root [[$inst findITerm Y] getNet]
  set ports {}
  foreach name [port_registers $port_pattern] {
    dict set ports $name 1
  }
  set gates {}
  set memories {}
  set partitions {}
  set port_pins {}
  set registers {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set pin [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
    if {[[$load getMaster] isBlock] && [string match fake* [[$load getMaster] getName]]} {
      lappend memories $pin
    } elseif {[[$load getMaster] isBlock]} {
      lappend partitions $pin
    } elseif {[string match ICG* [[$load getMaster] getName]]} {
      lappend gates [list $pin $load]
    } elseif {[dict exists $ports [$load getName]]} {
      lappend port_pins $pin
    } else {
      lappend registers $pin
    }
  }
  puts "$port: [llength $gates] clock gates, [llength $memories] memory pins, [llength $partitions] partitions, [llength $port_pins] port registers, [llength $registers] other registers"

  # Drive every branch from one strong buffer beside the mux
  set loads [concat [lmap gate $gates {lindex $gate 0}] $memories $port_pins $registers]
  set top [[split_loads [$root getName] [concat $loads $partitions] BUFx24_ASAP7_75t_SL ${port}_root $x $y] getName]

  # Partitions hang on a trunk of their own. The level's own sinks follow a buffer in front of which
  # the balancing delay goes once the tree is built.
  if {[llength $partitions]} {
    lappend tree_nets [[split_loads $top $partitions BUFx24_ASAP7_75t_SL ${port}_partitions $x $y] getName]
    set top [[split_loads $top $loads BUFx24_ASAP7_75t_SL ${port}_local $x $y] getName]
  }

  # Feed the clock gates in bands along the core's long side, so that gated branches start early
  set gate_top [[split_loads $top [lmap gate $gates {lindex $gate 0}] BUFx24_ASAP7_75t_SL ${port}_gate_root $x $y] getName]
  set bands $::env(CLOCK_GATE_BANDS)
  set across [expr {[$core dx] > [$core dy]}]
  set low [expr {$across ? [$core xMin] : [$core yMin]}]
  set length [expr {$across ? [$core dx] : [$core dy]}]
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    set sum_x 0
    set sum_y 0
    foreach gate $gates {
      lassign [[lindex $gate 1] getLocation] gate_x gate_y
      set position [expr {$across ? $gate_x : $gate_y}]
      if {min($bands - 1, int(($position - $low) * $bands / $length)) == $band} {
        lappend members [lindex $gate 0]
        incr sum_x $gate_x
        incr sum_y $gate_y
      }
    }
    if {[llength $members]} {
      set count [llength $members]
      split_loads $gate_top $members BUFx16f_ASAP7_75t_SL ${port}_gates_$band [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }

  # Give the memories, the port registers and the other registers trees of their own
  foreach {kind pins} [list memories $memories ports $port_pins registers $registers] {
    if {[llength $pins]} {
      lappend tree_nets [[split_loads $top $pins BUFx16f_ASAP7_75t_SL ${port}_$kind $x $y] getName]
    }
  }

  # Build a tree behind every clock gate
  foreach gate $gates {
    lappend tree_nets [[[[lindex $gate 1] findITerm GCLK] getNet] getName]
  }
}

# Hand the tree builder exactly these nets; the roots and the gate bands stay as placed here
puts "Clock tree nets: [llength $tree_nets]"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
