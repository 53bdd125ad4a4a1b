# ============================================================================
# global_place_hold.tcl : keep test and reset fanout from the placer
# ============================================================================

# The timing-driven placer strips the synthesis buffers before it starts.
# Nets of more than 1000 sinks (scan_en, the clock and the reset trees) are
# not critical in the functional mode, so they keep their buffer trees and
# stay untouched until repair_design after placement.
set block [ord::get_db_block]
set fanout_limit 1000

proc tree_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set sinks [expr {$sinks + [tree_sinks [[$inst findITerm Y] getNet]]}]
    } else {
      incr sinks
    }
  }
  return $sinks
}

proc hold_tree {net} {
  $net setDoNotTouch 1
  lappend ::mdc_held_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend ::mdc_held_insts $inst
      hold_tree [[$inst findITerm Y] getNet]
    }
  }
}

set ::mdc_held_nets  {}
set ::mdc_held_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [tree_sinks $net]
  if {$sinks > $fanout_limit} {
    hold_tree $net
    utl::info FLW 981 "held during global placement: [$net getName], $sinks sinks"
  }
}
utl::info FLW 982 "[llength $::mdc_held_nets] nets and [llength $::mdc_held_insts] buffers held during global placement"
