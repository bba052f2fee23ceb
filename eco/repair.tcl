set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
set start [clock seconds]

set flow_corners {slow SS typical TT fast FF}
source flow/corners.tcl

# DESIGN ON EXTRACTED PARASITICS
# As in the flow's own ECO, the global-route estimate sets how the repair judges the nets that it
# changes, and the extraction stands for every routed net. The parasitics come ahead of the
# constraints, because the port budgets take the mean clock arrival of the registers.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -global_routing
foreach corner [dict keys $flow_corners] {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
set mode_sdc {
  func {constraints/func.sdc constraints/crossings.sdc}
  shift {constraints/shift.sdc}
  capture {constraints/capture.sdc}
}
foreach sdc [dict get $mode_sdc $mode] {
  read_sdc $sdc
}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

report_slack "capture eco round $round, $mode"
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -format end -group_path_count 5

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set status [open $::env(ECO_STATUS) w]
puts $status "before $mode [format %.2f $setup_wns] [format %.2f $hold_wns]"

# HOLD MISSES BY START
# Each failing hold endpoint is listed with the start of its worst path at any corner, so that the
# buffers can be told apart by the paths that they mend. The crossings start at the Gray pointers,
# the release counts, the header slots and the abort flags.
set crossing_starts {*write_gray_q* *freed_gray* *release_gray_q* *slot_header_q* *slot_abort_q*}
proc start_class {start} {
  foreach pattern $::crossing_starts {
    if {[string match $pattern $start]} {
      return crossing
    }
  }
  if {[string first / $start] < 0} {
    return port
  }
  return other
}
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0] {
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set start_pin [get_full_name [get_property $path_end startpoint]]
  dict set misses $end_pin [list $start_pin [start_class $start_pin] [get_property $path_end slack]]
}
set miss_counts {}
dict for {end_pin miss} $misses {
  dict incr miss_counts [lindex $miss 1]
}
utl::info FLW 890 "Capture ECO round $round, $mode: [dict size $misses] hold endpoints below 0 ($miss_counts)"
set miss_file [open $::env(ECO_WORK)/round${round}_${mode}_misses.tsv w]
dict for {end_pin miss} $misses {
  puts $miss_file [join [list $end_pin {*}$miss] \t]
}
close $miss_file

# REPAIR FLOORS
# func keeps the 3 ps setup floor of the flow's own ECO, because its port budgets take another
# reference register with three corners loaded than sign-off does with one.
set setup_floor [expr {$mode eq "func" ? 3.0 : 0.0}]
set hold_floor 0.0
if {$setup_wns >= $setup_floor && $hold_wns >= $hold_floor} {
  puts $status "changed 0 added 0 resized 0"
  close $status
  utl::info FLW 860 "Capture ECO round $round, $mode: setup and hold met at every corner, no change"
  exit
}
if {[info exists ::env(ECO_CHECK_ONLY)]} {
  puts $status "changed 0 added 0 resized 0"
  close $status
  utl::info FLW 861 "Capture ECO round $round, $mode: check only, no change"
  exit
}

# REPAIR
set hold_margin 5
set setup_margin 5
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Existing buffers stay and no pin is swapped, so every net that changes touches a new or resized
# cell.
if {$setup_wns < $setup_floor} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
}
if {$hold_wns < $hold_floor} {
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
}

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set changed [concat $added $resized]

# LEGALIZE THE CHANGED CELLS ONLY
set moving {}
foreach inst $changed {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTES OF THE CHANGED NETS
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
global_connect

# ADDED CELLS BY PATH
# Each new cell is followed through the new cells after it to the pins that it serves, and takes the
# class of the worst-missing endpoint among them.
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
proc served_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst} continue
      if {[dict exists $::added_names [$load_inst getName]]} {
        lappend pins {*}[served_pins $load_inst]
      } else {
        lappend pins "[$load_inst getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $pins]
}
set added_file [open $::env(ECO_WORK)/round${round}_${mode}_added.tsv w]
set class_counts {}
foreach inst $added {
  set class unlisted
  set worst ""
  foreach pin [served_pins $inst] {
    if {[dict exists $misses $pin]} {
      lassign [dict get $misses $pin] start_pin pin_class slack
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set class $pin_class
      }
    }
  }
  dict incr class_counts $class
  puts $added_file [join [list [$inst getName] [[$inst getMaster] getName] $class {*}[served_pins $inst]] \t]
}
close $added_file

# CHANGES
set counts {}
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
utl::info FLW 862 "Capture ECO round $round, $mode: [llength $added] cells added ($class_counts), [llength $resized] resized, [dict size $nets] nets to route"
dict for {master count} $counts {
  utl::info FLW 863 "Capture ECO round $round, $mode: $count x $master"
}
foreach inst $resized {
  utl::info FLW 864 "Capture ECO round $round, $mode: [$inst getName] from [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}
puts $status "changed [llength $changed] added [llength $added] resized [llength $resized]"
puts $status "classes $class_counts"
close $status

write_db $::env(ECO_OUTPUT)
utl::info FLW 865 "Capture ECO round $round, $mode session took [expr {[clock seconds] - $start}] s"
