# NETLIST FOR GATE-LEVEL SIMULATION
read_db $::env(GATE_ODB)
if {[info exists ::env(GATE_CASE)] && $::env(GATE_CASE) ne ""} {
  source $::env(GATE_CASE)
}

# Taps, fillers and decaps have no signal pin and no simulation model, so they are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# NAME CLASHES
# The database allows a net and an instance of one name, but Verilog does not, so such a netlist
# would not compile anywhere.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] == 0 && [$block findInst $name] ne "NULL"} {
    lappend clashes $name
  }
}
if {[llength $clashes]} {
  puts "FAIL [llength $clashes] nets share an instance's name: [join [lrange $clashes 0 3] {, }]"
  exit 1
}

set instances 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  } else {
    incr instances
  }
}
write_verilog -remove_cells $physical_only $::env(GATE_NETLIST)
puts "netlist $::env(GATE_NETLIST): $instances instances, $removed physical-only cells left out"
