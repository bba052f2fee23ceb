# TEST MODE SELECT
# The flow's constraints hold test_mode, so repair leaves its nets alone, and synthesis had merged the
# five select inverters into one. Each clock mux gets a buffer and a select inverter of its own beside
# it, fed from the pin by repeaters at most 60 um apart.
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
set test_box [$test_port getBBox]
set test_x [expr {([$test_box xMin] + [$test_box xMax]) / 2.0 / $dbu}]
set test_y [expr {[$test_box yMin] / double($dbu) - 1.5}]
set select_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set select_inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set select_pitch 60.0
set select_west_x [expr {$core_x + 4.0}]

set old_select_nets {}
foreach clock_mux [concat [list $mux] $receive_muxes] {
  foreach pin {A2 B2} {
    set iterm [$clock_mux findITerm $pin]
    if {$pin eq "A2"} {
      lappend old_select_nets [$iterm getNet]
    }
    $iterm disconnect
  }
}

# The shared inverter is left without loads.
foreach net [lsort -unique $old_select_nets] {
  if {[llength [$net getITerms]] != 1} {
    utl::error FLW 862 "Select net [$net getName] still has loads beside the clock muxes"
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match INV* [[$driver getMaster] getName]]} {
    utl::error FLW 863 "Select net [$net getName] is driven by [$driver getName], not an inverter"
  }
  utl::info FLW 864 "Removing [$driver getName], the shared test_mode select inverter"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

set test_root [odb::dbInst_create $block $select_buffer test_mode_root]
[$test_root findITerm A] connect $test_net
set test_root_net [odb::dbNet_create $block test_mode_root_out]
[$test_root findITerm Y] connect $test_root_net
place_clock_cell $test_root $test_x $test_y

set select_cells [list $test_root]
set index 0
foreach clock_mux [concat [list $mux] $receive_muxes] {
  lassign [[$clock_mux findITerm B2] getAvgXY] found mux_x mux_y
  set mux_x [expr {$mux_x / double($dbu)}]
  set mux_y [expr {$mux_y / double($dbu)}]
  # The core mux stands beside the pin. The receive muxes are reached like the scan clock feeds, west
  # under the north edge and south down the west edge, clear of the SRAMs.
  if {$clock_mux eq $mux} {
    set run [expr {abs($mux_x - $test_x) + abs($mux_y - $test_y)}]
  } else {
    set run [expr {($test_x - $select_west_x) + ($test_y - $mux_y)}]
  }
  set repeaters [expr {int($run / $select_pitch)}]
  set upstream $test_root_net
  for {set stage 0} {$stage <= $repeaters} {incr stage} {
    set name test_mode_select${index}_$stage
    set buffer [odb::dbInst_create $block $select_buffer $name]
    [$buffer findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $upstream
    if {$stage == $repeaters} {
      lassign [list [expr {$mux_x + 1.0}] $mux_y] x y
    } else {
      lassign [feed_point [expr {($stage + 1) * $run / ($repeaters + 1)}] $select_west_x $test_y $test_x] x y
    }
    place_clock_cell $buffer $x $y
    lappend select_cells $buffer
  }
  [$clock_mux findITerm B2] connect $upstream
  set inverter [odb::dbInst_create $block $select_inverter test_mode_select${index}_inverter]
  [$inverter findITerm A] connect $upstream
  set select_net [odb::dbNet_create $block test_mode_select${index}_inverter_out]
  [$inverter findITerm Y] connect $select_net
  [$clock_mux findITerm A2] connect $select_net
  place_clock_cell $inverter [expr {$mux_x + 2.0}] $mux_y
  lappend select_cells $inverter
  utl::info FLW 865 [format "test_mode to %s: %.0f um, %d repeaters" [$clock_mux getName] $run $repeaters]
  incr index
}
