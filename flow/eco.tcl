set work $::env(ECO_WORK)
set max_rounds $::env(ECO_ROUNDS)
set start [clock seconds]
file mkdir $work $::env(ECO_REPORTS)

# One OpenROAD session. A failed or crashed session stops the stage, unless the caller takes the
# failure, when the session returns 0.
proc session {name script settings {may_fail 0}} {
  set log $::work/$name.log
  set begin [clock seconds]
  foreach {key value} $settings {
    set ::env($key) $value
  }
  set command [list $::env(OPENROAD) -exit -no_init -threads $::env(FLOW_THREADS) $script]
  set failed [catch {exec {*}$command > $log 2>@1} message]
  foreach key [dict keys $settings] {
    unset ::env($key)
  }
  if {$failed} {
    puts "FAIL ECO session $name: $message"
    puts [exec tail -20 $log]
    if {$may_fail} {
      return 0
    }
    exit 1
  }
  puts [format "ECO %s took %d s (%s)" $name [expr {[clock seconds] - $begin}] $log]
  return 1
}

proc read_status {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Each session's settings leave the environment after it, so the stage's own ends are kept here.
set database $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# CLOCK TRIM
# The clocks go to their targets first, on the routed database's own extraction, because every hold
# check depends on them. The trim swaps threshold flavours only, so no wire moves and the extraction
# still stands for the trimmed database.
session clock_trim_extract flow/eco_extract.tcl [list ECO_INPUT $database ECO_SPEF $work/clock_trim.spef]
session clock_trim flow/clock_trim.tcl [list TRIM_INPUT $database TRIM_SPEF $work/clock_trim.spef \
  TRIM_OUTPUT $work/clock_trim.odb]
puts [exec grep "FLW-088" $work/clock_trim.log]
set database $work/clock_trim.odb
set extracted $database
set spef $work/clock_trim.spef
set total_added 0
set total_resized 0
set met 0
for {set round 1} {$round <= $max_rounds + 1} {incr round} {
  set check_only [expr {$round > $max_rounds}]
  set changed 0
  set round_met 1

  # EACH MODE ON ITS OWN EXTRACTION
  # A detailed route takes 22 min at 12 threads and over an hour at 5 here, so both modes are
  # repaired before it. The shift session then reads the nets that the functional session changed
  # without wires, and so without wire delay. It errs towards more hold buffers, and the next round
  # judges both modes routed.
  foreach mode {func shift} {
    set name round${round}_$mode
    if {![info exists extracted] || $extracted ne $database} {
      session ${name}_extract flow/eco_extract.tcl [list ECO_INPUT $database ECO_SPEF $work/$name.spef]
      set extracted $database
      set spef $work/$name.spef
    }
    set settings [list ECO_MODE $mode ECO_ROUND $round ECO_INPUT $database ECO_SPEF $spef \
      ECO_OUTPUT $work/$name.odb ECO_STATUS $work/$name.status]
    if {$check_only} {
      lappend settings ECO_CHECK_ONLY 1
    }
    session $name flow/eco_repair.tcl $settings
    set status [read_status $work/$name.status]
    if {![regexp {before \S+ (\S+) (\S+)} $status -> setup hold] ||
        ![regexp {changed (\d+) added (\d+) resized (\d+)} $status -> cells added resized]} {
      puts "FAIL ECO round $round, $mode: unreadable status $work/$name.status"
      exit 1
    }
    puts "ECO round $round, $mode before repair: setup WNS $setup ps, hold WNS $hold ps; $added cells added, $resized resized"
    if {$setup < 0 || $hold < 0} {
      set round_met 0
    }
    # Local gates and register clock pins over their clock slew limits (ECO_GATE_SLEW, ECO_PIN_SLEW)
    # count as a miss too, and so do the cells that ECO_MOVES moves.
    set split 0
    if {[regexp {split (\d+)} $status -> split] && $split > 0} {
      puts "ECO round $round, $mode: $split local gates or register clock pins over their clock slew limits, or cells moved[expr {$check_only ? {} : {, changed}}]"
      set round_met 0
    }
    if {$cells > 0} {
      set database $work/$name.odb
      incr changed $cells
      incr total_added $added
      incr total_resized $resized
    }
    # A session that splits gates, moves clock pins or moves cells repairs no timing (EST-0104 on the
    # new clock nets), so a second functional session repairs it on the changed database, with the
    # changed nets on their global routes, as the shift session reads them. Run L6 left setup at
    # -11.9 ps through four rounds that each split a gate and so never repaired it.
    if {$split > 0 && !$check_only} {
      set name round${round}_${mode}_repair
      session ${name}_extract flow/eco_extract.tcl [list ECO_INPUT $database ECO_SPEF $work/$name.spef]
      set extracted $database
      set spef $work/$name.spef
      session $name flow/eco_repair.tcl [list ECO_MODE $mode ECO_ROUND $round ECO_INPUT $database \
        ECO_SPEF $spef ECO_OUTPUT $work/$name.odb ECO_STATUS $work/$name.status ECO_SPLIT_OFF 1]
      set status [read_status $work/$name.status]
      if {![regexp {before \S+ (\S+) (\S+)} $status -> setup hold] ||
          ![regexp {changed (\d+) added (\d+) resized (\d+)} $status -> cells added resized]} {
        puts "FAIL ECO round $round, $mode: unreadable status $work/$name.status"
        exit 1
      }
      puts "ECO round $round, $mode after the changes, before repair: setup WNS $setup ps, hold WNS $hold ps; $added cells added, $resized resized"
      if {$cells > 0} {
        set database $work/$name.odb
        incr changed $cells
        incr total_added $added
        incr total_resized $resized
      }
    }
  }

  if {$changed == 0 && $round_met} {
    set met 1
    break
  }
  if {$check_only} break

  # ROUTE THE CHANGES
  # The router can stop on a pin without an access point (DRT-1231) on a cell that did not change,
  # whose own wires block it. Those nets are then routed again, and the cells' other nets too if the
  # same pin stops the router twice.
  set released {}
  for {set attempt 1} {1} {incr attempt} {
    set name round${round}_route
    if {$attempt > 1} {
      append name _$attempt
    }
    if {[session $name flow/eco_route.tcl [list ECO_ROUND $round ECO_INPUT $database \
        ECO_OUTPUT $work/$name.odb ECO_STATUS $work/$name.status] 1]} break
    set matches [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
      [read_status $work/$name.log]]
    set pins [lsort -unique [lmap {match pin} $matches {set pin}]]
    if {$attempt == 3 || [llength $pins] == 0} {
      puts "FAIL ECO round $round: the router stopped in attempt $attempt ($work/$name.log)"
      exit 1
    }
    set settings [list ECO_INPUT $database ECO_RELEASE_PINS $pins ECO_OUTPUT $work/${name}_release.odb]
    set again [llength [lmap pin $pins {expr {$pin in $released ? $pin : [continue]}}]]
    if {$again} {
      lappend settings ECO_RELEASE_CELLS 1
    }
    puts "ECO round $round: DRT-1231 on [join $pins {, }], routing [expr {$again ? {every net of their cells} : {their nets}}] again"
    session ${name}_release flow/eco_release.tcl $settings
    lappend released {*}$pins
    set database $work/${name}_release.odb
  }
  set database $work/$name.odb
  if {![regexp {violations (\d+)} [read_status $work/$name.status] -> violations]} {
    puts "FAIL ECO round $round: unreadable status $work/$name.status"
    exit 1
  }
  if {$violations > 0} {
    puts "FAIL ECO round $round: $violations routing violations ($::env(ECO_REPORTS)/eco_${round}_drc.rpt)"
    exit 1
  }
}

if {!$met} {
  puts "FAIL ECO: timing or the local gates' clock slew not met after $max_rounds rounds, $total_added cells added, $total_resized resized"
  exit 1
}

# FILL AND FINAL DATABASE
session fill flow/eco_fill.tcl [list ECO_INPUT $database ECO_OUTPUT $output]
puts "PASS ECO: both modes meet setup and hold at every corner after [expr {$round - 1}] rounds,\
  $total_added cells added, $total_resized resized, [expr {[clock seconds] - $start}] s"
