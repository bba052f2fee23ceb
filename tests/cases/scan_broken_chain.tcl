# Counting from 0 at scan_in, flop 40 of chain 2 loses its scan enable and flop 100 of chain 5 its
# scan input. Both are tied low.
set block [ord::get_db_block]

# The scan path from a net to the next scan input may pass buffers and inverters.
proc next_scan_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        if {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
          lappend following [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $following
  }
  error "no scan input after net [$net getName]"
}

proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set flop [next_scan_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie_low]
set low [odb::dbNet_create $block case_low]
[$tie findITerm L] connect $low

set enable_cut [chain_flop 2 40]
[$enable_cut findITerm SE] disconnect
[$enable_cut findITerm SE] connect $low

set input_cut [chain_flop 5 100]
[$input_cut findITerm SI] disconnect
[$input_cut findITerm SI] connect $low

puts "case: SE of [$enable_cut getName] (chain 2) and SI of [$input_cut getName] (chain 5) tied low"
