# Scan flop replacement

source flow/scripts/load.tcl
open_stage 3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find a port's net, creating it when the port drives nothing yet
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]
set test_mode [port_net $block test_mode]

# Replace each DFFHQN by its SDFH twin, keeping name and nets.
# A synchronizer's first stage stays a plain flop, so that no chain starts or ends on it.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  if {[regexp {(^|/)u_stage1$} $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped replaced, $kept synchronizer first stages kept"

# Drive every clock gate's test enable from test_mode, so that shifting reaches gated flops
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie == $test_mode} {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
  incr gates
}
puts "Clock gates tied to test_mode: $gates"

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
}

global_connect

write_db $::env(RESULTS_DIR)/4_scan.odb
