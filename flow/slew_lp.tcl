# RELEASE 2.0: SLEW REPAIR ON THE ROUTED DATABASE
# The global route stage repairs slew on its own estimate. In run L2 one placement buffer's net of 90
# loads read far slower once routed and extracted than that estimate, and sign-off's electrical check
# failed on its pins. This stage repairs slew and capacitance on the routed database's own extraction,
# with a margin, before the ECO stage, whose timing rounds then judge the new buffers routed. It
# writes the design with the changed nets unrouted and their new guides; flow/eco_route.tcl routes them.
set start [clock seconds]
set flow_corners {slow SS typical TT fast FF}
source flow/corners.tcl
read_db $::env(SLEW_INPUT)
set block [ord::get_db_block]

# The extraction comes from a session of its own (flow/eco_extract.tcl), as in the ECO stage. Made in
# this session, it left the database's wires in a state that the detailed router read as 2.5 million
# violations before it crashed (run L5).

# DESIGN ON THE EXTRACTION
source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -global_routing
foreach corner [dict keys $flow_corners] {
  read_spef -corner $corner $::env(SLEW_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/crossings.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc slew_misses {label} {
  set count [sta::max_slew_violation_count]
  utl::info FLW 891 "$label: $count pins over their slew limit"
  return $count
}
slew_misses "routed"
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# The margin takes the limit of 320 ps to 256 ps here, against the gap between estimate and
# extraction that run L2 showed.
set margin $::env(SLEW_MARGIN)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $margin -cap_margin $margin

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

# Only the changed cells move; every other placed cell is locked while the placer runs.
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

# The nets on a changed cell lose their wires, and get new guides.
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

set counts {}
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
utl::info FLW 892 "Slew repair: [llength $added] cells added, [llength $resized] resized, [dict size $nets] nets to route"
dict for {master count} $counts {
  utl::info FLW 893 "Slew repair: $count x $master"
}
foreach inst $resized {
  utl::info FLW 894 "Slew repair: [$inst getName] from [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}
slew_misses "repaired, unchanged nets on the extraction and changed nets on the repair's estimate"
write_db $::env(SLEW_OUTPUT)
utl::info FLW 895 "Slew repair took [expr {[clock seconds] - $start}] s"
