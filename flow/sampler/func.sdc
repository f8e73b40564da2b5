set_units -time ps -capacitance fF

# CLOCKS
# clk_fill is asynchronous to clk_core. Every path between them is bounded
# below, at the fill FIFO and the reset inputs.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fill -period 1250 [get_ports clk_fill]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# No shift in this mode, so every flop takes its functional input, and test
# mode is off, so the clock gates follow their enables and the resets pass.
# The flow leaves both free: the shift paths then get their hold repair in
# the same runs, and repair buffers the scan_mode net to its loads, which it
# leaves alone on a constant net.
if {![info exists ::env(TEST_PORTS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The guide macros have only a typical view, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# The hand-off views are written without drivers, since write_timing_model
# would otherwise count the clock port's driver into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 5 [all_inputs -no_clocks]

# The guide macros are characterised up to 227 ps of input slew.
set_max_transition 227 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fill [at_mean_arrival clk_fill]

# REQUEST LINK
set request_in [get_ports {req_valid req_config req_data[*]}]
set_input_delay {*}$core -max 400 $request_in
set_input_delay {*}$core -min 0 $request_in
set request_out [get_ports {req_ready req_issued}]
set_output_delay {*}$core -max 450 $request_out
set_output_delay {*}$core -min 0 $request_out

# RESULT LINK
set result_out [get_ports {res_valid res_id[*] res_rgb[*] res_drops[*]}]
set_output_delay {*}$core -max 450 $result_out
set_output_delay {*}$core -min 0 $result_out
set_input_delay {*}$core -max 400 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# FILL PORT
set fill_in [get_ports {fill_valid fill_data[*] fill_guide fill_tile_x[*] fill_tile_y[*] fill_beat[*] fill_flush}]
set_input_delay {*}$fill -max 690 $fill_in
set_input_delay {*}$fill -min 0 $fill_in
set_output_delay {*}$fill -max 560 [get_ports fill_ready]
set_output_delay {*}$fill -min 0 [get_ports fill_ready]

# SCAN DATA
# The scan ports carry nothing in this mode, but the partitions' abstracts
# keep their chain paths. Each side gets 30% of its chain's clock period, so
# that the wire from an outer end of the edge to the far partition has the
# rest. Chains 0 to 4 are on clk_core and chain 5 on clk_fill.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fill -max 375 [get_ports {scan_in[5]}]
set_input_delay {*}$fill -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$fill -max 375 [get_ports {scan_out[5]}]
set_output_delay {*}$fill -min 0 [get_ports {scan_out[5]}]

# FILL FIFO CROSSINGS
# Gray write pointer into its core synchronizer. One core period keeps the
# bits' skew under a pointer step of either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fill] -to [get_pins {u_fill_fifo/u_wr_gray_sync/first_stage*/D}]
# A synchronizer's first stage samples an unrelated edge, so it has no hold check.
set_false_path -hold -from [get_clocks clk_fill] -to [get_pins {u_fill_fifo/u_wr_gray_sync/first_stage*/D}]
# Gray read pointer into its fill synchronizer, bounded like the write pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_fill_fifo/u_rd_gray_sync/first_stage*/D}]
# A synchronizer's first stage samples an unrelated edge, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_fill_fifo/u_rd_gray_sync/first_stage*/D}]
# The core's out-of-reset level into the fill domain. It changes only at a reset.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_fill_fifo/u_core_alive_sync/first_stage*/D}]
# A synchronizer's first stage samples an unrelated edge, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_fill_fifo/u_core_alive_sync/first_stage*/D}]
# The eight entries (u_fill_fifo/storage[0] to [7], each behind its own
# clock gate) reach the core domain only through the head mux into the head
# register, whose clock gate opens only once the synchronized write pointer
# shows the entry, two core edges or more after its write. The word is
# stable from then on, and one core period bounds its own skew.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_fill_fifo/storage*}] -to [get_clocks clk_core]
# The entry is written again only after the read pointer, advanced at the
# copy, has come back through the fill synchronizer, two fill edges or more
# after the copy, so the path has no hold check.
set_false_path -hold -from [get_cells {u_fill_fifo/storage*}] -to [get_clocks clk_core]

# RESET INPUTS
# Both reset inputs assert asynchronously in both domains and release
# through the reset synchronizers. One core period bounds the assertion.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fill_n}]
# The reset inputs have no clock, so they have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_fill_n}]
