set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# MACRO HALOS
# The grid is built (flow/filter_part/pdn.tcl), so the macros take their
# full halos back for placement.
source [file join [file dirname [info script]] macro_halo.tcl]

# PORT ORDER
# Every port sits on the east edge, facing the spine. The groups run from
# south to north in the order the data flows through the spine, bits from
# LSB up, and the clock takes the middle of the edge.
set groups {
  {rst_core_n}
  {pix_valid pix_origin_x* pix_origin_y* pix_phase_x* pix_phase_y* pix_guide* pix_mask*}
  {tap_we tap_addr* tap_wdata*}
  {cfg_we cfg_addr* cfg_wdata*}
  {out_valid out_rgb*}
  {pix_credit out_credit}
  {rd_done}
  {scan_en scan_mode scan_in* scan_out*}
}
set group_gap 4

set names [lmap bterm [$block getBTerms] { $bterm getName }]
set sequence {}
set grouped {clk_core VDD VSS}
foreach group $groups {
  if { [llength $sequence] > 0 } {
    lappend sequence {*}[lrepeat $group_gap ""]
  }
  foreach pattern $group {
    set members [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if { [llength $members] == 0 } {
      utl::error FLW 731 "no port matches $pattern"
    }
    lappend sequence {*}$members
    lappend grouped {*}$members
  }
}
foreach name $names {
  if { [lsearch -exact $grouped $name] < 0 } {
    utl::error FLW 732 "port $name belongs to no group"
  }
}
set middle [expr { [llength $sequence] / 2 }]
set sequence [linsert $sequence $middle "" clk_core ""]

# EAST STACK
# The macros block M1 to M4, so a port beside the east stack goes on M6 over
# it, and every other port on M4.
set stack_low [$die yMax]
set stack_high [$die yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box xMax] + [$box getDX] > [$die xMax] } {
    set halo [$inst getHalo]
    set stack_low [expr { min($stack_low, [$box yMin] - [$halo yMin]) }]
    set stack_high [expr { max($stack_high, [$box yMax] + [$halo yMax]) }]
  }
}

# SUPPLY STRAPS ON M6
# The M6 straps are the supply pins, so signal pins keep a spacing and a
# half pin width clear of them.
set m6 [$tech findLayer M6]
set clearance [expr { [$m6 getSpacing] + [$m6 getWidth] / 2 }]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M6" } {
        lappend straps [list [expr { [$wire yMin] - $clearance }] [expr { [$wire yMax] + $clearance }]]
      }
    }
  }
}

proc clear_of { y straps } {
  foreach strap $straps {
    if { $y > [lindex $strap 0] && $y < [lindex $strap 1] } {
      return 0
    }
  }
  return 1
}

# SLOTS
# Pin slots are the M4 and M6 tracks along the edge, M6 beside the stack and
# M4 elsewhere, clear of the corners by a micron.
set margin [ord::microns_to_dbu 1.0]
set slots {}
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  for { set pattern 0 } { $pattern < [$grid getNumGridPatternsY] } { incr pattern } {
    lassign [$grid getGridPatternY $pattern] origin count step
    for { set track 0 } { $track < $count } { incr track } {
      set y [expr { $origin + $track * $step }]
      if { $y < [$die yMin] + $margin || $y > [$die yMax] - $margin } {
        continue
      }
      set beside_stack [expr { $y >= $stack_low && $y <= $stack_high }]
      if { $layer_name == "M6" && $beside_stack && [clear_of $y $straps] } {
        lappend slots [list $y M6]
      } elseif { $layer_name == "M4" && !$beside_stack } {
        lappend slots [list $y M4]
      }
    }
  }
}
set slots [lsort -integer -index 0 $slots]
if { [llength $slots] < [llength $sequence] } {
  utl::error FLW 733 "[llength $sequence] pin places needed, [llength $slots] on the east edge"
}

# PLACEMENT
# The sequence is spread evenly over the slots. A pin is ten layer widths
# long, which clears each layer's minimum area.
set last_slot [expr { [llength $slots] - 1 }]
set last_entry [expr { [llength $sequence] - 1 }]
for { set entry 0 } { $entry <= $last_entry } { incr entry } {
  set name [lindex $sequence $entry]
  if { $name == "" } {
    continue
  }
  lassign [lindex $slots [expr { round(double($entry) * $last_slot / $last_entry) }]] y layer_name
  set width [ord::dbu_to_microns [[$tech findLayer $layer_name] getWidth]]
  set length [expr { 10 * $width }]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr { [ord::dbu_to_microns [$die xMax]] - $length / 2 }] [ord::dbu_to_microns $y]] \
    -pin_size [list $length $width]
}
