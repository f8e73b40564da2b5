# TOP SCAN FLOPS
# The top's floorplan hook. It swaps the top's flops for scan flops and
# stitches chains 4 and 5 in name order with the scan script that every level
# shares, after a guard on the chains' scan outputs.
#
# The shared script drops the RTL's tie on the scan output of each chain that
# it stitches, together with every driver behind it. At the top, chains 0 to
# 3 end at u_part3's scan outputs in the RTL, so naming one of them in
# SCAN_CHAINS would destroy a partition. Here the walk back from each such
# scan output may pass only tie cells and buffers; any other driver stops the
# flow with an error before anything is removed. Chains 0 to 3 get their top
# flops after global placement (scan_stitch.tcl).
set block [ord::get_db_block]

if { ![info exists ::env(SCAN_CHAINS)] } {
  utl::error FLW 721 "SCAN_CHAINS is not set for the top"
}
foreach chain [dict keys $::env(SCAN_CHAINS)] {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_out == "NULL" } {
    utl::error FLW 722 "no port scan_out\[$chain\] for chain $chain"
  }
  set net [$scan_out getNet]
  set seen {}
  while { $net != "NULL" && [lsearch -exact $seen [$net getName]] < 0 } {
    lappend seen [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [string match TIE* $master] } {
        continue
      }
      if { [string match BUF* $master] } {
        set next [[$driver findITerm A] getNet]
        continue
      }
      utl::error FLW 723 "scan_out\[$chain\] is driven by [$driver getName] ($master), \
        not by a tie cell or a buffer: chain $chain must not be stitched in name order"
    }
    set net $next
  }
}

source [file join [file dirname [info script]] .. scan scan_replace.tcl]
