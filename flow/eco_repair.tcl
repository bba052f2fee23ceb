set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
set start [clock seconds]

set flow_corners {slow SS typical TT fast FF}
source flow/corners.tcl

# DESIGN ON EXTRACTED PARASITICS
# The estimate on global routes sets how the repair judges the nets that it changes, and the
# extraction read after it stands for every routed net. The parasitics are read ahead of the
# constraints, because the port budgets take the mean clock arrival of the registers, as sign-off
# does.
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
if {$mode eq "func"} {
  read_sdc constraints/func.sdc
  read_sdc constraints/crossings.sdc
} else {
  read_sdc constraints/shift.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

report_slack "eco round $round, $mode"
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -format end -group_path_count 5

# Setup is judged at every corner, and hold at every corner too.
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set status [open $::env(ECO_STATUS) w]
puts $status "before $mode [format %.2f $setup_wns] [format %.2f $hold_wns]"

# REPAIR FLOORS
# A mode is repaired when its worst setup slack lies under 3 ps, or its worst hold slack under 0.
# With three corners loaded, the port budgets take as reference the register nearest the mean
# arrival over all three corners, and sign-off, with one corner a session, the register nearest
# that corner's mean. In run F5 this session read the tx3_ready paths into port 3's transmit
# register at +1.77 ps at SS, and sign-off at -0.97 ps: the launch was 2.75 ps earlier here.
# The hold views agreed, so hold keeps its floor at 0.
set setup_floor [expr {$mode eq "func" ? 3.0 : 0.0}]
set hold_floor 0.0
if {$setup_wns >= $setup_floor && $hold_wns >= $hold_floor} {
  puts $status "changed 0 added 0 resized 0"
  close $status
  utl::info FLW 860 "ECO round $round, $mode: setup and hold met at every corner, no change"
  exit
}
if {[info exists ::env(ECO_CHECK_ONLY)]} {
  puts $status "changed 0 added 0 resized 0"
  close $status
  utl::info FLW 861 "ECO round $round, $mode: check only, no change"
  exit
}

# REPAIR
# Repaired paths are taken 5 ps past zero, which covers the few picoseconds between this session's
# view, with three corners loaded together, and sign-off's, with one corner a session.
set hold_margin 5
set setup_margin 5
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Existing buffers stay and no pin is swapped, so every net that changes touches a new or resized
# cell, and the routes of the rest are kept.
if {$mode eq "func" && $setup_wns < $setup_floor} {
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
# Every other placed cell is locked while the placer runs, so that no routed cell moves.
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
# The old wires of every net on a changed cell are removed, so that the detailed router routes them
# again from the new guides.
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
# The detailed routes fill some global cells past their capacity, and the router clears what the
# guides leave.
global_route -end_incremental -allow_congestion
global_connect

# CHANGES
set counts {}
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
utl::info FLW 862 "ECO round $round, $mode: [llength $added] cells added, [llength $resized] resized, [dict size $nets] nets to route"
dict for {master count} $counts {
  utl::info FLW 863 "ECO round $round, $mode: $count x $master"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 868 [format "ECO round %s, %s: added %s (%s) at %.3f %.3f um" $round $mode [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
foreach inst $resized {
  utl::info FLW 864 "ECO round $round, $mode: [$inst getName] from [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}
puts $status "changed [llength $changed] added [llength $added] resized [llength $resized]"
close $status

write_db $::env(ECO_OUTPUT)
utl::info FLW 865 "ECO round $round, $mode session took [expr {[clock seconds] - $start}] s"
