# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, well above the M5 that
# carries the trunk.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAM macros on a tree of their own, clocked
# well ahead of the registers that take their read data. Their clock pins
# come off the net here and join the register tree after it is built.
# Only registers that share the macro's own clock net, ahead of any clock
# gate, may give it a leaf.
set ::macro_clock_pins {}
set ::macro_clock_peers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] isCore] && [[$iterm getMTerm] getName] == "CLK" } {
        dict set ::macro_clock_peers [[$iterm getInst] getName] 1
      }
    }
    lappend ::macro_clock_pins [list $pin [$net getName]]
    $pin disconnect
  }
}
utl::info FLW 731 "[llength $::macro_clock_pins] macro clock pins held off the tree"
