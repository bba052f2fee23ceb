# CLOCK BUFFERS BESIDE THE STRAPS
# F9's ir check read 2.37% on VSS at clkbuf_3_2_0 of port 2's egress tree, a buffer above the leaves
# that shared one rail pair with another such buffer 1.3 to 4 um from the M5 strap pair of a register
# channel. Moved onto the strap pair, each on a rail pair of its own, they left the worst drop at an
# SRAM (1.38%, F11). Every clock buffer above the leaves is therefore centred on its nearest M5 strap
# pair, and no two of them share a strap pair on one row or on neighbouring rows, which share a rail.
# They stay FIRM through the next legalization, which moves the logic around them.
proc strap_pairs {block} {
  set centres {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} continue
        lappend centres [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  # A pair is a VDD strap and the nearest VSS strap beside it over the same span.
  set pairs {}
  foreach power $centres {
    lassign $power rail x y0 y1
    if {$rail ne "VDD"} continue
    set best ""
    foreach ground $centres {
      lassign $ground ground_rail gx gy0 gy1
      if {$ground_rail ne "VSS" || $gy1 < $y0 || $gy0 > $y1} continue
      if {$best eq "" || abs($gx - $x) < abs([lindex $best 0] - $x)} {
        set best [list $gx [expr {max($y0, $gy0)}] [expr {min($y1, $gy1)}]]
      }
    }
    if {$best ne ""} {
      lappend pairs [list [expr {($x + [lindex $best 0]) / 2}] {*}[lrange $best 1 2]]
    }
  }
  return $pairs
}

proc place_clock_buffers_on_straps {block} {
  set dbu [$block getDbUnitsPerMicron]
  set pairs [strap_pairs $block]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set taken [dict create]
  set moved {}
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_[0-9]+_} [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lappend buffers $inst
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
    set box [$inst getBBox]
    set width [$box getDX]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set y [$box yMin]
    set best ""
    foreach pair $pairs {
      lassign $pair px py0 py1
      if {$y + $row_height < $py0 || $y > $py1} continue
      if {$best eq "" || abs($px - $cx) < abs($best - $cx)} {
        set best $px
      }
    }
    if {$best eq ""} continue
    set slot ""
    foreach step {0 2 -2 4 -4 6 -6} {
      set candidate [expr {$row + $step}]
      set target_y [expr {[$core yMin] + $candidate * $row_height}]
      if {$target_y < [$core yMin] || $target_y + $row_height > [$core yMax]} continue
      if {[dict exists $taken $best,[expr {$candidate - 1}]] || [dict exists $taken $best,$candidate] ||
          [dict exists $taken $best,[expr {$candidate + 1}]]} continue
      set slot $candidate
      break
    }
    if {$slot eq ""} {
      utl::warn FLW 907 "Clock buffer [$inst getName] has no free rail pair at its strap pair and stays"
      continue
    }
    dict set taken $best,$slot 1
    set x [expr {[$core xMin] + round(($best - $width / 2.0 - [$core xMin]) / double($site_width)) * $site_width}]
    set y [expr {[$core yMin] + $slot * $row_height}]
    set orient [expr {$slot % 2 ? "MX" : "R0"}]
    if {abs($x + $width / 2 - $cx) < $dbu && $slot == $row} {
      $inst setPlacementStatus FIRM
      lappend moved $inst
      continue
    }
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus FIRM
    lappend moved $inst
  }
  utl::info FLW 906 "[llength $moved] clock buffers above the leaves centred on their M5 strap pairs"
  return $moved
}
