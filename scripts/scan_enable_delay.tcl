set corner $::env(SCAN_ENABLE_CORNER)
set flow_corners [dict create [expr {$corner eq "SS" ? "slow" : "fast"}] $corner]
source flow/corners.tcl
read_db $::env(SCAN_ENABLE_ODB)
read_spef $::env(SCAN_ENABLE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]

# SCAN ENABLE AS DATA
# Every mode holds scan_en by case analysis, so its own delay is timed nowhere. Here it is released
# and launched at the rising edge of scan_clk at the pin, to read its arrival at every SE pin.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]
set latest {}
set earliest {}
foreach {kind delay} {max latest min earliest} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 895 "No path from scan_en"
  }
  set arrivals [lmap end $ends {list [get_property [lindex [get_property $end points] end] arrival] \
    [get_full_name [get_property $end endpoint]]}]
  set arrivals [lsort -real -index 0 $arrivals]
  set $delay [expr {$kind eq "max" ? [lindex $arrivals end] : [lindex $arrivals 0]}]
  utl::info FLW 896 [format "scan_en %s, %s: %d endpoints, arrival %.1f to %.1f ps" $corner $kind [llength $ends] \
    [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}
puts [format "scan_en %s: latest arrival %.1f ps at %s, earliest %.1f ps at %s" $corner \
  {*}$latest {*}$earliest]
