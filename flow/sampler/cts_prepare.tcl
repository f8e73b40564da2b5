# REGIONS
# The regions held each module against its ports through placement. Clock
# and repair buffers join no group and would find no free row inside them,
# so the regions are removed once every cell is placed.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# MACRO CLOCK PINS
source $::env(MACRO_CLOCK_TCL)
