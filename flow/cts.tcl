set build $::env(STAGE_DIR)
set start [clock seconds]

proc elapsed {start} {
  return "[expr {[clock seconds] - $start}] s"
}

source flow/corners.tcl

# DESIGN
read_db $::env(CTS_INPUT)
read_sdc constraints/flow.sdc
read_sdc constraints/crossings.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CLOCK TRUNK
source flow/clock_trunk.tcl

# RECEIVE CLOCK MUXES
# Placement had left some receive muxes up to 36 um from their pin. Each goes beside its pin, so the
# receive tree starts at the west edge.
set receive_nets {}
set receive_muxes {}
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set pin [$block findBTerm $port]
  set pin_y [expr {[[$pin getBBox] yMin] / double($dbu)}]
  set receive_mux [[lindex [[$pin getNet] getITerms] 0] getInst]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  place_clock_cell $receive_mux [expr {$core_x + 1.0}] $pin_y
  lappend receive_nets [[$receive_mux findITerm Y] getNet]
  lappend receive_muxes $receive_mux
}

source flow/scan_feed.tcl
source flow/test_mode_feed.tcl
source flow/ready_tree.tcl

# LEGALIZATION
# The hub, the trunk and the receive muxes were dropped on placed logic. They are fixed first, so
# that the legalizer moves the logic around them: in F2 the receive muxes, left free, ended 30 to
# 50 um east of their pins, and each receive tree and scan feed lengthened with them.
foreach inst [concat $trunk_buffers $ungated_root $mux $gates $receive_muxes] {
  $inst setPlacementStatus FIRM
}
detailed_placement
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach gate $gates {
  set clock_pin [get_pins [$gate getName]/CLK]
  utl::info FLW 840 [format "%s/CLK at %.1f ps before the tree, worst corner" [$gate getName] [get_property $clock_pin arrival_max_rise]]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops.
# Their clock pins are taken off the clock nets here and hung on the finished trees below.
set tree_nets [concat $gated_nets [list $ungated_net] $receive_nets]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $tree_nets} {
      lappend sram_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::info FLW 843 "Disconnected [llength $sram_pins] SRAM clock pins"

# CLOCK TREES
# Only the regional nets are listed, because the builder would otherwise buffer the trunk again. The
# trunk cell is kept out of the tree list, because the builder skips a net whose driver is on it.
# The trunk keeps the only non-default rule.
set tree_buffers [expr {[info exists ::env(TREE_BUFFERS)] ? $::env(TREE_BUFFERS) : "BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"}]
set tree_start [clock seconds]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -buf_list $tree_buffers \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_enable -repair_clock_nets -apply_ndr none
utl::info FLW 844 "Clock tree synthesis took [elapsed $tree_start]"
source flow/clock_straps.tcl
place_clock_buffers_on_straps $block

# SRAM CLOCK PINS ON THE TREES
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the input net of the leaf
# buffer of its tree that stands nearest, so that the pin sees as many stages as the registers around
# it. In F2 the pins hung on existing nets chosen by a wire estimate, and at sign-off port 1's read
# clock came 50 ps before its tree's mean and its write clock 20 ps after.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Nets and sink clock pins (registers and SRAMs) of one tree
proc tree_walk {net} {
  set nets [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [tree_walk [$output getNet]] below_nets below_sinks
      lappend nets {*}$below_nets
      lappend sinks {*}$below_sinks
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return [list $nets $sinks]
}

proc leaf_buffers {root} {
  lassign [tree_walk $root] nets sinks
  set leaves {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

set sram_buffers {}
foreach entry $sram_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set nearest_distance 0
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq {}} {
    utl::error FLW 866 "No leaf buffer on [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  # The pins face the pair's register channel, on the SRAM's west or east edge.
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set name clock_sram_[llength $sram_buffers]
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_clock_cell $buffer [expr {$pin_x / double($dbu) + $side * 2.5}] [expr {$pin_y / double($dbu)}]
  lappend sram_buffers $buffer
  utl::info FLW 845 [format "%s/%s on %s beside it, fed as %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
estimate_parasitics -placement

# Earliest and latest sink arrival of one tree
proc tree_window {root} {
  lassign [tree_walk $root] nets sinks
  set early 1e9
  set late -1e9
  foreach sink $sinks {
    set arrival [get_property [sta_pin $sink] arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Pad a clock net: a buffer between its driver and its loads, beside the driver
proc pad_net {net master name} {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pad [insert_buffer -net [$net getName] -buffer_cell $master -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_in]
  return [[ord::get_db_block] findInst [get_full_name $pad]]
}

# Parasitics of the two nets of a pad, estimated again after an edit; the rest stand
proc estimate_pad_nets {pad} {
  foreach pin {A Y} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [$pad getName]/$pin]]
  }
}

# Take a pad out again, joining its driver to its loads
proc unpad_net {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  set driver [$input_net getFirstOutput]
  odb::dbInst_destroy $pad
  $driver disconnect
  $driver connect $output_net
  odb::dbNet_destroy $input_net
  est::estimate_parasitic_net [get_nets -of_objects [sta_pin $driver]]
}

# TREE BALANCE
# The builder balances each tree on its own. The six core trees (five gated, one ungated) are then
# brought to one window: a tree whose middle arrival lies early is padded at its root until its middle
# meets the latest tree's, and never past the latest sink of all.
set root_pad_master BUFx12f_ASAP7_75t_SL
set core_roots [concat $gated_nets [list $ungated_net]]
set windows {}
foreach root $core_roots {
  lappend windows [tree_window $root]
}
set target_middle -1e9
set latest -1e9
foreach window $windows {
  lassign $window early late
  set target_middle [expr {max($target_middle, ($early + $late) / 2)}]
  set latest [expr {max($latest, $late)}]
}
set root_pads 0
foreach root $core_roots window $windows {
  lassign $window early late
  set pads 0
  while {$pads < 4} {
    set wanted [expr {min($target_middle - ($early + $late) / 2, $latest - $late)}]
    if {$wanted <= 0} break
    set pad [pad_net $root $root_pad_master clock_root_pad_${root_pads}]
    estimate_pad_nets $pad
    lassign [tree_window $root] new_early new_late
    # A pad that leaves the tree further from its target, or puts its latest sink past the latest of
    # all, is taken out again.
    if {$new_late > $latest || abs($target_middle - ($new_early + $new_late) / 2) >= abs($wanted)} {
      unpad_net $pad
      break
    }
    lassign [list $new_early $new_late] early late
    incr pads
    incr root_pads
  }
  utl::info FLW 867 [format "Core tree %s: %.1f to %.1f ps, middle %.1f against %.1f, %d pads" \
    [$root getName] $early $late [expr {($early + $late) / 2}] $target_middle $pads]
}

# SCAN CLOCK BALANCE
# In shift mode every register takes scan_clk through its domain's mux. Each receive feed is padded
# at the head of its chain until the middle of its tree, seen from scan_clk, meets the middle of the
# core window. Coarse pads come first, then one finer pad where it brings the feed closer. A temporary
# clock on scan_clk gives the feed arrivals; test_mode holds every mux on its own clock meanwhile.
proc mux_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

set core_early 1e9
set core_late -1e9
foreach root $core_roots {
  lassign [tree_window $root] early late
  set core_early [expr {min($core_early, $early)}]
  set core_late [expr {max($core_late, $late)}]
}
set core_offset [mux_arrival $mux A1]
set receive_windows {}
foreach receive_mux $receive_muxes receive_net $receive_nets {
  lassign [tree_window $receive_net] early late
  set offset [mux_arrival $receive_mux A1]
  lappend receive_windows [list [expr {$early - $offset}] [expr {$late - $offset}]]
}

create_clock -name scan_feed -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_feed]
estimate_parasitics -placement
set core_feed [mux_arrival $mux B1]
set core_middle [expr {$core_feed + ($core_early + $core_late) / 2 - $core_offset}]
set pad_masters [expr {[info exists ::env(SCAN_PAD_BUFFERS)] ? $::env(SCAN_PAD_BUFFERS) : \
  "BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL"}]
set scan_pads 0
foreach receive_mux $receive_muxes head $scan_chain_heads window $receive_windows port {0 1 2 3} {
  lassign $window early late
  set target [expr {$core_middle - ($early + $late) / 2}]
  lassign [$head getLocation] head_x head_y
  set pads 0
  foreach pad_master $pad_masters {
    while {$pads < 10} {
      set feed [mux_arrival $receive_mux B1]
      if {$feed >= $target} break
      set input [$head findITerm A]
      set upstream [$input getNet]
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] scan_clock_pad${port}_$pads]
      set pad_net [odb::dbNet_create $block scan_clock_pad${port}_${pads}_out]
      $pad_net setSigType CLOCK
      $input disconnect
      [$pad findITerm A] connect $upstream
      [$pad findITerm Y] connect $pad_net
      $input connect $pad_net
      place_clock_cell $pad [expr {$head_x / double($dbu) + 1.0}] [expr {$head_y / double($dbu)}]
      estimate_pad_nets $pad
      # A pad that leaves the feed further from its target is taken out again, and so is a coarse pad
      # that overshoots it, and the next, finer master is tried.
      set new_feed [mux_arrival $receive_mux B1]
      set finest [expr {$pad_master eq [lindex $pad_masters end]}]
      if {abs($new_feed - $target) >= abs($feed - $target) || (!$finest && $new_feed > $target + 3.0)} {
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $input connect $upstream
        est::estimate_parasitic_net [get_nets -of_objects [get_pins [$head getName]/A]]
        break
      }
      set head $pad
      incr pads
      incr scan_pads
    }
  }
  utl::info FLW 846 [format "scan_clk to port %d: feed %.1f ps against a target of %.1f (tree %.1f to %.1f ps, core middle %.1f ps), %d pads" \
    $port [mux_arrival $receive_mux B1] $target $early $late $core_middle $pads]
}
delete_clock [get_clocks scan_feed]

# The feeds are no clock of the flow's constraints, so repair must leave them as built. Their cells
# join the supply nets first, because global_connect skips a cell marked dont_touch.
global_connect
set_dont_touch [get_nets scan_clk]
foreach inst [$block getInsts] {
  if {[string match scan_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
detailed_placement
estimate_parasitics -placement
write_db $build/4_1_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source constraints/flow.sdc
source constraints/crossings.sdc
estimate_parasitics -placement
report_slack "before repair"

# TIMING REPAIR
set cells_before [llength [$block getInsts]]
set repair_start [clock seconds]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
utl::info FLW 847 "Setup repair took [elapsed $repair_start]"
set cells_setup [llength [$block getInsts]]
set repair_start [clock seconds]
repair_timing -hold -hold_margin 10 -verbose
utl::info FLW 848 "Hold repair took [elapsed $repair_start], [expr {[llength [$block getInsts]] - $cells_setup}] cells added"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slack "after repair"

write_db $build/4_cts.odb
utl::info FLW 849 "Clock tree stage done, [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair, [elapsed $start]"
