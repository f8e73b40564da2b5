set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro joins the leaf net whose buffer stands nearest its clock pin.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [dict exists $::macro_clock_peers [[$iterm getInst] getName]]
               && [[$iterm getMTerm] getName] == "CLK" } {
      incr flops
    }
  }
  if { $driver != "" && $flops > 0 } {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry pin original_net
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 732 "no leaf net of $original_net for [[$pin getInst] getName]"
  }
  $pin connect $best
  utl::info FLW 733 "[[$pin getInst] getName] clocked from [$best getName], [ord::dbu_to_microns [expr { int($best_distance) }]] um away"
}

# BUDGETS AND REPAIR
# The SDC picks its reference registers from the propagated arrivals, so
# the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(BUDGET_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
