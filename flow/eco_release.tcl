source flow/corners.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7

# NETS TO ROUTE AGAIN
# The router found no access point on these pins, although their cells did not change. Their nets
# lose their wires and get new guides, and with ECO_RELEASE_CELLS set every net of the cell does.
set nets {}
foreach name $::env(ECO_RELEASE_PINS) {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set pin_name [string range $name [expr {$split + 1}] end]
  # The router's messages and the database escape a bus bit's brackets in a flat name.
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 874 "ECO release: no instance $inst_name"
  }
  set iterms [$inst getITerms]
  if {![info exists ::env(ECO_RELEASE_CELLS)]} {
    set iterms [list [$inst findITerm $pin_name]]
  }
  foreach iterm $iterms {
    if {$iterm eq "NULL"} {
      utl::error FLW 875 "ECO release: no pin $pin_name on $inst_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}

global_route -start_incremental
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 876 "ECO release: $name routed again"
}
global_route -end_incremental -allow_congestion
write_db $::env(ECO_OUTPUT)
