# Route stage, before the threshold ECO extracts the wires: give every net that shares its name with an
# instance a name of its own. A SPEF node is written as 'net:index', and a reader that finds an instance
# of that name takes the node for a pin of it, so the net's inner nodes are lost: the ECO of run T7b read
# 4,004 such nodes, all on the clock-leaf clones that commit 73d33d7's tree step named after their
# nets. The step's later builds name the nets apart, so this stage renames nothing there. Renaming
# keeps every wire. The stage stops if a name it would give is taken.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  if {[$block findNet $new] ne "NULL"} { error "net_names: $new is taken" }
  $net rename $new
  incr renamed
}
# check: no net may share an instance's name now
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { error "net_names: [$net getName] still names an instance" }
}
puts "net_names: renamed $renamed nets that shared an instance's name"
write_db $::env(RESULTS_DIR)/5_route.odb
