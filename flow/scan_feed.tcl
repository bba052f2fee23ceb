# SCAN CLOCK FEEDS
# scan_clk enters the north edge beside clk_core, and the core mux takes it straight from the pin.
# The receive muxes stand on the west edge, up to 200 um away, and each gets its own chain of
# repeaters along the north and west edges, clear of the SRAMs. The core trees are deeper than the
# receive trees, so the receive feeds may arrive later. They are padded after the trees are built.
set scan_port [$block findBTerm scan_clk]
set scan_box [$scan_port getBBox]
set scan_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2.0 / $dbu}]
set scan_y [expr {[$scan_box yMin] / double($dbu)}]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_pitch 60.0

set feed_pins {}
set old_nets {}
foreach clock_mux [concat [list $mux] $receive_muxes] {
  set pin [$clock_mux findITerm B1]
  lappend old_nets [$pin getNet]
  $pin disconnect
  lappend feed_pins $pin
}

# Buffers that the placement stage put on scan_clk now drive nothing, and go.
set port_net [$scan_port getNet]
foreach net [lsort -unique $old_nets] {
  while {$net ne $port_net && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set upstream [[$driver findITerm A] getNet]
    utl::info FLW 860 "Removing [$driver getName], left without loads on the scan clock"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
[lindex $feed_pins 0] connect $port_net
$port_net setSigType CLOCK

set scan_root [odb::dbInst_create $block $repeater_master scan_clock_root]
[$scan_root findITerm A] connect $port_net
set scan_root_net [odb::dbNet_create $block scan_clock_root_out]
$scan_root_net setSigType CLOCK
[$scan_root findITerm Y] connect $scan_root_net
set north_y [expr {$scan_y - 1.5}]
place_clock_cell $scan_root [expr {$scan_x - 2.0}] $north_y

# Point at a distance along the run west under the north edge, then south down the west edge
proc feed_point {distance west_x north_y start_x} {
  set north_run [expr {$start_x - $west_x}]
  if {$distance <= $north_run} {
    return [list [expr {$start_x - $distance}] $north_y]
  }
  return [list $west_x [expr {$north_y - ($distance - $north_run)}]]
}

set scan_feed_nets [list $port_net $scan_root_net]
set scan_chain_heads {}
set west_x [expr {$core_x + 2.0}]
foreach pin [lrange $feed_pins 1 end] port {0 1 2 3} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set run [expr {($scan_x - $west_x) + ($north_y - $pin_y / double($dbu))}]
  set repeaters [expr {max(1, int($run / $repeater_pitch))}]
  set upstream $scan_root_net
  for {set stage 0} {$stage < $repeaters} {incr stage} {
    set name scan_clock_feed${port}_$stage
    set repeater [odb::dbInst_create $block $repeater_master $name]
    [$repeater findITerm A] connect $upstream
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lassign [feed_point [expr {($stage + 1) * $run / ($repeaters + 1)}] $west_x $north_y $scan_x] x y
    place_clock_cell $repeater $x $y
    if {$stage == 0} {
      lappend scan_chain_heads $repeater
    }
    lappend scan_feed_nets $net
    set upstream $net
  }
  $pin connect $upstream
  utl::info FLW 861 [format "Scan clock feed to port %d: %.0f um, %d repeaters" $port $run $repeaters]
}
