# Port 1's Gray write pointer bit 3 reaches its synchronizer without the last hold buffer in front of it.
set block [ord::get_db_block]
# The database escapes a bus bit's brackets in a flat name.
set flop [$block findInst [string map {[ \\[ ] \\]} {g_port[1].u_write_sync.stage1_q[3]$_DFF_P_}]]
if {$flop eq "NULL"} {
  error "capture_hold_cut: no synchronizer flop for port 1, bit 3"
}
set sink [$flop findITerm D]
set buffer [[[$sink getNet] getFirstOutput] getInst]
if {![string match BUF* [[$buffer getMaster] getName]]} {
  error "capture_hold_cut: [$buffer getName] in front of the synchronizer is no buffer"
}
set upstream [[$buffer findITerm A] getNet]
$sink disconnect
$sink connect $upstream
puts "case: [$buffer getName] bypassed, the synchronizer's D now on [$upstream getName]"
