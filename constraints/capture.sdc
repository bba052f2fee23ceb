# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Capture mode: every clock mux passes scan_clk, so all flops and both SRAM clocks are on one clock.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: flops load D and the clock gates follow their enable registers.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester applies and strobes the stream and credit pins on scan_clk with the scan pins' budget,
# as in shift mode.
foreach p {0 1 2 3} {
  set stream_inputs [get_ports [list rx${p}_valid rx${p}_data* rx${p}_start rx${p}_end rx${p}_abort tx${p}_ready fc${p}_*]]
  set_input_delay {*}$scan_clock -max 2000 $stream_inputs
  set_input_delay {*}$scan_clock -min 0 $stream_inputs
  set stream_outputs [get_ports [list rx${p}_ready rx${p}_np_release tx${p}_valid tx${p}_data* tx${p}_start tx${p}_end tx${p}_abort]]
  set_output_delay {*}$scan_clock -max 2000 $stream_outputs
  set_output_delay {*}$scan_clock -min 0 $stream_outputs
}

# RESETS
# Each reset input is a static input of the pattern, high or low, set with scan_clk stopped before
# scan_en falls and held until after the last capture edge. The zero input delay makes the first stages timed endpoints, and the bound
# below replaces their setup check, as in the other modes.
set resets [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
set_input_delay 0 -clock scan_clk $resets
set reset_sync [get_cells {u_core_reset_sync.stage1_q* g_port*.u_rx_core_reset_sync.stage1_q*
  g_port*.u_rx_reset_sync.stage1_q*}]
set_max_delay 1000 -ignore_clock_latency -from $resets -to $reset_sync
# The reset synchronizers, not a hold check, take care of the inputs' arrival.
set_false_path -hold -from $resets -to $reset_sync

# CROSSINGS
# Every register takes scan_clk, so the Gray pointers, the header slots and the release counts are
# paths of one clock here, with full setup and hold checks and no exception.
