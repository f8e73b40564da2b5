set block [ord::get_db_block]

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}

# CHAINS AND CLOCKS
# As in scan_replace.tcl, SCAN_CHAINS pairs each stitched chain with its
# clock port, and without it every scan input starts a chain on all flops.
if { [info exists ::env(SCAN_CHAINS)] } {
  set chain_clocks $::env(SCAN_CHAINS)
} else {
  set chain_clocks [dict create]
  set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    dict set chain_clocks $chain {}
  }
}

source [file join [file dirname [info script]] scan_clock.tcl]

set clock_flops [dict create]
foreach clock [lsort -unique [dict values $chain_clocks]] {
  dict set clock_flops $clock {}
}
foreach inst $scan_flops {
  set clock {}
  if { ![dict exists $clock_flops {}] } {
    set clock [scan_clock_net $inst]
  }
  if { ![dict exists $clock_flops $clock] } {
    utl::error FLW 713 "[$inst getName] is clocked from $clock, which no chain takes"
  }
  dict lappend clock_flops $clock $inst
}

# CHAIN ENDS
# The provisional chains from the floorplan reach the ports through the port
# buffers. Each chain keeps the net that feeds its head and the buffer pin
# or port that its tail drives.
proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc chain_head_net { net } {
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
        return $net
      }
      if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $next == "" } {
      utl::error FLW 711 "no scan flop behind [$net getName]"
    }
    set net $next
  }
}

# The tail walks back from the scan output through the buffers that serve it
# alone. A buffer that global placement put on a provisional chain end can
# also drive functional loads, since the provisional end is a functional
# flop: there the walk stops, and only the port side moves to the new end.
# (Reconnecting such a buffer's input broke the fill FIFO's ready register in
# one top run: top-route-5.)
proc chain_tail_pin { bterm } {
  set sink $bterm
  set net [$bterm getNet]
  while { 1 } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    set loads [expr { $loads + [llength [$net getBTerms]] }]
    if { $driver == "" || ![is_buffer $driver] || $loads > 1 } {
      return $sink
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}

set head_nets [dict create]
set tail_pins [dict create]
foreach chain [dict keys $chain_clocks] {
  dict set head_nets $chain [chain_head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  dict set tail_pins $chain [chain_tail_pin [$block findBTerm "scan_out\[$chain\]"]]
}
foreach inst $scan_flops {
  [$inst findITerm SI] disconnect
}
foreach pin [dict values $tail_pins] {
  $pin disconnect
}

# ORDER BY LOCATION
# The chains of one clock each take a band of the die with an equal share of
# its flops, so their lengths differ by one at most. Inside its band a chain
# runs in strips about 3 um wide. With the scan ports on the east edge, the
# default, a chain runs west along the lower strips and back east along the
# upper ones, so both of its ends lie at the ports. With the scan inputs at
# the west end of the south edge and the outputs at its east end, the strips
# stand upright, and a chain runs north and south along them in turn from
# west to east. The strip count is even, so the last strip ends in the south.
set port_edge [expr { [info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "east" }]
if { $port_edge ni {east south} } {
  utl::error FLW 714 "SCAN_PORT_EDGE is $port_edge, not east or south"
}

# A location is the distance along a strip, then the distance across strips.
proc location { inst port_edge } {
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if { $port_edge == "east" } {
    return [list $x $y $inst]
  }
  return [list $y $x $inst]
}

set chains [dict create]
dict for {clock flops} $clock_flops {
  set clock_chains [dict keys [dict filter $chain_clocks value $clock]]
  set chain_count [llength $clock_chains]
  set placed [lsort -real -index 1 [lmap inst $flops { location $inst $port_edge }]]
  set flop_count [llength $placed]
  for { set index 0 } { $index < $chain_count } { incr index } {
    set band [lrange $placed \
      [expr { $index * $flop_count / $chain_count }] \
      [expr { ($index + 1) * $flop_count / $chain_count - 1 }]]
    set band_bottom [lindex $band 0 1]
    set band_height [expr { [lindex $band end 1] - $band_bottom }]
    set strip_count [expr { 2 * max(1, round($band_height / 6.0)) }]

    set order {}
    for { set strip 0 } { $strip < $strip_count } { incr strip } {
      set members {}
      foreach entry $band {
        set position [expr { min($strip_count - 1, int(($strip_count * ([lindex $entry 1] - $band_bottom)) / max($band_height, 1e-3))) }]
        if { $position == $strip } {
          lappend members $entry
        }
      }
      if { $port_edge == "east" } {
        set direction [expr { $strip < $strip_count / 2 ? "-decreasing" : "-increasing" }]
      } else {
        set direction [expr { $strip % 2 == 0 ? "-increasing" : "-decreasing" }]
      }
      foreach entry [lsort -real $direction -index 0 $members] {
        lappend order [lindex $entry 2]
      }
    }
    dict set chains [lindex $clock_chains $index] $order
  }
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [dict keys $chain_clocks] {
  set previous [dict get $head_nets $chain]
  set order [dict get $chains $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  [dict get $tail_pins $chain] connect $previous

  # Every SDFH inverts its scan input, so a chain of odd length inverts.
  set header "chain $chain length [llength $order] inverting [expr { [llength $order] % 2 }]"
  if { [dict get $chain_clocks $chain] != {} } {
    append header " clock [dict get $chain_clocks $chain]"
  }
  puts $report $header
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 712 "chain $chain stitched by location, [llength $order] flops"
}
close $report

# UNLOADED BUFFERS
# Buffers that global placement put on the provisional chains drive nothing
# once the chains are stitched again, and their inputs still load the flop
# outputs, so they are removed.
set removed 0
set found 1
while { $found > 0 } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![is_buffer $inst] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
    incr found
  }
  incr removed $found
}
utl::info FLW 715 "$removed buffers without load removed"
