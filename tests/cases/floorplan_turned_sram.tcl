# Port 1's upper SRAM turned away from its channel, and rx1_valid moved to the east edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^g_port\\?\[1\\?\]\.u_sram_pair\.u_sram_hi$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm rx1_valid] getBPins] 0] getBBox]
set east_x [expr {double([[$block getDieArea] xMax]) / $dbu}]
set pin_y [expr {double([$pin_box yMin]) / $dbu}]
place_pin -pin_name rx1_valid -layer M4 -location [list $east_x $pin_y] -pin_size {0.192 0.024} -force_to_die_boundary

# The keep-out centred on the core instead of the die, as the floorplan once placed it.
set core [$block getCoreArea]
set half [expr {7 * $dbu}]
set core_x [expr {round([$core xMin] + 0.40 * [$core dx])}]
set core_y [expr {round([$core yMin] + 0.35 * [$core dy])}]
set moved_box [list [expr {$core_x - $half}] [expr {$core_y - $half}] [expr {$core_x + $half}] [expr {$core_y + $half}]]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
odb::dbBlockage_create $block {*}$moved_box
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [regexp {^M[1-5]$} [$layer getName]]} {
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$moved_box
  }
}
