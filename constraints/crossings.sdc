# RECEIVE TO CORE
foreach p {0 1 2 3} {
  # Synthesis may merge a Gray register's top bit with its binary counter, so each bound starts at
  # the source clock and ends at the synchronizer's first stage, which the pointer alone feeds.
  set write_sync [get_pins g_port\[$p\].u_write_sync.stage1_q*/D]
  # The Gray write pointer is bounded on data delay alone to 800 ps, so that delay plus launch skew
  # stays under one core period and no pointer is sampled torn.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk$p] -to $write_sync
  # The synchronizer, not a hold check, takes care of the pointer's arrival in clk_core.
  set_false_path -hold -from [get_clocks rx_clk$p] -to $write_sync

  set slots [get_cells [list g_port\[$p\].u_rx_front.slot_header_q* g_port\[$p\].u_rx_front.slot_abort_q*]]
  # Header slots and abort flags are read in clk_core only below the synchronized write pointer, so
  # they have settled for two core cycles. One period of data delay bounds them.
  set_max_delay 1000 -ignore_clock_latency -from $slots -to [get_clocks clk_core]
  # The qualifying pointer, not a hold check, orders the slot read after the write.
  set_false_path -hold -from $slots -to [get_clocks clk_core]
}

# CORE TO RECEIVE
foreach p {0 1 2 3} {
  # The bound ends at the D pins: scan_en is an input on clk_core as well, and a bound to the whole
  # cells would also take it into their SE pins.
  set capture [get_pins [list g_port\[$p\].u_freed_sync.stage1_q*/D g_port\[$p\].u_release_sync.stage1_q*/D]]
  # The freed pointer and the release count are Gray coded and bounded like the write pointer.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to $capture
  # Their synchronizers in rx_clkp take the place of a hold check.
  set_false_path -hold -from [get_clocks clk_core] -to $capture
}

# RESETS
set core_reset_sync [get_cells [list u_core_reset_sync.stage1_q* g_port*.u_rx_core_reset_sync.stage1_q*]]
# rst_core_n is asynchronous to every clock and enters each domain through its own synchronizer.
# Its delay to the first stages is bounded to one period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_sync
# The reset synchronizers, not a hold check, take care of its arrival.
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync
foreach p {0 1 2 3} {
  set rx_reset_sync [get_cells g_port\[$p\].u_rx_reset_sync.stage1_q*]
  # rst_rxp_n is asynchronous to rx_clkp and bounded to its synchronizer like rst_core_n.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_rx${p}_n] -to $rx_reset_sync
  # Its synchronizer takes the place of a hold check.
  set_false_path -hold -from [get_ports rst_rx${p}_n] -to $rx_reset_sync
}
