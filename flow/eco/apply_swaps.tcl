source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
# Each swap keeps the cell's place and pins, so the routed wires and the
# router's patches stay as they are.
set list [open $::env(OBJECTS_DIR)/eco_swaps.txt]
set count 0
while { [gets $list line] >= 0 } {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 745 "swap $name to $master_name: no such instance or master"
  }
  $inst swapMaster $master
  incr count
}
close $list
utl::info FLW 746 "$count swaps applied"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
