# ============================================================================
# clock_join.tcl : join macros and scan chains to the built tree
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- leaf nets
# A leaf is a net of the built tree that clocks ungated flops. A macro never
# goes on a clock gate's branch, which would stop it while the gate is off.
set leaves {}
foreach name $::root_clock_loads {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  dict set leaves [$net getName] $net
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        return [get_property $pin arrival_max_rise]
      }
    }
  }
  return ""
}

# Leaves of the flops that reach a macro input through at most three gates.
proc launching_leaves {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
      set next {}
      foreach net $frontier {
        foreach term [$net getITerms] {
          if {![$term isOutputSignal]} {
            continue
          }
          set driver [$term getInst]
          if {[string match SDFH* [[$driver getMaster] getName]]} {
            lappend found [[[$driver findITerm CLK] getNet] getName]
            continue
          }
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [lsort -unique $found]
}

# ---------------------------------------------------------------- macro clocks
# Each macro is clocked from the earliest ungated leaf that launches into it,
# because its 50 ps input hold grows with every picosecond that its clock
# lags the write-data flops. The nearest leaf lagged them by up to 120 ps.
foreach name $::macro_clock_pins {
  set macro     [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  set earliest  ""
  set best      ""
  foreach net_name [launching_leaves $macro] {
    if {![dict exists $leaves $net_name]} {
      continue
    }
    set arrival [leaf_arrival [dict get $leaves $net_name]]
    if {$arrival ne "" && ($best eq "" || $arrival < $best)} {
      set best     $arrival
      set earliest [dict get $leaves $net_name]
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 972 "no ungated leaf launches into $name"
  }
  $clock_pin connect $earliest
  utl::info FLW 973 "$name clocked from [$earliest getName], [format %.0f $best] ps"
}

# ---------------------------------------------------------------- scan chains by leaf
# The chains were stitched by location before the tree existed, so many hops
# joined flops of different leaves and needed hold buffers. They are stitched
# again leaf by leaf, so that only the hops between two leaves see skew.
proc nearest_first {items x y} {
  set ordered {}
  while {[llength $items]} {
    set best_index 0
    set best ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best       $distance
        set best_index $index
      }
      incr index
    }
    set item [lindex $items $best_index]
    lappend ordered $item
    set items [lreplace $items $best_index $best_index]
    lassign $item - x y
  }
  return $ordered
}

set flops_by_leaf [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops_by_leaf [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    incr scan_flops
  }
}

set leaf_groups {}
dict for {net_name members} $flops_by_leaf {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set count [llength $members]
  lappend leaf_groups [list $net_name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set leaf_groups [lsort -real -index 1 $leaf_groups]

# Leaves are dealt west to east into four chains of about equal length.
set chains       4
set chain_leaves [lrepeat $chains {}]
set taken        0
foreach leaf $leaf_groups {
  set chain [expr {min($chains - 1, int($chains * ($taken + [lindex $leaf 3] / 2.0) / $scan_flops))}]
  lset chain_leaves $chain [concat [lindex $chain_leaves $chain] [list $leaf]]
  incr taken [lindex $leaf 3]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in_net [$block findNet "scan_in_buffered_$chain"]
  if {$scan_in_net eq "NULL"} {
    utl::error FLW 974 "scan_in_buffered_$chain is missing"
  }

  # The buffer that drives scan_out takes the new end of the chain.
  set end_pin ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$end_pin eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 975 "no buffer drives scan_out\[$chain\]"
    }
    set input_net [[$driver findITerm A] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set end_pin [$driver findITerm A]
      }
    }
    set net $input_net
  }

  set pin_box    [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set previous_x [$pin_box xMin]
  set previous_y [$pin_box yMin]
  set previous   $scan_in_net
  set length     0
  foreach leaf [nearest_first [lindex $chain_leaves $chain] $previous_x $previous_y] {
    foreach member [nearest_first [dict get $flops_by_leaf [lindex $leaf 0]] $previous_x $previous_y] {
      lassign $member inst previous_x previous_y
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
    }
  }
  $end_pin disconnect
  $end_pin connect $previous
  utl::info FLW 976 "chain $chain: $length flops on [llength [lindex $chain_leaves $chain]] leaves"
}

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
