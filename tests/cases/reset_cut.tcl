# The second stage of port 2's receive reset synchronizer loses its input, so it never leaves X.
set block [ord::get_db_block]
set stage ""
foreach inst [$block getInsts] {
  if {[regexp {^g_port\\?\[2\\?\]\.u_rx_reset_sync\.stage2_q} [$inst getName]]} {
    set stage $inst
  }
}
if {$stage eq ""} {
  error "no second stage of port 2's receive reset synchronizer"
}
set open [odb::dbNet_create $block case_reset_open]
[$stage findITerm D] disconnect
[$stage findITerm D] connect $open
puts "case: D of [$stage getName] left undriven"
