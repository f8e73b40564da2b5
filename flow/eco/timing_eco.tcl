source $::env(SCRIPTS_DIR)/load.tcl
# Every margin is read first, so a missing one stops the session at once.
foreach name {ECO_SETUP_MARGIN ECO_SLEW_LIMIT ECO_CLOCK_SLEW_SLOW ECO_HOLD_MARGIN ECO_HOLD_SETUP_GUARD} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 753 "$name is not set"
  }
}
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

# PATH SWAPS
# Both timing loops swap cells between flavours of the same footprint and
# pins, so no wire changes. A setup miss takes the SLVT flavour of every
# cell on its path. A hold miss slows one cell a path and a round, the one
# nearest the endpoint (the launching flop included) whose output keeps
# ECO_HOLD_SETUP_GUARD ps of setup slack, to the next slower flavour.
# Rounds repeat until no path misses by the margin or no cell can change.
set swaps {}
set slew_drivers {}

# The swap list names each cell as the database does: a cell that repair
# added inside a module has a flat name there and a hierarchical one here.
proc db_name { inst } {
  return [[sta::sta_to_db_inst $inst] getName]
}

proc faster_flavour { master } {
  if { [regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour] } {
    return ""
  }
  if { [get_lib_cells -quiet */${base}SL] == "" } {
    return ""
  }
  return ${base}SL
}

proc slower_flavour { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour] || [regexp {^ICG} $master] } {
    return ""
  }
  set next [expr { $flavour == "SL" ? "L" : "R" }]
  if { [get_lib_cells -quiet */${base}${next}] == "" } {
    return ""
  }
  return ${base}${next}
}

# OpenSTA's incremental worst slack and TNS went stale after replace_cell
# calls between slack queries: the session read -711 ps of setup after the
# hold swaps (route-7) while a full search of the same netlist read
# +12.3 ps. Each round therefore starts from a full timing update, and so
# do the final figures.
proc swap_paths { delay margin } {
  global swaps slew_drivers
  set guard [expr { $::env(ECO_HOLD_SETUP_GUARD) }]
  set total 0
  for { set round 1 } { $round <= 10 } { incr round } {
    sta::find_timing -full_update
    set paths [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if { [llength $paths] == 0 } {
      break
    }

    # Path objects do not outlive a change of the netlist, so each path is
    # first read as the names of its output pins, endpoint first.
    set path_pins {}
    foreach path $paths {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] == "output" } {
          set names [linsert $names 0 [get_full_name $pin]]
        }
      }
      lappend path_pins $names
    }
    set path_count [llength $paths]
    set paths {}

    set round_swaps 0
    set touched {}
    foreach names $path_pins {
      foreach name $names {
        set pin [get_pins $name]
        set inst [get_cells -quiet -of_objects $pin]
        if { $inst == "" } {
          continue
        }
        set inst_name [get_full_name $inst]
        if { [lsearch -exact $touched $inst_name] >= 0 || [lsearch -exact $slew_drivers $inst_name] >= 0 } {
          continue
        }
        if { $delay == "max" } {
          set master [faster_flavour [get_property $inst ref_name]]
        } else {
          set master [slower_flavour [get_property $inst ref_name]]
          if { $master != "" } {
            set setup [get_property $pin slack_max]
            if { $setup == "INF" || $setup < $guard } {
              continue
            }
          }
        }
        if { $master == "" } {
          continue
        }
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        lappend swaps [list [db_name $inst] $master]
        lappend touched $inst_name
        incr round_swaps
        if { $delay == "min" } {
          break
        }
      }
    }
    incr total $round_swaps
    utl::info FLW 743 "$delay round $round: $path_count paths within the margin, $round_swaps cells swapped"
    if { $round_swaps == 0 } {
      break
    }
  }
  return $total
}

# SETUP SWAP
# The resizer times with its own wire estimate, so the setup misses that
# extraction shows are mended here.
utl::info FLW 744 "[swap_paths max $::env(ECO_SETUP_MARGIN)] cells swapped to SLVT for setup"

# SLEW SWAP
# A net whose extracted slew comes within ECO_SLEW_LIMIT ps of the limit
# (a long reset or select net that the global route estimate passed) gets an
# SLVT driver of the same footprint, which drives harder. The hold swaps
# below leave these drivers alone.
for { set round 1 } { $round <= 3 } { incr round } {
  set_max_transition [expr { $::env(ECO_SLEW_LIMIT) }] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set round_swaps 0
  set seen 0
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    incr seen
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { $driver == "" } {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    if { [lsearch -exact $slew_drivers $inst_name] >= 0 } {
      continue
    }
    set master [get_property $inst ref_name]
    if { [regexp {^ICG} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour] } {
      continue
    }
    set faster [get_lib_cells -quiet */${base}SL]
    if { $faster == "" } {
      continue
    }
    replace_cell $inst [lindex $faster 0]
    lappend swaps [list [db_name $inst] ${base}SL]
    lappend slew_drivers $inst_name
    incr round_swaps
  }
  utl::info FLW 749 "slew round $round: $seen pins over $::env(ECO_SLEW_LIMIT) ps, $round_swaps drivers swapped"
  if { $round_swaps == 0 } {
    break
  }
}
# The tighter limit stays in this session only, which writes no SDC.

# CLOCK SLEW SWAP
# Sign-off holds clock pins to 60 ps of slew at TT, which this session does
# not load. A leaf that reads over ECO_CLOCK_SLEW_SLOW ps at SS gets an SLVT
# driver: on top-route-4 a guide macro's leaf reached a far flop with
# 72.4 ps at SS and 60.4 ps at TT, and the swap brought TT to 58.0 ps.
# Only the registers' clock pins count here, as at sign-off. A partition
# is a register to the timer too, but its clock pin hangs on the trunk,
# whose latency the top's tree balances, so the partitions are left out.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    lappend clock_pins $pin
  }
}
set clock_swaps 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if { $slew == "" || $slew < $::env(ECO_CLOCK_SLEW_SLOW) } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { $driver == "" } {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if { [lsearch -exact $slew_drivers [db_name $inst]] >= 0
       || ![regexp {^(BUF.*_ASAP7_75t_)(R|L)$} $master -> base flavour] } {
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */${base}SL] 0]
  lappend swaps [list [db_name $inst] ${base}SL]
  lappend slew_drivers [db_name $inst]
  incr clock_swaps
  utl::info FLW 751 "clock pin [get_full_name $pin] at [format %.1f $slew] ps: [db_name $inst] to ${base}SL"
}
utl::info FLW 752 "$clock_swaps clock drivers swapped"

# HOLD SWAP
# A hold miss of a few ps that extraction shows is mended the other way.
utl::info FLW 748 "[swap_paths min $::env(ECO_HOLD_MARGIN)] cells slowed for hold"

# RESULT
sta::find_timing -full_update
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -fields {slew cap input_pins} -digits 1
set list [open $::env(OBJECTS_DIR)/eco_swaps.txt w]
foreach swap $swaps {
  puts $list $swap
}
close $list
