name,figure,value
gwadar_swdp,bench_latency_cycles,11
gwadar_swdp,bench_rate_permille,1000
gwadar_swdp,cell_area_um2,13882.9
gwadar_swdp,core_area_um2,28792.3
gwadar_swdp,die_area_um2,29540.7
gwadar_swdp,die_aspect,1.4
gwadar_swdp,excepted_endpoints,1100
gwadar_swdp,exceptions,16
gwadar_swdp,hold_slack_ns,0.002934
gwadar_swdp,max_delays_ns,1.8
gwadar_swdp,period_ns,1
gwadar_swdp,power_mw,113.801
gwadar_swdp,setup_slack_ns,0.004818
gwadar_swdp,synth_cells,92917
gwadar_swdp,timed_endpoints,61938
gwadar_swdp,wire_length_um,585230
gwadar_swdp_capture,bench_latency_cycles,11
gwadar_swdp_capture,bench_rate_permille,1000
gwadar_swdp_capture,cell_area_um2,13882.9
gwadar_swdp_capture,core_area_um2,28792.3
gwadar_swdp_capture,die_area_um2,29540.7
gwadar_swdp_capture,die_aspect,1.4
gwadar_swdp_capture,excepted_endpoints,1118
gwadar_swdp_capture,exceptions,20
gwadar_swdp_capture,hold_slack_ns,0.002934
gwadar_swdp_capture,max_delays_ns,1.8
gwadar_swdp_capture,period_ns,1
gwadar_swdp_capture,power_mw,113.801
gwadar_swdp_capture,setup_slack_ns,0.004818
gwadar_swdp_capture,synth_cells,92917
gwadar_swdp_capture,timed_endpoints,92907
gwadar_swdp_capture,wire_length_um,585230
gwadar_swdp_lp,bench_latency_cycles,11
gwadar_swdp_lp,bench_rate_permille,1000
gwadar_swdp_lp,cell_area_um2,12311.1
gwadar_swdp_lp,core_area_um2,28792.3
gwadar_swdp_lp,die_area_um2,29540.7
gwadar_swdp_lp,die_aspect,1.4
gwadar_swdp_lp,excepted_endpoints,1340
gwadar_swdp_lp,exceptions,20
gwadar_swdp_lp,hold_slack_ns,0.004161
gwadar_swdp_lp,logic_power_mw,29.2647
gwadar_swdp_lp,max_delays_ns,1.8
gwadar_swdp_lp,period_ns,1
gwadar_swdp_lp,power_mw,96.0237
gwadar_swdp_lp,setup_slack_ns,0.000462
gwadar_swdp_lp,synth_cells,68676
gwadar_swdp_lp,timed_endpoints,94275
gwadar_swdp_lp,wire_length_um,504875
