# The halo matches the rows that tapcell cuts beside each macro. It is set
# after the stock macro placer has passed, which would reject a macro whose
# halo reaches over the core edge.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    if { [$inst getHalo] != "NULL" } {
      odb::dbBox_destroy [$inst getHalo]
    }
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  }
}
