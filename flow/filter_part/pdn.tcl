# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails, M5 straps run north over the cells, and the
# M6 straps are the partition's supply pins, which the top joins from M7.
# The grid has no via above V5, whose default 34 nm spacing clears the
# deck's 33 nm, so no connection here needs a -cut_pitch. The V6 arrays of
# the top's M7 connection do.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# STACK EDGE STRAPS
# pdngen drops a core strap that would cross a macro halo, which left the
# rows beside the east stack a whole pitch from the last strap and fed from
# one end. One of their rails dropped 3.90 mV (0.56% against 0.5%, run
# route-6). A row end that far from the regular straps gets a pair of its
# own, just inside the row.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set pitch 4.32
set first 1.08
set pair_width [expr { 0.12 + 0.072 + 0.12 }]
set edge_margin 0.2
set row_halo $::env(MACRO_ROWS_HALO_X)
set edge_offsets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] > [$core xMin] + [$core dx] / 2 } {
    set row_end [expr { [ord::dbu_to_microns [$box xMin]] - $row_halo - $core_x }]
    set steps [expr { floor(($row_end + 0.06 - $pair_width - $first) / $pitch) }]
    set gap [expr { $row_end - ($first + $steps * $pitch - 0.06 + $pair_width) }]
    set offset [expr { $row_end - $edge_margin - $pair_width + 0.06 }]
  } else {
    set row_end [expr { [ord::dbu_to_microns [$box xMax]] + $row_halo - $core_x }]
    set steps [expr { ceil(($row_end + 0.06 - $first) / $pitch) }]
    set gap [expr { $first + $steps * $pitch - 0.06 - $row_end }]
    set offset [expr { $row_end + $edge_margin + 0.06 }]
  }
  set offset [format %.3f $offset]
  if { $gap > $pitch / 4 && [lsearch $edge_offsets $offset] < 0 } {
    lappend edge_offsets $offset
    utl::info FLW 741 "edge strap pair at [expr { $core_x + $offset }] um, [format %.2f $gap] um from the core straps"
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
      -offset $offset -number_of_straps 1 -starts_with GROUND
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO HALOS
# The rows stop MACRO_ROWS_HALO_Y short of each macro, and pdngen cuts the
# core straps at the macro's halo and a little more, so with the full halo
# the first rail above a macro stack met no strap east of the last strap
# outside the stack: that rail dropped 4.87 mV (0.70% against 0.5%, run
# route-5). While the grid is built the halos are 0.3 um tall, which brings
# the straps over that rail and still leaves nothing in the 0.24 um gaps
# between stacked macros. flow/filter_part/pins.tcl puts the full halos
# back for placement.
set pdn_halo_y [ord::microns_to_dbu 0.3]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
      odb::dbBox_destroy $halo
    }
    set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
    odb::dbBox_create $inst $halo_x $pdn_halo_y $halo_x $pdn_halo_y
  }
}

# TAP CACHE MACROS
# Each macro takes its supply on M4 stripes across its width. M5 straps over
# the macro pick them up and meet the M6 straps above.
define_pdn_grid -name tap_macros -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {0 0 0 0}
add_pdn_stripe -grid tap_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid tap_macros -layers {M4 M5}
add_pdn_connect -grid tap_macros -layers {M5 M6}
