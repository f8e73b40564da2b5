# TIE FANOUT
# The floorplan's setup repair can remove the buffer that synthesis leaves
# behind a tie cell at a module output, after the stock tie repair. Each
# load gets a tie cell of its own again.
foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($setting) cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# SCAN FLOPS
source $::env(SCAN_REPLACE_TCL)
