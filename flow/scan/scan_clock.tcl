# The clock net that names a scan flop's chain, shared by scan_replace.tcl
# and scan_stitch.tcl.

# A flop behind a clock gate takes the clock of the gate's input, so that
# the gated entries of a FIFO join the chain of their clock port.
proc scan_clock_net { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set gate ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate == "" } {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return [expr { $net == "NULL" ? "" : [$net getName] }]
}
