# Worst setup slack at SS from each txP_ready input, in the functional mode on a given extraction
# (by default sign-off's SS parasitics of the last full run). A report for the record, with no verdict:
# sign-off's slack check judges these paths with the rest.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(READY_ODB)
read_spef $::env(READY_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/crossings.sdc
set_propagated_clock [all_clocks]
foreach p {0 1 2 3} {
  set path [lindex [find_timing_paths -from [get_ports tx${p}_ready] -path_delay max] 0]
  if {$path eq ""} {
    error "no timed path from tx${p}_ready"
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts "tx${p}_ready: worst setup slack [format %.2f $slack] ps at SS, to $endpoint"
}
