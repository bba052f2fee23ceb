set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

source flow/corners.tcl
read_db $::env(HANDOFF_ODB)

if {$mode eq "func"} {
  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $handoff/gwadar_swdp.lef

  # KEEP-OUT IN THE ABSTRACT
  # The abstract obstructs the whole outline on every layer. The keep-out is cut out of it on the
  # cell layers and M1 to M5, so that the top can place the monitor there. M6 to M9 stay obstructed,
  # because the block's wires and straps cross the keep-out on them.
  set block [ord::get_db_block]
  set keepouts [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]
  if {[llength $keepouts] != 1} {
    utl::error FLW 880 "Expected one hard placement blockage for the keep-out, found [llength $keepouts]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex $keepouts 0]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
    hole_x0 hole_y0 hole_x1 hole_y1
  set channel [open $handoff/gwadar_swdp.lef]
  set lef [read $channel]
  close $channel
  set obs_start [string first "\n  OBS\n" $lef]
  if {$obs_start < 0} {
    utl::error FLW 881 "No obstruction section in $handoff/gwadar_swdp.lef"
  }
  set obs [string range $lef $obs_start end]
  set open_layers 0
  set opened {}
  foreach line [split $obs \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      lappend opened $line
      continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> space x0 y0 x1 y1] || $layer in {M6 M7 M8 M9}} {
      lappend opened $line
      continue
    }
    foreach {a b c d} [list $x0 $y0 $x1 $hole_y0  $x0 $hole_y1 $x1 $y1  $x0 $hole_y0 $hole_x0 $hole_y1 \
        $hole_x1 $hole_y0 $x1 $hole_y1] {
      lappend opened [format "%sRECT  %.3f %.3f %.3f %.3f ;" $space $a $b $c $d]
    }
    incr open_layers
  }
  if {$open_layers == 0} {
    utl::error FLW 883 "No obstruction to open in $handoff/gwadar_swdp.lef"
  }
  set channel [open $handoff/gwadar_swdp.lef w]
  puts -nonewline $channel [string range $lef 0 [expr {$obs_start - 1}]][join $opened \n]
  close $channel
  utl::info FLW 882 [format "Keep-out %.3f %.3f %.3f %.3f opened on %d obstruction layers" \
    $hole_x0 $hole_y0 $hole_x1 $hole_y1 $open_layers]

  # NETLIST
  # The netlist serves timing and simulation at the top, so it has no supply pins, as the kit's cell
  # models have none. Taps, fillers and decaps are left out with them.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff/gwadar_swdp.v
}

# CONSTRAINTS
# The sources loop over ports and place each input and output delay with sign-off's helper, so each
# mode is read and written back as plain SDC, which any timer reads without the helper. The
# parasitics come first, because the helper picks its reference registers by routed clock arrival.
read_spef -corner slow $::env(HANDOFF_SPEF)
read_spef -corner fast $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set mode_sdc {
  func {constraints/func.sdc constraints/crossings.sdc}
  shift {constraints/shift.sdc}
  capture {constraints/capture.sdc}
}
foreach sdc [dict get $mode_sdc $mode] {
  read_sdc $sdc
}
write_sdc -no_timestamp $handoff/gwadar_swdp_$mode.sdc
