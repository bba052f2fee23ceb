# CLOCK BUFFERS BESIDE THE STRAPS
# F9's ir check read 2.37% on VSS at clkbuf_3_2_0 of port 2's egress tree, a buffer above the leaves
# that shared one rail pair with another such buffer 1.3 to 4 um from the M5 strap pair of a register
# channel. Moved onto the strap pair, each on a rail pair of its own, they left the worst drop at an
# SRAM (1.38%, F11). Every clock buffer above the leaves is therefore put on its nearest core M5
# strap pair, and no two of them on one pair in one row or in neighbouring rows, which share a rail.
# The next legalization places them, and may shift them by a few sites.
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc inside_any {x0 y0 x1 y1 boxes margin} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 - $margin && $x0 < $bx1 + $margin && $y1 > $by0 - $margin && $y0 < $by1 + $margin} {
      return 1
    }
  }
  return 0
}

# Core M5 strap pairs as {x centre, y low, y high}, leaving out the SRAMs' own straps
proc strap_pairs {block macros} {
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} continue
        if {[inside_any [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macros 0]} continue
        lappend straps [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set pairs {}
  foreach power $straps {
    lassign $power rail x y0 y1
    if {$rail ne "VDD"} continue
    set best ""
    foreach ground $straps {
      lassign $ground ground_rail gx gy0 gy1
      if {$ground_rail ne "VSS" || $gy1 < $y0 || $gy0 > $y1} continue
      if {$best eq "" || abs($gx - $x) < abs([lindex $best 0] - $x)} {
        set best [list $gx [expr {max($y0, $gy0)}] [expr {min($y1, $gy1)}]]
      }
    }
    if {$best ne "" && abs([lindex $best 0] - $x) < 1000} {
      lappend pairs [list [expr {($x + [lindex $best 0]) / 2}] {*}[lrange $best 1 2]]
    }
  }
  return $pairs
}

proc place_clock_buffers_on_straps {block} {
  set dbu [$block getDbUnitsPerMicron]
  set macros [macro_boxes $block]
  set halo [expr {round(1.08 * $dbu)}]
  set pairs [strap_pairs $block $macros]
  # Rows are cut at the SRAMs and the keep-out, so one y can hold several row objects.
  set row_y {}
  foreach row [$block getRows] {
    lappend row_y [[$row getBBox] yMin]
    lappend rows_at([[$row getBBox] yMin]) $row
  }
  set row_y [lsort -integer -unique $row_y]
  set taken [dict create]
  set moved 0
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_[0-9]+_[0-9]+_} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      lappend buffers $inst
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set index [lsearch -exact -integer $row_y [$box yMin]]
    if {$index < 0} {
      set index 0
      while {$index + 1 < [llength $row_y] && [lindex $row_y [expr {$index + 1}]] <= [$box yMin]} {
        incr index
      }
    }
    set best ""
    foreach pair $pairs {
      lassign $pair px py0 py1
      if {[$box yMax] < $py0 || [$box yMin] > $py1} continue
      if {$best eq "" || abs($px - $cx) < abs($best - $cx)} {
        set best $px
      }
    }
    if {$best eq "" || abs($best - $cx) > 6 * $dbu} continue
    set placed 0
    foreach step {0 2 -2 4 -4 6 -6} {
      set candidate [expr {$index + $step}]
      if {$candidate < 0 || $candidate >= [llength $row_y]} continue
      if {[dict exists $taken $best,[expr {$candidate - 1}]] || [dict exists $taken $best,$candidate] ||
          [dict exists $taken $best,[expr {$candidate + 1}]]} continue
      set y [lindex $row_y $candidate]
      set row ""
      foreach part $rows_at($y) {
        set origin [lindex [$part getOrigin] 0]
        set spacing [$part getSpacing]
        set x [expr {$origin + round(($best - $width / 2.0 - $origin) / double($spacing)) * $spacing}]
        set row_box [$part getBBox]
        if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
          set row $part
          break
        }
      }
      if {$row eq ""} continue
      if {[inside_any $x $y [expr {$x + $width}] [expr {$y + $height}] $macros $halo]} continue
      dict set taken $best,$candidate 1
      $inst setLocation $x $y
      $inst setOrient [$row getOrient]
      incr moved
      set placed 1
      break
    }
    if {!$placed} {
      utl::warn FLW 907 "Clock buffer [$inst getName] has no free rail pair at its strap pair and stays"
    }
  }
  utl::info FLW 906 "$moved of [llength $buffers] clock buffers above the leaves put on their M5 strap pairs"
}
