# PARTITION CLOCK PINS
# The partitions' timing views are scalar, taken with a sharp edge at the
# clock pin. One top buffer between two partitions gave their pins a 133 ps
# edge at FF, their own root buffers ran about 20 ps slower than the views
# said, and flat timing missed hold by 8.7 ps into the partitions
# (top-route-7). Each partition pin gets a buffer of its own beside it.
set buffer_offset [ord::microns_to_dbu 1.0]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != $::env(PART_CLOCK_MASTER) } {
    continue
  }
  set pin [$inst findITerm $::env(PART_CLOCK_PIN)]
  set pin_box [$pin getBBox]
  set part_box [$inst getBBox]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { [$pin_box xMin] - [$part_box xMin] < [$part_box xMax] - [$pin_box xMax] } {
    set x [expr { [$part_box xMin] - $buffer_offset }]
  } else {
    set x [expr { [$part_box xMax] + $buffer_offset }]
  }
  set name [$inst getName]
  insert_buffer -buffer_cell $::env(PART_CLOCK_BUFFER) \
    -load_pins [get_pins $name/$::env(PART_CLOCK_PIN)] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  utl::info FLW 734 "$name/$::env(PART_CLOCK_PIN) buffered at\
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

source $::env(CLOCK_FINISH_TCL)
