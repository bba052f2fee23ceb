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

# LOCAL GATES' CLOCK SLEW (release 2.0, with ECO_GATE_SLEW set)
# A local gate of release 2.0 drives its flops itself, with no tree below it. In run L5, 16 gates of
# 12 to 44 flops left 176 clock pins over sign-off's clock slew limit of 60 ps at TT, up to 86.1 ps;
# this session's typical corner read the same 86.1 ps on L5's extraction. In the functional session of
# each repair round, every local gate whose worst clock pin exceeds ECO_GATE_SLEW (ps, at the typical
# corner, where sign-off judges clock slew) is split: its clock pins are halved by location, and a
# clone on the same clock, enable and test enable drives the second half from its middle. The next
# round judges the split groups on their routed wires. Run L6 judged the gates at the slow corner,
# which reads 1.11 to 1.42 times the typical slew, with no margin: each later round then split one or
# two gates that other edits had moved from under 60 ps to 60.1 to 61.4 ps at SS, about 44 ps at TT.
# ECO_SPLIT_OFF leaves the gates as they are (the repair session that follows a split). Release 1.0
# leaves ECO_GATE_SLEW unset, and its regional gates are never split.
set split_limit [expr {[info exists ::env(ECO_GATE_SLEW)] && $::env(ECO_GATE_SLEW) ne "" && $mode eq "func" &&
  ![info exists ::env(ECO_SPLIT_OFF)] ? $::env(ECO_GATE_SLEW) : ""}]

# The worst slew of a pin at the typical corner, from report_slews (rise and fall, min:max each).
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typical -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall] ||
      ![string is double -strict $rise] || ![string is double -strict $fall]} {
    utl::error FLW 895 "ECO: unreadable slew of [get_full_name $pin] at the typical corner: $text"
  }
  return [expr {max($rise, $fall)}]
}
set split_gates {}
if {$split_limit ne ""} {
  set over 0
  set worst_all 0.0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_ctrl.* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    # slew_max is the worst over the loaded corners, the typical one among them, so a pin under the
    # limit there is under it at the typical corner too, and only the others are read there.
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 890 "ECO round $round: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $split_limit} {
        set slew [typical_slew $pin]
      }
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $worst_all} {
      set worst_all $worst
    }
    if {$worst > $split_limit} {
      lappend split_gates $inst
      utl::info FLW 891 [format "ECO round %s: local gate %s (%s) drives a clock pin at %.1f ps at the typical corner, over %s" \
        $round [$inst getName] [[$inst getMaster] getName] $worst $split_limit]
    }
  }
  utl::info FLW 892 [format "ECO round %s: %d local gates over the clock slew limit of %s ps at the typical corner, every clock pin at most %.1f ps there" \
    $round [llength $split_gates] $split_limit $worst_all]
}

# REGISTER CLOCK PINS' SLEW (release 1.0, with ECO_PIN_SLEW set)
# The clock stage can hang a register on a leaf buffer far from it: in run F9 it left
# g_port[1].u_ingress.req_class[1] 92 um from its leaf, at 71.5 ps of clock slew at TT in sign-off,
# against 60 ps. In the functional session of each repair round, every register clock pin over
# ECO_PIN_SLEW (ps, at the typical corner) that a leaf buffer of the clock stage drives is moved to the
# leaf of the same tree whose buffer stands nearest, and the next round judges it on its routed wire.
set pin_limit [expr {[info exists ::env(ECO_PIN_SLEW)] && $::env(ECO_PIN_SLEW) ne "" && $mode eq "func" &&
  ![info exists ::env(ECO_SPLIT_OFF)] ? $::env(ECO_PIN_SLEW) : ""}]
set rehung {}
set rehung_nets {}
if {$pin_limit ne ""} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> root]} {
      dict lappend leaves $root $inst
    }
  }
  set worst_all 0.0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 896 "ECO round $round: no timing pin for [$inst getName]/CLK"
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $pin_limit} continue
    set slew [typical_slew $pin]
    if {$slew > $worst_all} {
      set worst_all $slew
    }
    if {$slew <= $pin_limit} continue
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 904 "ECO round $round: no driver on the clock net of [$inst getName]"
    }
    set driver_name [[$driver getInst] getName]
    # A local gate's pins are the gate split's.
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    if {![regexp {^clkbuf_leaf_\d+_(.*)$} $driver_name -> root]} {
      utl::warn FLW 897 [format "ECO round %s: clock pin %s/CLK at %.1f ps at the typical corner, driven by %s, which is no leaf buffer" \
        $round [$inst getName] $slew $driver_name]
      lappend rehung $inst
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set distance 0
    foreach leaf [dict get $leaves $root] {
      if {[$leaf getName] eq $driver_name} continue
      lassign [$leaf getLocation] lx ly
      set d [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $leaf
        set distance $d
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 898 "ECO round $round: no other leaf of $root for [$inst getName]"
    }
    lappend rehung_nets $net
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm Y] getNet]
    lappend rehung $inst
    utl::info FLW 899 [format "ECO round %s: %s/CLK at %.1f ps at the typical corner moved from %s to %s, %.1f um away" \
      $round [$inst getName] $slew $driver_name [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
  utl::info FLW 900 [format "ECO round %s: %d register clock pins over the clock slew limit of %s ps at the typical corner, the worst at %.1f ps there" \
    $round [llength $rehung] $pin_limit $worst_all]
}

# NAMED CELL CHANGES (release 1.0, with ECO_MOVES set)
# Each line of the file ECO_MOVES names a cell and either its new place (x and y in um) or its new
# master. They are applied in the functional session of the first round, and the cells are legalized
# there with the other changed cells.
set moved {}
if {[info exists ::env(ECO_MOVES)] && $::env(ECO_MOVES) ne "" && $mode eq "func" && $round == 1 &&
    ![info exists ::env(ECO_SPLIT_OFF)] && ![info exists ::env(ECO_CHECK_ONLY)]} {
  set channel [open $::env(ECO_MOVES)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    # The names keep their escaped brackets, as the database holds them.
    set words [regexp -all -inline {\S+} $line]
    set name [lindex $words 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 902 "ECO: no instance $name, which $::env(ECO_MOVES) names"
    }
    if {[llength $words] == 3 && [string is double -strict [lindex $words 1]] &&
        [string is double -strict [lindex $words 2]]} {
      lassign $words name x y
      set dbu [$block getDbUnitsPerMicron]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      utl::info FLW 903 "ECO round $round: $name moved to ($x, $y) um"
    } elseif {[llength $words] == 2 && [set master [[ord::get_db] findMaster [lindex $words 1]]] ne "NULL"} {
      set old_master [[$inst getMaster] getName]
      $inst swapMaster $master
      utl::info FLW 905 "ECO round $round: $name from $old_master to [$master getName]"
    } else {
      utl::error FLW 901 "ECO: unreadable line in $::env(ECO_MOVES): $line"
    }
    lappend moved $inst
  }
  close $channel
}
if {$split_limit ne "" || $pin_limit ne "" || [llength $moved]} {
  puts $status "split [expr {[llength $split_gates] + [llength $rehung] + [llength $moved]}]"
}

if {$setup_wns >= $setup_floor && $hold_wns >= $hold_floor && [llength $split_gates] == 0 && [llength $rehung] == 0 &&
    [llength $moved] == 0} {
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

# The split gates' clones, before the timing repair, which then sees them.
proc split_half {iterms} {
  set points [lmap iterm $iterms {lassign [$iterm getAvgXY] found x y; list $iterm $x $y}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
set split_count 0
foreach gate $split_gates {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 2} {
    utl::warn FLW 893 "ECO round $round: local gate [$gate getName] drives one clock pin and cannot be split"
    continue
  }
  lassign [split_half $loads] kept moved
  for {set index 0} {[$block findInst [$gate getName]_split_$index] ne "NULL"} {incr index} {}
  set name [$gate getName]_split_$index
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  # The clone starts at the middle of its clock pins, and the gate moves to the middle of its own;
  # both are legalized below with the other changed cells.
  foreach {inst part} [list $clone $moved $gate $kept] {
    set sx 0
    set sy 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    $inst setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 894 "ECO round $round: [$gate getName] split, [llength $kept] clock pins kept, [llength $moved] on $name"
  incr split_count
}

# Existing buffers stay and no pin is swapped, so every net that changes touches a new or resized
# cell, and the routes of the rest are kept.
# A session that split gates repairs no timing: the estimator stops on the new clock nets
# (EST-0104, inconsistent parasitics state), and the next round judges them on their routed wires.
# In F12 the estimate stopped on a net whose global route reached one of its two pins (RSZ-0074),
# and the stage ended. The round now keeps the changes made up to that point, and the next round
# judges them on extracted wires.
proc repair_or_warn {kind args} {
  if {[catch {repair_timing {*}$args} message]} {
    utl::warn FLW 908 "ECO round $::round: $kind repair stopped: $message"
  }
}
if {$split_count == 0 && [llength $rehung] == 0 && [llength $moved] == 0} {
  if {$mode eq "func" && $setup_wns < $setup_floor} {
    repair_or_warn setup -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  }
  if {$hold_wns < $hold_floor} {
    repair_or_warn hold -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  }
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
set changed [lsort -unique [concat $added $resized $split_gates $rehung $moved]]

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
foreach net $rehung_nets {
  dict set nets [$net getName] $net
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
