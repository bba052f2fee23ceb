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

# LEGALIZATION
# The hub, the trunk and the receive muxes were dropped on placed logic. The legalizer makes room,
# and the trunk and hub cells are then fixed for the tree builder and the repairs.
detailed_placement
foreach inst [concat $trunk_buffers $ungated_root $mux $gates] {
  $inst setPlacementStatus FIRM
}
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

# SRAM CLOCK PINS ON THE TREES
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Nets and register clock pins of one tree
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
    } elseif {[[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  return [list $nets $sinks]
}

# Each SRAM clock pin joins the net of its own tree at which it is expected nearest the mean arrival
# of the tree's registers, taken as the driver's arrival plus 1.5 ps a micron. A leaf net is taken
# when one is expected within 30 ps, and otherwise any net driven by a tree buffer. The nearest leaf
# put port 1's write clocks 80 ps late, an upper net with a long wire slowed its whole branch, and
# one on the weak clock mux a whole receive tree. Targets come first, so that an early connection
# does not move a later target.
set wire_ps_per_um 1.5
set targets {}
foreach entry $sram_pins {
  lassign $entry iterm root
  lassign [tree_walk $root] nets sinks
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [get_property [sta_pin $sink] arrival_max_rise]}]
  }
  lappend targets [list $iterm $nets [expr {$total / [llength $sinks]}]]
}
foreach entry $targets {
  lassign $entry iterm nets target
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaf_best {}
  set best {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    set estimate [expr {[get_property [sta_pin $driver] arrival_max_rise] + $wire_ps_per_um * $distance}]
    set candidate [list $net $estimate $distance]
    if {$best eq {} || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
      set best $candidate
    }
    set leaf 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {$leaf && ($leaf_best eq {} || abs($estimate - $target) < abs([lindex $leaf_best 1] - $target))} {
      set leaf_best $candidate
    }
  }
  if {$leaf_best ne {} && abs([lindex $leaf_best 1] - $target) <= 30} {
    set best $leaf_best
  }
  lassign $best best best_estimate best_distance
  $iterm connect $best
  utl::info FLW 845 [format "%s/%s on %s, %.1f um from its driver, expected at %.1f ps against a mean of %.1f" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance $best_estimate $target]
}
estimate_parasitics -placement

# SCAN CLOCK BALANCE
# In shift mode every register takes scan_clk through its domain's mux. The receive trees came out
# about 120 ps shallower than the core's, so each receive feed is padded at the head of its chain
# until its arrival plus its tree's mean depth matches the core's, within one pad. A temporary
# clock on scan_clk gives the feed arrivals; test_mode holds every mux on its own clock meanwhile.
proc mean_arrival {clock} {
  set total 0.0
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc mux_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

create_clock -name scan_feed -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_feed]
estimate_parasitics -placement
set core_depth [expr {[mean_arrival clk_core] - [mux_arrival $mux A1]}]
set core_feed [mux_arrival $mux B1]
set pad_master [expr {[info exists ::env(SCAN_PAD_BUFFER)] ? $::env(SCAN_PAD_BUFFER) : "BUFx4_ASAP7_75t_R"}]
set scan_pads 0
foreach receive_mux $receive_muxes head $scan_chain_heads port {0 1 2 3} {
  set depth [expr {[mean_arrival rx_clk$port] - [mux_arrival $receive_mux A1]}]
  set target [expr {$core_feed + $core_depth - $depth}]
  lassign [$head getLocation] head_x head_y
  # A pad that leaves the feed further from its target than before is taken out again.
  set pads 0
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
    estimate_parasitics -placement
    if {abs([mux_arrival $receive_mux B1] - $target) >= abs($feed - $target)} {
      $input disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      $input connect $upstream
      estimate_parasitics -placement
      break
    }
    set head $pad
    incr pads
    incr scan_pads
  }
  utl::info FLW 846 [format "scan_clk to port %d: feed %.1f ps against a target of %.1f (tree %.1f ps, core tree %.1f ps, core feed %.1f ps), %d pads" \
    $port [mux_arrival $receive_mux B1] $target $depth $core_depth $core_feed $pads]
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
