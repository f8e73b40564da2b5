# TIE FANOUT
# Global placement removes the buffer that synthesis leaves behind a tie
# cell at a module output, which put one tie cell on 987 pins in the
# partition. Each load gets a tie cell of its own again.
foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($setting) cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# SCAN CHAINS
source $::env(SCAN_STITCH_TCL)
