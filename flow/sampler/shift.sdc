set_units -time ps -capacitance fF

# CLOCKS
# Both clocks shift at 100 MHz. They stay asynchronous, since no chain
# crosses between them, and the crossings keep their bounds below.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fill -period 10000 [get_ports clk_fill]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates open and the reset synchronizers released.
set_case_analysis 1 [get_ports scan_mode]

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

# REQUEST AND RESULT LINKS
# The functional ports keep their functional budgets. Only hold matters here.
set core_in [get_ports {req_valid req_config req_data[*] res_ready}]
set core_out [get_ports {req_ready req_issued res_valid res_id[*] res_rgb[*] res_drops[*]}]
set_input_delay {*}$core -max 400 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 450 $core_out
set_output_delay {*}$core -min 0 $core_out

# FILL PORT
set fill_in [get_ports {fill_valid fill_data[*] fill_guide fill_tile_x[*] fill_tile_y[*] fill_beat[*] fill_flush}]
set_input_delay {*}$fill -max 690 $fill_in
set_input_delay {*}$fill -min 0 $fill_in
set_output_delay {*}$fill -max 560 [get_ports fill_ready]
set_output_delay {*}$fill -min 0 [get_ports fill_ready]

# SCAN DATA
# The tester drives and strobes the chains at half the shift period. Chains
# 0 to 4 are on clk_core and chain 5 on clk_fill.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fill -max 5000 [get_ports {scan_in[5]}]
set_input_delay {*}$fill -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$fill -max 5000 [get_ports {scan_out[5]}]
set_output_delay {*}$fill -min 0 [get_ports {scan_out[5]}]

# FILL FIFO CROSSINGS
# The synchronizers' first stages stay off the chains, so their functional
# inputs still cross between the clocks in this mode.
# Gray write pointer into its core synchronizer, within one core period.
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
# FIFO words reach the head register behind the head mux only on its
# functional inputs, which shifting does not use. One core period bounds
# them as in func.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_fill_fifo/storage*}] -to [get_clocks clk_core]
# The entries are rewritten only after their copy, as in func, so the path
# has no hold check.
set_false_path -hold -from [get_cells {u_fill_fifo/storage*}] -to [get_clocks clk_core]

# RESET INPUTS
# Test mode holds the synchronizers released, and the bound stays for any
# path that the reset inputs keep.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fill_n}]
# The reset inputs have no clock, so they have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_fill_n}]
