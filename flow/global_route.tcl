set stage_dir $::env(STAGE_DIR)
set reports $::env(STAGE_REPORTS)
set start [clock seconds]

source flow/corners.tcl

# DESIGN
read_db $stage_dir/5_0_shift_hold.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_sdc constraints/crossings.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt \
  -allow_congestion -verbose
utl::info FLW 851 "Global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR ON GLOBAL ROUTES
# Slew and capacitance first, then setup and hold. Each round is legalized and its nets routed again.
set cells_before [llength [$block getInsts]]
# F10's sign-off read 320.3 ps of slew at FF against the limit of 320 on a net that this repair had
# left just under it, and the ECO's later edits pushed it over. A margin of 10% keeps room for them.
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
estimate_parasitics -global_routing
report_slack "after design repair"

set repair_start [clock seconds]
repair_timing -setup -setup_margin 0 -repair_tns 100
utl::info FLW 852 "Setup repair took [expr {[clock seconds] - $repair_start}] s"
estimate_parasitics -global_routing
set repair_start [clock seconds]
repair_timing -hold -hold_margin 10
utl::info FLW 853 "Hold repair took [expr {[clock seconds] - $repair_start}] s"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
check_placement -verbose
global_connect
utl::info FLW 854 "Repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# ANTENNAS
# The kit's technology LEF has no antenna rules. The check runs all the same, so that a rule added
# later would show here.
check_antennas -report_file $reports/grt_antennas.log

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_slack "global route, repaired"
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 -group_path_count 3

write_guides $stage_dir/route.guide
write_db $stage_dir/5_1_grt.odb
write_sdc -no_timestamp $stage_dir/5_1_grt.sdc
utl::info FLW 855 "Global route stage done, [expr {[clock seconds] - $start}] s"
