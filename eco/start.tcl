read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
if {[info exists ::env(ECO_CASE)]} {
  puts "case: perturbing the start database with $::env(ECO_CASE)"
  source $::env(ECO_CASE)
}

# FILLER CELLS
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
utl::info FLW 891 "Capture ECO start: $fillers filler cells removed"

# The incremental global route of each repair needs the routed database's guides.
if {![grt::have_routes]} {
  utl::error FLW 892 "Capture ECO start: $::env(ECO_INPUT) holds no global routes"
}
utl::info FLW 892 "Capture ECO start: global routes present"
write_db $::env(ECO_OUTPUT)
