set block [ord::get_db_block]

# TAP CACHE MACROS
# tap_cache names each macro by its word column, depth half and 64-bit slice.
set pattern {g_column\\?\[(\d)\\?\]\.g_depth\\?\[(\d)\\?\]\.g_slice\\?\[(\d)\\?\]}
set stacks [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp $pattern [$inst getName] -> column depth slice] } {
    utl::error FLW 721 "macro [$inst getName] is not a tap cache macro"
  }
  dict lappend stacks $column [list "$slice$depth" $inst]
}

# STACKS
# The even column stands against the west edge, mirrored so that its pins
# face east, and the odd column against the east edge with its pins facing
# west. Both stacks are centred on the core and run slice by slice, so the
# two depth halves that one depth mux selects between sit next to each other.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set master [[lindex [dict get $stacks 0] 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
# At least one row separates stacked macros. Abutted, the M4 wire into the
# bottom read pin of the upper macro broke the spacing to the lower macro's
# obstruction. place_macro snaps to the M4 pitch, which took a gap of one
# row down to 0.24 um, so the gap is rounded up to that pitch.
set pin_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set gap [expr { ($row_height + $pin_pitch - 1) / $pin_pitch * $pin_pitch }]
set stack_height [expr { 4 * $macro_height + 3 * $gap }]

set bottom [expr { [$core yMin] + ([$core dy] - $stack_height) / 2 / $row_height * $row_height }]
set west [$core xMin]
set east [expr { [$core xMin] + ([$core dx] - $macro_width) / $site_width * $site_width }]

dict for {column members} $stacks {
  if { [llength $members] != 4 } {
    utl::error FLW 722 "column $column holds [llength $members] macros, not 4"
  }
  set x [expr { $column == 0 ? $west : $east }]
  set orientation [expr { $column == 0 ? "MY" : "R0" }]
  set y $bottom
  foreach member [lsort -index 0 $members] {
    set inst [lindex $member 1]
    place_macro -macro_name [$inst getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr { $y + $macro_height + $gap }]
  }
}
