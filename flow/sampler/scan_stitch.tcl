# TOP SCAN STITCH
# The top's hook after global placement. The scan script that every level
# shares orders chains 4 (clk_core) and 5 (clk_fill) by location first, so
# chain 5 comes out as in every earlier release. Chains 0 to 3 run from
# scan_in[k] through chain k of u_part0 to u_part3, wired in the RTL; this
# script then appends a tail segment of the top's own clk_core flops to each
# of them, between u_part3's scan output k and scan_out[k], and gives chain 4
# the rest, so that the five clk_core chains differ by one flop at most.
#
# SCAN_TAIL_CHAINS   the chains that get a tail segment (0 1 2 3)
# SCAN_TAIL_CLOCK    their clock port, whose flops are shared out (clk_core)
# SCAN_REST_CHAIN    the chain of that clock that keeps the rest (4)
# SCAN_PART_DB       the partitions' database, whose chains are counted
source [file join [file dirname [info script]] .. scan scan_stitch.tcl]

set tail_chains $::env(SCAN_TAIL_CHAINS)
set tail_clock $::env(SCAN_TAIL_CLOCK)
set rest_chain $::env(SCAN_REST_CHAIN)
if { [dict get $chain_clocks $rest_chain] != $tail_clock } {
  utl::error FLW 731 "chain $rest_chain is on [dict get $chain_clocks $rest_chain], not $tail_clock"
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The scan flops, hardened-block scan inputs and scan-out ports behind a net
# and its repeaters, as {kind object}.
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" || [lsearch -exact $seen [$net getId]] >= 0 } {
      continue
    }
    lappend seen [$net getId]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* [[$inst getMaster] getName]] && $pin == "SI" } {
        lappend found [list flop $iterm]
      } elseif { [[$inst getMaster] isBlock] && [string match {scan_in*} $pin] } {
        lappend found [list block $iterm]
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

# PARTITION CHAINS
# Each partition chain is counted in the partitions' database: its flops from
# scan_in[k] to scan_out[k], through repeaters.
set part_db [odb::dbDatabase_create]
odb::read_db $part_db $::env(SCAN_PART_DB)
set part_block [[$part_db getChip] getBlock]
set part_master [$part_block getName]
set part_lengths [dict create]
foreach bterm [$part_block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 732 "$part_master chain $chain reaches [llength $loads] scan loads after $length flops"
    }
    lassign [lindex $loads 0] kind object
    if { $kind == "port" } {
      if { [$object getName] != "scan_out\[$chain\]" } {
        utl::error FLW 733 "$part_master chain $chain ends at [$object getName]"
      }
      break
    }
    if { $kind != "flop" } {
      utl::error FLW 734 "$part_master chain $chain passes a hardened block"
    }
    incr length
    set net [[[$object getInst] findITerm QN] getNet]
  }
  dict set part_lengths $chain $length
}
odb::dbDatabase_destroy $part_db
utl::info FLW 735 "$part_master chains from $::env(SCAN_PART_DB): [dict values $part_lengths] flops"

# TOP PATHS OF CHAINS 0 TO 3
# From scan_in[k], each chain passes one partition after the other. Its walk
# records the partitions and the last of them, whose scan output k starts
# the tail segment. No top scan flop may lie on these paths yet.
set tail_parts [dict create]
set tail_drivers [dict create]
set part_flops [dict create]
foreach chain $tail_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parts {}
  set driver ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 736 "chain $chain reaches [llength $loads] scan loads after [llength $parts] partitions"
    }
    lassign [lindex $loads 0] kind object
    if { $kind == "flop" } {
      utl::error FLW 737 "chain $chain already holds top flop [[$object getInst] getName]"
    }
    if { $kind == "port" } {
      if { [$object getName] != "scan_out\[$chain\]" } {
        utl::error FLW 738 "chain $chain ends at [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    if { [[$inst getMaster] getName] != $part_master } {
      utl::error FLW 739 "chain $chain passes [$inst getName], which is no $part_master"
    }
    regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> part_chain
    lappend parts [list [$inst getName] $part_chain [dict get $part_lengths $part_chain]]
    set driver [$inst findITerm "scan_out\[$part_chain\]"]
    set net [$driver getNet]
  }
  if { $driver == "" } {
    utl::error FLW 740 "chain $chain passes no partition"
  }
  dict set tail_parts $chain $parts
  dict set tail_drivers $chain $driver
  dict set part_flops $chain [tcl::mathop::+ {*}[lmap part $parts { lindex $part 2 }]]
}

# SHARES
# The clk_core chains hold the partitions' flops of chains 0 to 3 and all of
# the top's clk_core scan flops. Balanced, each holds the total divided by
# the chain count, and the first chains one flop more while a remainder is
# left. A tail chain's share is its balanced length less its partition flops,
# and chain 4 keeps the rest.
set core_flops [dict get $clock_flops $tail_clock]
set core_count [llength $core_flops]
set chain_list [concat $tail_chains [list $rest_chain]]
set total [expr { $core_count + [tcl::mathop::+ {*}[dict values $part_flops]] }]
set base [expr { $total / [llength $chain_list] }]
set extra [expr { $total % [llength $chain_list] }]
set shares [dict create]
set index 0
foreach chain $chain_list {
  set balanced [expr { $base + ($index < $extra ? 1 : 0) }]
  set share [expr { $balanced - ([dict exists $part_flops $chain] ? [dict get $part_flops $chain] : 0) }]
  if { $share < 0 } {
    utl::error FLW 741 "chain $chain already holds more than its balanced $balanced flops"
  }
  dict set shares $chain $share
  incr index
}
if { [tcl::mathop::+ {*}[dict values $shares]] != $core_count } {
  utl::error FLW 742 "the shares [dict values $shares] do not add up to the $core_count top $tail_clock scan flops"
}
utl::info FLW 743 "$total $tail_clock flops on [llength $chain_list] chains: top shares [dict values $shares]"

# BANDS
# scan_bands.py chooses each share's flops by location. Its input is each
# flop's location and the points that the bands are drawn from: u_part3's
# scan outputs, the scan ports and the spine between the partition columns.
set dbu [expr { double([[[$block getDb] getTech] getDbUnitsPerMicron]) }]
proc microns { value } {
  return [expr { $value / $::scan_dbu }]
}
set ::scan_dbu $dbu

proc pin_centre { objects } {
  set xs {}
  set ys {}
  foreach object $objects {
    set box [$object getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [microns [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]] \
    [microns [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]]
}

set parts_west {}
set parts_east {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $part_master } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] + [$box xMax] < [$die xMin] + [$die xMax] } {
    lappend parts_west $box
  } else {
    lappend parts_east $box
  }
}
if { [llength $parts_west] == 0 || [llength $parts_east] == 0 } {
  utl::error FLW 744 "no partition column on one side of the die"
}
set spine_west [microns [tcl::mathfunc::max {*}[lmap box $parts_west { $box xMax }]]]
set spine_east [microns [tcl::mathfunc::min {*}[lmap box $parts_east { $box xMin }]]]
set spine_foot [microns [tcl::mathfunc::min {*}[lmap box [concat $parts_west $parts_east] { $box yMin }]]]

set plan_in $::env(OBJECTS_DIR)/scan_bands_in.json
set plan_out $::env(OBJECTS_DIR)/scan_bands_out.txt
set file [open $plan_in w]
puts $file "\{"
puts $file "  \"tail_start\": \[[join [pin_centre [dict values $tail_drivers]] ,]\],"
puts $file "  \"tail_end\": \[[join [pin_centre [lmap chain $tail_chains { $block findBTerm "scan_out\[$chain\]" }]] ,]\],"
puts $file "  \"rest_start\": \[[join [pin_centre [list [$block findBTerm "scan_in\[$rest_chain\]"]]] ,]\],"
puts $file "  \"rest_end\": \[[join [pin_centre [list [$block findBTerm "scan_out\[$rest_chain\]"]]] ,]\],"
puts $file "  \"spine_west\": $spine_west, \"spine_east\": $spine_east, \"spine_foot\": $spine_foot,"
puts $file "  \"shares\": \{[join [lmap chain $chain_list { format {"%s": %d} $chain [dict get $shares $chain] }] {, }]\},"
puts $file "  \"tail_chains\": \[[join $tail_chains ,]\], \"rest_chain\": $rest_chain,"
puts $file "  \"flops\": \["
set rows {}
foreach inst $core_flops {
  lassign [$inst getLocation] x y
  lappend rows "    \[\"[string map {\\ \\\\ \" \\\"} [$inst getName]]\", [microns $x], [microns $y]\]"
}
puts $file [join $rows ",\n"]
puts $file "  \]\n\}"
close $file
exec python3 [file join [file dirname [info script]] scan_bands.py] $plan_in $plan_out >@ stdout

set bands [dict create]
set file [open $plan_out r]
while { [gets $file line] >= 0 } {
  if { [regexp {^chain (\d+)$} $line -> chain] } {
    dict set bands $chain {}
  } elseif { $line != "" } {
    set inst [$block findInst $line]
    if { $inst == "NULL" } {
      utl::error FLW 745 "scan_bands.py names $line, which is no instance"
    }
    dict lappend bands $chain $inst
  }
}
close $file
foreach chain $chain_list {
  if { ![dict exists $bands $chain] || [llength [dict get $bands $chain]] != [dict get $shares $chain] } {
    utl::error FLW 746 "scan_bands.py gives chain $chain no band of [dict get $shares $chain] flops"
  }
}
set banded [lsort -unique [lmap inst [concat {*}[dict values $bands]] { $inst getId }]]
if { [llength $banded] != $core_count } {
  utl::error FLW 747 "the bands hold [llength $banded] distinct flops, not $core_count"
}

# STITCH
# Chain 4's provisional order from the shared script is undone. Each tail
# segment starts on the net of u_part3's scan output k, whose port side is
# disconnected; the buffers that served that net alone on its way to the
# port are removed, and the segment's last flop drives scan_out[k].
foreach inst [dict get $chains $rest_chain] {
  [$inst findITerm SI] disconnect
}
[dict get $tail_pins $rest_chain] disconnect

foreach chain $tail_chains {
  set driver [dict get $tail_drivers $chain]
  set start [$driver getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  $port disconnect
  while { $net != "NULL" && $net != $start } {
    set inst ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $inst == "" || ![string match BUF* [[$inst getMaster] getName]] \
      || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0 } {
      utl::error FLW 748 "scan_out\[$chain\] is not reached from [[$driver getInst] getName] through buffers alone"
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
  if { $net == "NULL" } {
    utl::error FLW 749 "scan_out\[$chain\] does not lead back to [[$driver getInst] getName]"
  }
  dict set head_nets $chain $start
  dict set tail_pins $chain $port
}

foreach chain $tail_chains {
  dict set chain_clocks $chain $tail_clock
}
foreach chain $chain_list {
  set previous [dict get $head_nets $chain]
  foreach inst [dict get $bands $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  [dict get $tail_pins $chain] connect $previous
  dict set chains $chain [dict get $bands $chain]
  utl::info FLW 750 "chain $chain stitched by band, [llength [dict get $bands $chain]] top flops"
}

# BUFFERS AT THE CHAIN ENDS
# A buffer that serves a scan port alone stays where global placement put it
# for the provisional chain end, which can lie over a partition, out of the
# legaliser's reach. Each such buffer moves onto the line from its port to
# the chain's new end flop. The RTL's links from scan_in to u_part0 are
# left as placed.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_point { bterm core } {
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  return [list $x $y]
}

proc spread_buffers { buffers from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [llength $buffers]
  set index 0
  foreach inst $buffers {
    incr index
    set box [[$inst getMaster] getWidth]
    set x [expr { round($x0 + ($x1 - $x0) * $index / ($count + 1.0) - $box / 2.0) }]
    set y [expr { round($y0 + ($y1 - $y0) * $index / ($count + 1.0)) }]
    $inst setLocation $x $y
  }
  return $count
}

set core [$block getCoreArea]
set moved 0
foreach chain [lsort -integer [dict keys $chain_clocks]] {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set buffers {}
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set loads [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
    if { $driver == "" || ![is_buffer $driver] || $loads != 1 } {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if { $driver != "" && [llength $buffers] > 0 } {
    incr moved [spread_buffers [lreverse $buffers] [centre $driver] [port_point $port $core]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set buffers {}
  set end ""
  while { [llength [$net getITerms]] == 1 } {
    set end [[lindex [$net getITerms] 0] getInst]
    if { ![is_buffer $end] } {
      break
    }
    lappend buffers $end
    set net [[$end findITerm Y] getNet]
  }
  if { [llength [$net getITerms]] == 1 } {
    set end [[lindex [$net getITerms] 0] getInst]
  }
  if { $end != "" && ![is_buffer $end] && ![[$end getMaster] isBlock] && [llength $buffers] > 0 } {
    incr moved [spread_buffers [lreverse $buffers] [centre $end] [port_point $port $core]]
  }
}
utl::info FLW 752 "$moved scan port buffers moved onto the line from their port to the chain end"

# REPORT
# Every chain with its top flops in order. A chain through the partitions
# names each partition part on its head line and ahead of its top flops.
# Length and inversion count the top's own flops.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_clocks]] {
  set order [dict get $chains $chain]
  set header "chain $chain length [llength $order] inverting [expr { [llength $order] % 2 }] clock [dict get $chain_clocks $chain]"
  if { [dict exists $tail_parts $chain] } {
    append header " partition_flops [dict get $part_flops $chain]"
  }
  puts $report $header
  if { [dict exists $tail_parts $chain] } {
    foreach part [dict get $tail_parts $chain] {
      lassign $part name part_chain length
      puts $report "  partition $name chain $part_chain flops $length"
    }
  }
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# UNLOADED BUFFERS
# As in the shared script, once more after this stitch.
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
utl::info FLW 751 "$removed buffers without load removed after the tail stitch"
