# SCAN LINKS INTO THE PARTITIONS
# The RTL's scan links into the partitions run a few hundred um through
# buffers that repair places along the placement's Steiner trees. A last
# buffer placed off the spine leaves a long detour up the channel to the
# partition's pin, whose slew at SS can pass the limit of 227 ps where no
# swap mends it. A buffer that drives a partition's scan input alone and
# whose stage runs more than a quarter longer than the straight line moves
# to the middle of that stage, joins the region it lands in, and its nets
# are routed again, after the repair that global routing does.
proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

set block [ord::get_db_block]
global_route -start_incremental
set moved 0
foreach part [$block getInsts] {
  if { ![[$part getMaster] isBlock] } {
    continue
  }
  foreach load [$part getITerms] {
    set net [$load getNet]
    if { ![string match scan_in* [[$load getMTerm] getName]] || $net == "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "" || ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    set feed_net [[$buffer findITerm A] getNet]
    set feed ""
    foreach iterm [$feed_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set feed [pin_point $iterm]
      }
    }
    foreach bterm [$feed_net getBTerms] {
      set box [$bterm getBBox]
      set feed [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    if { $feed == "" } {
      continue
    }
    set here [pin_point [$buffer findITerm Y]]
    set target [pin_point $load]
    set straight [expr { max([distance $feed $target], 1) }]
    if { [distance $feed $here] + [distance $here $target] <= 1.25 * $straight } {
      continue
    }
    set master [$buffer getMaster]
    set x [expr { round(([lindex $feed 0] + [lindex $target 0]) / 2.0 - [$master getWidth] / 2.0) }]
    set y [expr { round(([lindex $feed 1] + [lindex $target 1]) / 2.0 - [$master getHeight] / 2.0) }]
    utl::info FLW 771 "[$part getName]/[[$load getMTerm] getName]: [$buffer getName] from [$buffer getLocation] to $x $y"
    $buffer setLocation $x $y
    if { [$buffer getGroup] != "NULL" } {
      [$buffer getGroup] removeInst $buffer
    }
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
          [lindex [$region getGroups] 0] addInst $buffer
        }
      }
    }
    incr moved
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_links.rpt
utl::info FLW 772 "$moved scan link buffers moved to the middle of their stage"
