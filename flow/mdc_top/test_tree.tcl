# ============================================================================
# test_tree.tcl : buffer trees of the test_mode and scan_en ports
# ============================================================================
# Every constraint file holds both ports by case analysis, so no repair
# after the tree stage prices their nets, and the placement estimate is
# blind to dense ones. In run t05 one buffer drove the 124 gate enables of
# the outstanding table inside 30 x 22 um: 141 ps at SS by the estimate,
# 691 ps once routed over 237 um of M2 and M3 with 648 vias.

# ORFS sources its hooks inside a procedure, so the masters are global.
set ::test_tree_leaf_buffer   BUFx6f_ASAP7_75t_R
set ::test_tree_branch_buffer BUFx12f_ASAP7_75t_R

# ---------------------------------------------------------------- tree walk
proc test_tree_root {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  utl::error FLW 992 "$port has no input buffer"
}

# Inverters and gates end the walk, so that no polarity changes.
proc test_tree_walk {net} {
  set nets [list $net]
  set leaves {}
  set buffers {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend buffers $inst
        lappend nets [$output getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $leaves $buffers [lrange $nets 1 end]]
}

# ---------------------------------------------------------------- grouping
proc test_tree_span {points} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# halving by location
proc test_tree_groups {points limit span} {
  lassign [test_tree_span $points] width height
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [test_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [test_tree_groups [lrange $sorted $half end] $limit $span]]
}

proc test_tree_points {iterms} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    lappend points [list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  return $points
}

# ---------------------------------------------------------------- buffers
proc test_tree_buffer {port master_name group} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  while {[$block findInst "${port}_tree_buffer_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master "${port}_tree_buffer_$index"]
  set net [odb::dbNet_create $block "${port}_tree_$index"]

  set sum_x 0.0
  set sum_y 0.0
  foreach point $group {
    lassign $point iterm x y
    $iterm disconnect
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $inst setLocation [expr {int($x * $units) - [$master getWidth] / 2}] [expr {int($y * $units) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  return [list [$inst findITerm A] $x $y]
}

# ---------------------------------------------------------------- build
proc test_tree_build {port leaf_limit leaf_span branch_limit branch_span} {
  # old tree
  lassign [test_tree_walk [test_tree_root $port]] leaves buffers nets
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # leaf groups
  set level {}
  foreach group [test_tree_groups [test_tree_points $leaves] $leaf_limit $leaf_span] {
    lappend level [test_tree_buffer $port $::test_tree_leaf_buffer $group]
  }
  set count [llength $level]

  # branch levels
  while {[llength $level] > $branch_limit} {
    set next {}
    foreach group [test_tree_groups $level $branch_limit $branch_span] {
      lappend next [test_tree_buffer $port $::test_tree_branch_buffer $group]
    }
    set level $next
    incr count [llength $level]
  }

  # input buffer
  set root [test_tree_root $port]
  foreach point $level {
    [lindex $point 0] connect $root
  }
  utl::info FLW 993 "$port: [llength $leaves] pins under $count buffers, [llength $buffers] removed"
}

# ---------------------------------------------------------------- slew check
proc test_tree_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![llength $pin]} {
    return 0.0
  }
  set slew [get_property $pin slew_max]
  return [expr {[string is double -strict $slew] ? $slew : 0.0}]
}

# A net of the tree whose pins reach the target is split in four by
# location. Global-route parasitics still priced the t05 net at 473 ps
# against 691 ps routed, so the target keeps the flow's slew margin.
proc test_tree_mend {port target} {
  lassign [test_tree_walk [test_tree_root $port]] leaves buffers nets
  set split 0
  foreach net [concat [list [test_tree_root $port]] $nets] {
    # worst load
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set worst [expr {max($worst, [test_tree_slew $iterm])}]
      }
    }
    if {$worst <= $target || [llength $loads] < 2} {
      continue
    }

    # four groups
    set limit [expr {max(1, ([llength $loads] + 3) / 4)}]
    foreach group [test_tree_groups [test_tree_points $loads] $limit 1e9] {
      set point [test_tree_buffer $port $::test_tree_leaf_buffer $group]
      [lindex $point 0] connect $net
    }
    incr split
  }
  utl::info FLW 994 "$port: $split nets split above [format %.0f $target] ps"
}

proc test_tree_report {port limit} {
  lassign [test_tree_walk [test_tree_root $port]] leaves buffers nets
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach iterm $leaves {
    set slew [test_tree_slew $iterm]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
  }
  utl::info FLW 995 [format "%s: %d pins under %d buffers, %d over %.0f ps, worst %.1f ps at %s" \
    $port [llength $leaves] [llength $buffers] $over $limit $worst $worst_pin]
}

# ---------------------------------------------------------------- stages
set test_tree_ports {test_mode scan_en}
set test_tree_limit 320.0
unset_case_analysis [get_ports $test_tree_ports]

# The scan_en tree stays as placement left it. Rebuilt from its pins on
# run t05's placement, it took 597 buffers for 271 and 8,100 um more
# guides, and global routing then overflowed by 257 at the outstanding table.
if {![grt::have_routes]} {
  test_tree_build test_mode 24 60 8 120
  detailed_placement
  estimate_parasitics -placement
} else {
  # Splits and their legalization are routed incrementally, so that the
  # guides that detailed routing follows include them.
  estimate_parasitics -global_routing
  global_route -start_incremental
  foreach port $test_tree_ports {
    test_tree_mend $port [expr {$test_tree_limit / (1.0 + $::env(SLEW_MARGIN) / 100.0)}]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

foreach port $test_tree_ports {
  test_tree_report $port $test_tree_limit
}
set_case_analysis 0 [get_ports $test_tree_ports]
