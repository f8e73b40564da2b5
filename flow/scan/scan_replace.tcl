set block [ord::get_db_block]
set db [ord::get_db]

# Swap one flop for its scan twin under the same name, so that equivalence
# and the chain order can still match registers by name.
proc swap_to_scan { block inst scan_master } {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  return [list $scan_inst $nets]
}

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# CONSTRAINT SNAPSHOT
# Destroying a flop drops it from every timing exception that names it, such
# as the fill FIFO's words at the top. The constraints are written out before
# the swap and read again once every register has its name back.
set constraints $::env(OBJECTS_DIR)/scan_replace.sdc
write_sdc -no_timestamp $constraints

# FLOP SWAP
# Yosys maps to DFFHQN, whose QN matches the scan flop's QN. A DFFHQx4 that
# slipped through keeps its Q net behind a new inverter.
set excluded [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }]
set excluded_count [dict create]
foreach pattern $excluded {
  dict set excluded_count $pattern 0
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFF* $master_name] } {
    continue
  }
  set name [$inst getName]
  set pattern ""
  foreach candidate $excluded {
    if { [string match $candidate $name] } {
      set pattern $candidate
      break
    }
  }
  if { $pattern != "" } {
    dict incr excluded_count $pattern
    utl::info FLW 705 "$name ($master_name) stays out of scan"
    continue
  }
  if { ![regexp {^DFFH(QN?)(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> output size vt] } {
    utl::error FLW 701 "$name ($master_name) has no scan twin: falling edge or asynchronous reset"
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 702 "no scan flop SDFH${size}_ASAP7_75t_$vt for $name"
  }

  lassign [swap_to_scan $block $inst $scan_master] scan_inst nets
  [$scan_inst findITerm SE] connect $scan_enable
  if { $output == "QN" } {
    if { [dict exists $nets QN] } {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect [dict get $nets Q]
  }
  incr swapped
}
dict for {pattern count} $excluded_count {
  if { $count == 0 } {
    utl::error FLW 706 "SCAN_EXCLUDE pattern $pattern matches no flop"
  }
}
utl::info FLW 703 "$swapped flops swapped for scan flops"

# CONSTRAINTS AGAIN
sta::clear_sta
read_sdc $constraints

# CHAINS AND CLOCKS
# SCAN_CHAINS pairs each chain that the flow stitches with the clock port of
# its flops. Without it every scan input starts a chain, and the chains share
# all flops whatever their clock.
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops [list [$inst getName] $inst]
  }
}
set scan_flops [lmap entry [lsort -dictionary -index 0 $scan_flops] { lindex $entry 1 }]

if { [info exists ::env(SCAN_CHAINS)] } {
  set chain_clocks $::env(SCAN_CHAINS)
} else {
  set chain_clocks [dict create]
  set chain_count [llength [lsearch -all -inline -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    dict set chain_clocks $chain {}
  }
}

source [file join [file dirname [info script]] scan_clock.tcl]

# The clocks have no buffers yet, so each flop's clock pin is on the net of
# its clock port or of a clock gate fed from it.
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
    utl::error FLW 707 "[$inst getName] is clocked from $clock, which no chain takes"
  }
  dict lappend clock_flops $clock $inst
}

# PROVISIONAL CHAINS
# The chains are stitched in name order here, so that port buffering and
# global placement see them, and are reordered by location after placement.
# The chains of one clock take equal shares of its flops.
foreach clock [dict keys $clock_flops] {
  set chains [dict keys [dict filter $chain_clocks value $clock]]
  set flops [dict get $clock_flops $clock]
  set flop_count [llength $flops]
  set chain_count [llength $chains]
  for { set index 0 } { $index < $chain_count } { incr index } {
    set chain [lindex $chains $index]
    set first [expr { $index * $flop_count / $chain_count }]
    set last [expr { ($index + 1) * $flop_count / $chain_count - 1 }]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if { [$scan_in getNet] == "NULL" } {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_in getNet]
    foreach inst [lrange $flops $first $last] {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    # The RTL ties scan_out low. Drop the tie and any buffer behind it, and
    # hand the port to the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    while { $tied != "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1 } {
      set next "NULL"
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if { [string match BUF* [[$driver getMaster] getName]] } {
          set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
      set tied $next
    }
    $scan_out connect $previous
    utl::info FLW 704 "chain $chain holds [expr { $last - $first + 1 }] flops"
  }
}
