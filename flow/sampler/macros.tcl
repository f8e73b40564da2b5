set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# PARTITIONS
# Pixel k of the quad goes to the k-th copy, so the 2x2 block follows the
# quad: 0 and 1 on the north row, 2 and 3 on the south row. West copies keep
# their ports on the east edge, east copies are mirrored to face west.
set parts [instances_of $block filter_part]
if {[llength $parts] != 4} {
  utl::error FLW 911 "Expected four filter_part copies, found [llength $parts]."
}
set part_master [[lindex $parts 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set channel 4.32  ;# between the north and south copies, 12 um at most
# Each copy's y is rounded down to 0.192 um, the common multiple of the M4
# and M6 track pitches, so that its pins land on the top's tracks.
set pin_grid 0.192
set north_y [expr {floor(($core_ury - $part_height) / $pin_grid) * $pin_grid}]
set south_y [expr {floor(($north_y - $channel - $part_height) / $pin_grid) * $pin_grid}]
set spine_west [expr {$core_llx + $part_width}]
set spine_east [expr {$core_urx - $part_width}]

foreach inst $parts place {{west north} {east north} {west south} {east south}} {
  lassign $place side row
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  if {$side eq "west"} {
    place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $spine_east $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# GUIDE MACROS
# Bank 2 * y[0] + x[0]: even banks stand west of the spine's centre line,
# odd banks east, lower row first, with every macro's pins facing the centre.
# The gap to the partitions leaves room for the south copies' spine registers.
set guides [instances_of $block fakeram_256x64]
if {[llength $guides] != 4} {
  utl::error FLW 912 "Expected four fakeram_256x64 guide macros, found [llength $guides]."
}
set guide_master [[lindex $guides 0] getMaster]
set guide_width [expr {[$guide_master getWidth] / double($dbu)}]
set guide_height [expr {[$guide_master getHeight] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)
set port_gap 12.0

for {set bank 0} {$bank < 4} {incr bank} {
  set inst [lindex $guides $bank]
  set level [expr {$bank / 2}]
  set y [expr {$south_y + $halo + $level * ($guide_height + 2 * $halo)}]
  if {$bank % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list [expr {$spine_west + $port_gap}] $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$spine_east - $port_gap - $guide_width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# REGIONS
# A group takes every cell under the module instance that holds most of the
# cells on its seed nets, so that a module stays together beside its ports.
proc module_path {inst} {
  set name [$inst getName]
  set cut [string last "/" $name]
  if {$cut < 0} {
    return ""
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc fence_module {block name nets box} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict incr counts [module_path [$iterm getInst]]
      }
    }
  }
  set path ""
  set best 0
  dict for {candidate count} $counts {
    if {$candidate ne "" && $count > $best} {
      set path $candidate
      set best $count
    }
  }
  if {$path eq ""} {
    utl::warn FLW 913 "Region $name: no module found on its seed nets."
    return
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$path/" [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 914 [format "Region %s: %s, %d cells in %.2f %.2f %.2f %.2f." $name $path $members $x0 $y0 $x1 $y1]
}

# SPINE STAGES
# Each partition's spine registers sit in a strip against its port edge,
# over the span of its signal pins. The scan pins seed no region, because
# scan_en reaches every scan flop of the top.
set depth [expr {$port_gap - 2 * $halo}]
foreach inst $parts index {0 1 2 3} {
  set nets {}
  set pin_low 1e9
  set pin_high -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getNet] ne "NULL" && ![string match scan_* [[$iterm getMTerm] getName]]} {
      lappend nets [$iterm getNet]
    }
    set box [$iterm getBBox]
    set pin_low [expr {min($pin_low, [$box yMin] / double($dbu))}]
    set pin_high [expr {max($pin_high, [$box yMax] / double($dbu))}]
  }
  set bounds [$inst getBBox]
  if {$index % 2 == 0} {
    set x0 [expr {[$bounds xMax] / double($dbu) + $halo}]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [expr {[$bounds xMin] / double($dbu) - $halo}]
    set x0 [expr {$x1 - $depth}]
  }
  fence_module $block spine_$index $nets [list $x0 $pin_low $x1 $pin_high]
}

# SOUTH STRIP
# Request logic west of the centre, the fill FIFO under the spine, result
# assembly east, each against its own pins.
proc port_nets {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend found [$bterm getNet]
    }
  }
  return $found
}

set strip_top [expr {$south_y - $halo}]
set centre [expr {($core_llx + $core_urx) / 2}]
set fill_half [expr {($spine_east - $spine_west) / 2}]
fence_module $block request [port_nets $block req_data*] \
  [list $core_llx $core_lly [expr {$centre - $fill_half}] $strip_top]
fence_module $block fill [port_nets $block fill_data*] \
  [list [expr {$centre - $fill_half}] $core_lly [expr {$centre + $fill_half}] $strip_top]
fence_module $block result [port_nets $block res_rgb*] \
  [list [expr {$centre + $fill_half}] $core_lly $core_urx $strip_top]
