source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The global-route estimate read up to 75 ps better than extraction on the
# partition's range lookups, so the ECO judges setup on extracted wires.
# It changes no placement and no wire. Extraction drops the router's patches
# from the database in memory, so this session only writes the list of
# swaps, and flow/eco/apply_swaps.tcl applies it to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_before.spef
read_spef $::env(OBJECTS_DIR)/eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# THRESHOLD SWAP
# The resizer times with its own wire estimate, so the setup misses that
# extraction shows are mended here. Each cell on a missing path takes the
# SLVT flavour of its master, which has the same footprint and pins, so no
# wire changes. Rounds repeat until no path misses by the margin.
set swaps {}
for { set round 1 } { $round <= 10 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr { $::env(ECO_SETUP_MARGIN) }] -sort_by_slack]
  if { [llength $paths] == 0 } {
    break
  }
  set round_swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if { $inst == "" } {
        continue
      }
      set master [get_property $inst ref_name]
      if { [regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour] } {
        continue
      }
      set faster [get_lib_cells -quiet */${base}SL]
      if { $faster == "" } {
        continue
      }
      replace_cell $inst [lindex $faster 0]
      lappend swaps [list [get_full_name $inst] ${base}SL]
      incr round_swaps
    }
  }
  utl::info FLW 743 "threshold round $round: [llength $paths] paths within the margin, $round_swaps cells swapped"
  if { $round_swaps == 0 } {
    break
  }
}
utl::info FLW 744 "[llength $swaps] cells swapped to SLVT"

# RESULT
report_worst_slack -max
report_worst_slack -min
report_tns
set list [open $::env(OBJECTS_DIR)/eco_swaps.txt w]
foreach swap $swaps {
  puts $list $swap
}
close $list
