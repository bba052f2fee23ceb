set work $::env(ECO_WORK)
set max_rounds $::env(ECO_ROUNDS)
set start [clock seconds]
file mkdir $work $::env(ECO_REPORTS)

# One OpenROAD session. A failed or crashed session stops the ECO, unless the caller takes the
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
    puts "FAIL capture ECO session $name: $message"
    puts [exec tail -20 $log]
    if {$may_fail} {
      return 0
    }
    exit 1
  }
  puts [format "Capture ECO %s took %d s (%s)" $name [expr {[clock seconds] - $begin}] $log]
  return 1
}

proc read_status {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Each session's settings leave the environment after it, so the ECO's own ends are kept here.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# START
# Release 1.0's final database loses its filler cells, so that new cells can be legalized.
set database $work/start.odb
set settings [list ECO_INPUT $input ECO_OUTPUT $database]
if {[info exists ::env(ECO_CASE)]} {
  lappend settings ECO_CASE $::env(ECO_CASE)
}
session start eco/start.tcl $settings
puts [exec grep "FLW-089\[12\]" $work/start.log]

# REPAIR ROUNDS
# Capture is repaired first, then func and shift are judged again and repaired where the new cells
# cost them a miss. All three modes are repaired before a detailed route, which takes most of a
# round. The round after the last one only judges.
set modes {capture func shift}
if {[info exists ::env(ECO_MODES)]} {
  set modes $::env(ECO_MODES)
}
set total_added 0
set total_resized 0
set met 0
for {set round 1} {$round <= $max_rounds + 1} {incr round} {
  set check_only [expr {$round > $max_rounds}]
  set changed 0
  set round_met 1
  foreach mode $modes {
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
    session $name eco/repair.tcl $settings
    set status [read_status $work/$name.status]
    if {![regexp {before \S+ (\S+) (\S+)} $status -> setup hold] ||
        ![regexp {changed (\d+) added (\d+) resized (\d+)} $status -> cells added resized]} {
      puts "FAIL capture ECO round $round, $mode: unreadable status $work/$name.status"
      exit 1
    }
    set classes ""
    regexp {classes ([^\n]*)} $status -> classes
    puts "Capture ECO round $round, $mode before repair: setup WNS $setup ps, hold WNS $hold ps;\
      $added cells added ($classes), $resized resized"
    if {$setup < 0 || $hold < 0} {
      set round_met 0
    }
    if {$cells > 0} {
      set database $work/$name.odb
      incr changed $cells
      incr total_added $added
      incr total_resized $resized
    }
  }

  if {$changed == 0 && $round_met} {
    set met 1
    break
  }
  if {$check_only} break

  # ROUTE THE CHANGES
  # As in the flow's own ECO, a pin without an access point (DRT-1231) on a cell that did not change
  # has its net routed again, and every net of its cell if the same pin stops the router twice.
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
      puts "FAIL capture ECO round $round: the router stopped in attempt $attempt ($work/$name.log)"
      exit 1
    }
    set settings [list ECO_INPUT $database ECO_RELEASE_PINS $pins ECO_OUTPUT $work/${name}_release.odb]
    set again [llength [lmap pin $pins {expr {$pin in $released ? $pin : [continue]}}]]
    if {$again} {
      lappend settings ECO_RELEASE_CELLS 1
    }
    puts "Capture ECO round $round: DRT-1231 on [join $pins {, }], routing [expr {$again ? {every net of their cells} : {their nets}}] again"
    session ${name}_release flow/eco_release.tcl $settings
    lappend released {*}$pins
    set database $work/${name}_release.odb
  }
  set database $work/$name.odb
  if {![regexp {violations (\d+)} [read_status $work/$name.status] -> violations]} {
    puts "FAIL capture ECO round $round: unreadable status $work/$name.status"
    exit 1
  }
  if {$violations > 0} {
    puts "FAIL capture ECO round $round: $violations routing violations ($::env(ECO_REPORTS)/eco_${round}_drc.rpt)"
    exit 1
  }
}

if {!$met} {
  puts "FAIL capture ECO: timing not met after $max_rounds rounds, $total_added cells added, $total_resized resized"
  exit 1
}

# FILL
# The fill goes back around whatever changed. Where no cell changed, it takes the same places and
# names as before.
session fill flow/eco_fill.tcl [list ECO_INPUT $database ECO_OUTPUT $output]
puts "PASS capture ECO: capture, func and shift meet setup and hold at every corner after [expr {$round - 1}]\
  repair rounds, $total_added cells added, $total_resized resized, [expr {[clock seconds] - $start}] s"
