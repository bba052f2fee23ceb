set corner $::env(HANDOFF_CORNER)
set load $::env(HANDOFF_MODEL_LOAD)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# CLOCK-TO-OUTPUT AT ONE LOAD
# write_timing_model indexes each output table by the load beyond the port, but subtracts the driver's
# delay into the port's own wire from every entry, so a far driver comes out up to 30 ps early (F3).
# It also keeps the late arrival only. The tables are therefore measured on the flat design, late and
# early, from the clock's ideal edge as the model counts it, at each load of the model's axis. Each
# load takes a session of its own, because a timer that has reduced a port's parasitics at one load
# keeps that reduction when set_load changes (rx1_ready at SS read 328.0 ps at 10 fF in the same
# session as 1.44 fF, and 355.6 ps in a session of its own).
set clock_of [dict create]
set raw [open $::env(HANDOFF_MODEL_RAW)]
foreach line [split [read $raw] "\n"] {
  if {[regexp {pin\("([^"]+)"\) \{} $line -> pin]} continue
  if {[regexp {related_pin : "([^"]+)";} $line -> related]} continue
  if {[regexp {timing_type : rising_edge;} $line]} {
    dict lappend clock_of $pin $related
  }
}
close $raw

set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
set_load -pin_load $load [all_outputs]
set outputs {}
dict for {name clocks} $clock_of {
  if {[llength [lsort -unique $clocks]] != 1} {
    puts "Error: output $name has clock-to-output arcs from [lsort -unique $clocks]"
    exit 1
  }
  set clock [lindex $clocks 0]
  set port [get_ports $name]
  unset_output_delay $port
  set_output_delay 0 -clock $clock $port
  lappend outputs $port $name $clock [get_property [get_clocks $clock] period]
}

set table [open $::env(HANDOFF_MODEL_TABLE) w]
foreach {port name clock period} $outputs {
  foreach edge {rise fall} {
    set late [get_property $port slack_max_$edge]
    set early [get_property $port slack_min_$edge]
    if {![string is double -strict $late] || abs($late) > 1e6 || ![string is double -strict $early] || abs($early) > 1e6} {
      puts $table [join [list $name $clock $edge $load none none] \t]
      continue
    }
    puts $table [join [list $name $clock $edge $load [format %.5f [expr {$period - $late}]] [format %.5f $early]] \t]
  }
}
close $table
