# THRESHOLD MIX AND UTILIZATION
# Standard cells only: taps, fill, decap and the SRAMs are left out of the flavour count.
read_db $::env(MIX_ODB)
if {[info exists ::env(MIX_CASE)] && $::env(MIX_CASE) ne ""} {
  source $::env(MIX_CASE)
}
set slvt_limit 35.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

set counts [dict create R 0 L 0 SL 0]
set cells 0
set other 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
    puts "FAIL flavour of [$master getName] ([$inst getName]) not known"
    incr failures
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $::env(MIX_ODB)"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "cells_%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt <= $slvt_limit} {
  puts [format "PASS SLVT share %.1f%% of %d cells, at most %.0f%%" $slvt $cells $slvt_limit]
} else {
  puts [format "FAIL SLVT share %.1f%% of %d cells, at most %.0f%%" $slvt $cells $slvt_limit]
  incr failures
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "utilization_pct %.1f (cells and SRAMs over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

puts "[expr {$failures ? "FAIL" : "PASS"}] cell mix, $failures items failed"
exit [expr {$failures ? 1 : 0}]
