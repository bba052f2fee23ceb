# SCAN CHAINS
# Eight chains, ordered by location: chain p for p = 0 to 3 holds the rx_clkp flops, and chains 4 to 7
# share the clk_core flops. A flop's clock is the one that reaches its clock pin in the timer, with
# test_mode held at 0 by the constraints, so gated flops belong to clk_core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc timer_name {inst} {
  regsub -all {\\(.)} [$inst getName] {\1} name
  return $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net that a port drives, past the input buffer that buffer_ports may have put on it.
proc port_load_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# FLOPS AND DOMAINS
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [timer_name $inst]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 830 "Flop [timer_name $inst] is reached by [llength $clocks] clocks, expected one."
  }
  lappend flops $inst
  dict set clock_of $inst [get_name [lindex $clocks 0]]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers and inverters only, from a flop of another clock or from an
# asynchronous input is a first stage. No chain may end on one.
set first_stages {}
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne "" && [string match rst_* [$port getName]]} {
      dict set first_stages $inst 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[dict exists $clock_of $source]} {
      if {[dict get $clock_of $source] ne [dict get $clock_of $inst]} {
        dict set first_stages $inst 1
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$source findITerm A] getNet]
  }
}

# ORDER BY LOCATION
# Serpentine through horizontal strips 5.4 um tall, west to east and back.
set strip [expr {round(5.4 * $dbu)}]
set ordered {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {[$box yMin] / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $row $key $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

set chains [dict create]
foreach p {0 1 2 3} {
  dict set chains $p {}
}
set core {}
foreach entry $ordered {
  set inst [lindex $entry 2]
  set clock [dict get $clock_of $inst]
  if {[regexp {^rx_clk([0-3])$} $clock -> p]} {
    dict lappend chains $p $inst
  } elseif {$clock eq "clk_core"} {
    lappend core $inst
  } else {
    utl::error FLW 831 "Flop [timer_name $inst] is on clock $clock, which has no chain."
  }
}
set share [expr {([llength $core] + 3) / 4}]
foreach chain {4 5 6 7} {
  set start [expr {($chain - 4) * $share}]
  dict set chains $chain [lrange $core $start [expr {$start + $share - 1}]]
}

# END OF EACH CHAIN
dict for {chain members} $chains {
  if {![llength $members]} {
    utl::error FLW 832 "Chain $chain has no flops."
  }
  if {[dict exists $first_stages [lindex $members end]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $members $index]]} break
    }
    if {$index < 0} {
      utl::error FLW 833 "Chain $chain holds only synchronizer first stages."
    }
    set last [lindex $members $index]
    dict set chains $chain [concat [lreplace $members $index $index] [list $last]]
  }
}

# SCAN ENABLE
# The flops take scan_en from the net that already feeds the clock gates' test enables.
set enable_net ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
  set enable_net [port_load_net scan_en]
}
foreach inst $flops {
  [$inst findITerm SE] connect $enable_net
}

# STITCH
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(SCAN_CHAINS) w]
puts $chain_file "chain\tposition\tflop\tclock\tfirst_stage"
dict for {chain members} $chains {
  set previous [port_load_net scan_in\[$chain\]]

  # A scan input that was unread until now has no port buffer yet, and gets one at its pin.
  set in_port [$block findBTerm scan_in\[$chain\]]
  if {$previous eq [$in_port getNet]} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in${chain}_buffer]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_in${chain}_buffer_out]
    [$buffer findITerm Y] connect $previous
    set in_box [$in_port getBBox]
    $buffer setLocation [$in_box xMin] [expr {[$in_box yMin] - 2 * [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
  }
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_q$position]
      $output connect $previous
    }
    puts $chain_file "$chain\t$position\t[timer_name $inst]\t[dict get $clock_of $inst]\t[dict exists $first_stages $inst]"
    incr position
  }

  # The scan output is tied low until now. Its tie is dropped and a buffer from the last flop drives it.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $out_net]
  }
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    $driver disconnect
  } elseif {$driver ne ""} {
    utl::error FLW 834 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie."
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out${chain}_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_box [[lindex $members end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
}
close $chain_file

# Ties left without a load are dropped.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr used [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 835 "Stitched [llength $flops] flops into [dict size $chains] chains, [dict size $first_stages] synchronizer first stages kept off the chain ends."
