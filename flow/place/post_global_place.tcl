# TIE FANOUT
# Global placement removes the buffer that synthesis leaves behind a tie
# cell at a module output, which put one tie cell on 987 pins in the
# partition. Each load gets a tie cell of its own again.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^TIE(LO|HI)} $master -> kind] } {
    dict set tie_masters $master [expr { $kind == "LO" ? "L" : "H" }]
  }
}
dict for {master port} $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
  repair_tie_fanout $library/$master/$port
}

# SCAN CHAINS
source $::env(SCAN_STITCH_TCL)
