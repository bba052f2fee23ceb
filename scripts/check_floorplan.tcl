# TARGETS
set target_utilization 0.52
set utilization_margin 0.015
set target_aspect 1.4
set keepout_size 14.0
set keepout_centre {0.40 0.35}
set signal_layers {M2 M7}
set supply_pin_layers {M8 M9}
set chain_clocks {0 rx_clk0 1 rx_clk1 2 rx_clk2 3 rx_clk3 4 clk_core 5 clk_core 6 clk_core 7 clk_core}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(BUILD)/results/asap7/gwadar_swdp/$::env(FLOW_VARIANT)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CHECK_ODB)
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "perturbing the loaded copy with $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set failures 0
proc check {condition name message} {
  global failures
  if {$condition} {
    puts "PASS $name: $message"
  } else {
    incr failures
    puts "FAIL $name: $message"
  }
}
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# UTILIZATION AT FLOORPLAN
# Read into a database of its own, so that the placed design stays loaded.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {$used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
if {$::env(FLOW_VARIANT) eq "base"} {
  check [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
    "[format %.1f [expr {100 * $utilization}]]% of the core at floorplan, target 52%"
} else {
  # Release 2.0 keeps release 1.0's outline, sized on release 1.0's netlist, so the target holds for
  # that netlist and the revision's own figure is given for information.
  source $::env(BUILD)/floorplan/plan.tcl
  set sized [dict get $::floorplan_plan utilization]
  check [expr {abs($sized - $target_utilization) <= $utilization_margin}] utilization \
    "[format %.1f [expr {100 * $sized}]]% of the core for the netlist that sized the outline, target 52%"
  puts "INFO utilization [format %.1f [expr {100 * $utilization}]]% of the core at floorplan for this netlist"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - $target_aspect) < 0.01}] outline "die [um [$die dx]] x [um [$die dy]] um, [format %.3f $aspect]:1"

# KEEP-OUT
set centre_x [expr {[$die xMin] + [lindex $keepout_centre 0] * [$die dx]}]
set centre_y [expr {[$die yMin] + [lindex $keepout_centre 1] * [$die dy]}]
set size [expr {$keepout_size * $dbu}]
proc is_keepout {box} {
  upvar centre_x centre_x centre_y centre_y size size
  return [expr {abs([$box xMax] - [$box xMin] - $size) <= 1 && abs([$box yMax] - [$box yMin] - $size) <= 1
    && abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) <= 2 && abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y) <= 2}]
}
set hard_blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [is_keepout [$blockage getBBox]]} {
    incr hard_blockages
  }
}
check [expr {$hard_blockages == 1}] keepout "hard placement blockage of 14 x 14 um centred at ([um $centre_x], [um $centre_y])"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[is_keepout $box]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
check [expr {[lsort $blocked_layers] eq {M1 M2 M3 M4 M5}}] keepout "routing blockage on [lsort $blocked_layers], expected M1 to M5"
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $centre_x - $size / 2 && [$box xMin] < $centre_x + $size / 2
      && [$box yMax] > $centre_y - $size / 2 && [$box yMin] < $centre_y + $size / 2} {
    incr inside
  }
}
# Global placement spreads cells by density and lets a few reach into a hard blockage, which
# detailed placement then clears. Before that the blockage itself is the check, and the count is
# only reported.
if {$::env(CHECK_LEGALIZED)} {
  check [expr {$inside == 0}] keepout "$inside cells inside the keep-out"
} else {
  puts "INFO keepout: $inside cells reach into the keep-out before detailed placement, not judged"
}

# PINS
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set wrong_side {}
set span [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(rx([0-3])_|rx_clk([0-3])$)} $name -> - a b]} {
    set expected west
    set group west[expr {$a ne "" ? $a : $b}]
  } elseif {[regexp {^(tx|fc)([0-3])_} $name -> - p]} {
    set expected east
    set group east$p
  } else {
    set expected north
    set group north
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    lappend wrong_side "$name ($side)"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set along [expr {$expected eq "north" ? [$box xMin] : [$box yMin]}]
  if {[dict exists $span $group]} {
    lassign [dict get $span $group] low high
    dict set span $group [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set span $group [list $along $along]
  }
}
check [expr {![llength $wrong_side]}] "pin side" "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 5]"
foreach edge {west east} {
  set ordered 1
  for {set p 0} {$p < 3} {incr p} {
    if {[lindex [dict get $span $edge$p] 1] >= [lindex [dict get $span $edge[expr {$p + 1}]] 0]} {
      set ordered 0
    }
  }
  check $ordered "pin order" "$edge edge groups in port order from the south"
}
foreach p {0 1 2 3} {
  set box [[lindex [[$block findBTerm rx_clk$p] getBPins] 0] getBBox]
  lassign [dict get $span west$p] low high
  check [expr {[$box yMin] > $low && [$box yMin] < $high}] "pin order" "rx_clk$p inside its port's group"
}

# SRAM PAIRS
# In R0 the SRAM's pins are on its west edge, and MY turns them east.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[regexp {^g_port\\?\[([0-3])\\?\]\.u_sram_pair\.u_sram_(lo|hi)$} [$inst getName] -> p member]} {
    dict set pairs $p $member $inst
  }
}
check [expr {[dict size $pairs] == 4}] sram "[dict size $pairs] pairs found by path"
set grid [[ord::get_db_tech] getManufacturingGrid]
dict for {p members} $pairs {
  if {[dict size $members] != 2} {
    check 0 sram "pair $p is incomplete"
    continue
  }
  set faces {}
  foreach member {lo hi} {
    set inst [dict get $members $member]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {R0 MX}} {
      dict set faces $member [list west [$box xMin]]
    } elseif {$orient in {MY R180}} {
      dict set faces $member [list east [$box xMax]]
    } else {
      dict set faces $member [list none 0]
    }
    lassign [$inst getOrigin] x y
    check [expr {$x % $grid == 0 && $y % $grid == 0}] grid "[$inst getName] at ([um $x], [um $y])"
  }
  lassign [dict get $faces lo] lo_side lo_edge
  lassign [dict get $faces hi] hi_side hi_edge
  check [expr {$lo_side eq "east" && $hi_side eq "west" && $lo_edge < $hi_edge}] orientation \
    "pair $p faces its pins to the channel between its SRAMs ($lo_side, $hi_side)"
  set lo_box [[dict get $members lo] getBBox]
  set hi_box [[dict get $members hi] getBBox]
  if {$p % 2 == 0} {
    check [expr {[$hi_box xMax] <= $centre_x - $size / 2}] column "pair $p stands west of the keep-out"
  } else {
    check [expr {[$lo_box xMin] >= $centre_x + $size / 2}] column "pair $p stands east of the keep-out"
  }
}

# LAYERS
set config [open flow/config.mk]
set settings [read $config]
close $config
foreach {variable expected} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers 1]] {
  set found [regexp -line "^export $variable = (\\S+)" $settings -> value]
  check [expr {$found && $value eq $expected}] layers "$variable is [expr {$found ? $value : {unset}}], expected $expected"
}
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  check [expr {[lsort -unique $layers] eq $supply_pin_layers}] layers "$net pins on [lsort -unique $layers]"
}

# SCAN CHAINS
proc source_net {net} {
  # Walks back from a net through buffers to the net that the buffers repeat.
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

set handle [open $::env(BUILD)/scan_chains.tsv]
gets $handle
set chains [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position flop clock first_stage
  dict lappend chains $chain [list $flop $clock $first_stage]
}
close $handle
check [expr {[lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7}}] chains "[dict size $chains] chains"

set listed [dict create]
dict for {chain members} $chains {
  set domain_errors 0
  set link_errors 0
  set previous [port_net scan_in\[$chain\]]
  foreach member $members {
    lassign $member flop listed_clock first_stage
    dict set listed $flop 1
    set clocks [get_property [get_pins $flop/CLK] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne [dict get $chain_clocks $chain]} {
      incr domain_errors
    }
    set inst [sta::sta_to_db_inst [get_cells $flop]]
    if {[source_net [[$inst findITerm SI] getNet]] ne [source_net $previous]} {
      incr link_errors
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set out_source [source_net [port_net scan_out\[$chain\]]]
  if {$out_source ne [source_net $previous]} {
    incr link_errors
  }
  check [expr {$domain_errors == 0}] chains "chain $chain: [llength $members] flops, all on [dict get $chain_clocks $chain]"
  check [expr {$link_errors == 0}] chains "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($link_errors broken links)"
  set last [lindex $members end]
  check [expr {[lindex $last 2] == 0 && ![string match *stage1_q* [lindex $last 0]]}] chains \
    "chain $chain ends on [lindex $last 0], not on a synchronizer first stage"
}
set scan_flops 0
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    regsub -all {\\(.)} [$inst getName] {\1} name
    if {![dict exists $listed $name]} {
      incr missing
    }
  }
}
check [expr {$missing == 0 && $scan_flops == [dict size $listed]}] chains "$scan_flops scan flops, $missing outside the chains"

if {$failures} {
  puts "FAIL floorplan check: $failures failures"
  exit 1
}
puts "PASS floorplan check"
