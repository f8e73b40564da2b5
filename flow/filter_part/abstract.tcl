source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# ONE CORNER
# Each view is written in a session of its own. With several corners loaded,
# every view would get the slow corner's clock to output.
set corner $::env(ABSTRACT_CORNER)
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_DB).odb

source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed database brings its extracted SPEF and its built tree, whose
# latency the top balances against. The SDC then measures the port budgets
# from that tree.
if { $::env(ABSTRACT_DB) == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set clock_tree_built 1
} else {
  estimate_parasitics -placement
  set clock_tree_built 0
}

# The SDC is read without port drivers, because write_timing_model would
# count the clock port's driver into every arc.
set abstract_view 1
read_sdc $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name filter_part_$corner -cell_name filter_part \
  $::env(ABSTRACT_DIR)/filter_part_$corner.lib
if { $corner == "typical" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/filter_part.lef
}
