source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# ONE CORNER
# Each view is written in a session of its own, with the partition's view
# of the same corner.
set corner $::env(ABSTRACT_CORNER)
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(GUIDE_LIB) \
    $::env(PART_VIEWS)/filter_part_$corner.lib] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set clock_tree_built 1
set abstract_view 1
read_sdc $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name sampler_$corner -cell_name sampler \
  $::env(ABSTRACT_DIR)/sampler_$corner.lib
if { $corner == "typical" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/sampler.lef
}
