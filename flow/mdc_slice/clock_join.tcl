# ============================================================================
# clock_join.tcl : join macros and scan chains to the built tree
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- stray flops
# The tree builder can leave a flop on a branch net above the leaves, where
# it was clocked 34 ps before the mean at the slow corner. Such a flop moves
# to the nearest leaf of that branch.
proc clock_buffer_loads {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"
        && [[[$iterm getInst] getMaster] getName] eq $::env(CTS_BUF_LIST)} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

foreach name $::root_clock_loads {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set branch    [$clock_pin getNet]
  set buffers   [clock_buffer_loads $branch]
  if {![llength $buffers]} {
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  set nearest ""
  set best    ""
  foreach buffer $buffers {
    set leaf [[$buffer findITerm Y] getNet]
    if {[llength [clock_buffer_loads $leaf]]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best    $distance
      set nearest $leaf
    }
  }
  if {$nearest ne ""} {
    $clock_pin disconnect
    $clock_pin connect $nearest
    utl::info FLW 961 "$name moved from [$branch getName] to [$nearest getName]"
  }
}

# ---------------------------------------------------------------- wide nets
# Leaves whose sinks spread over more than 50 um are cut into groups
# (clock_net_split.tcl). In run s05 the two leaves over the 60 ps clock
# slew limit at TT spanned 146 and 65 um, and one of 63 um came within
# 5 ps of it. Nets that also drive buffers of the tree stay whole: cut in
# run s06, one moved its buffer 135 um from a group of the leaf below,
# whose 16 flops were then clocked 415 ps late at SS, 150 ps after the rest.
source flow/common/clock_net_split.tcl
utl::info FLW 968 "[clock_net_split::run 50 [list $::env(CTS_BUF_LIST)] 1000000 0 1] clock buffers added to wide nets"

# ---------------------------------------------------------------- wide trunks
# The writeback buffer's registers lie on both sides of the two east data
# macros, and the tree builder drove the 13 leaves east of them from one
# trunk buffer west of them, with the split leaves' copies on the same
# net. On run a25's routed slice that net spanned 163 um and carried
# 62 fF; the far leaves saw 203 ps of slew at SS and their 270 registers
# were clocked about 65 ps after the mean, one port register 68.8 ps after
# the port registers' mean against the 55.6 ps port skew limit (probe
# p31). On a25's tree five trunks spanned more than 80 um: the writeback
# buffer's two (163 and 88 um) and three of the ungated registers' (101
# to 153 um, up to 56 fF). A trunk over 80 um is cut where its loads lie
# apart, so that one wire crosses the gap to a copy of the trunk buffer
# among the far leaves. The macros' trunk is made below, after this cut.
utl::info FLW 929 "[clock_net_split::trunks 80 [list $::env(CTS_BUF_LIST)]] clock buffers added to wide trunks"

# ---------------------------------------------------------------- leaf nets
# A leaf is a net of the built tree that clocks ungated flops. A macro never
# goes on a clock gate's branch, which would stop it while the gate is off.
set leaves {}
foreach name $::root_clock_loads {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  dict set leaves [$net getName] $net
}

# ---------------------------------------------------------------- macro clocks
# The macros are clocked early, from the tree four levels above the leaf
# nearest to each, through one driver at that branch and a buffer at each
# clock pin. Hung on a leaf, with the long wire to its pin, a macro was
# clocked up to 60 ps after the flops that write it, and its 50 ps input
# hold then cost a chain of hold buffers on every write bit. The driver
# keeps the wires to the macros off the trunk, whose registers they had
# delayed by 45 ps at the slow corner. Clocked early, a macro gives up
# some setup on its short write paths and gains it on the read paths.
set macro_levels 4

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc branch_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      break
    }
    set net $input
  }
  return $net
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set drivers [dict create]
set index 0
foreach name $::macro_clock_pins {
  set macro     [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  set nearest ""
  set best    ""
  dict for {net_name leaf} $leaves {
    lassign [[driver_of $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best    $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 962 "no register leaf for $name"
  }

  set branch [branch_above $nearest $macro_levels]
  if {![dict exists $drivers [$branch getName]]} {
    set count  [dict size $drivers]
    set driver [odb::dbInst_create $block $macro_buffer "macro_clock_driver_$count"]
    $driver setLocation {*}[[driver_of $branch] getLocation]
    $driver setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "macro_clock_trunk_$count"]
    $driven setSigType CLOCK
    [$driver findITerm A] connect $branch
    [$driver findITerm Y] connect $driven
    dict set drivers [$branch getName] $driven
  }

  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
  $buffer setLocation [expr {$pin_x - [$macro_buffer getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block "macro_clock_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect [dict get $drivers [$branch getName]]
  [$buffer findITerm Y] connect $macro_net
  $clock_pin connect $macro_net
  utl::info FLW 963 "$name clocked from [$branch getName] through [$buffer getName]"
  incr index
}

# ---------------------------------------------------------------- scan chains by leaf
# The chains were stitched by location before the tree existed, so many hops
# joined flops of different leaves and needed hold buffers. They are stitched
# again leaf by leaf, so that only the hops between two leaves see skew.
source [file join [file dirname [info script]] .. common netlist_walk.tcl]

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
    utl::error FLW 964 "scan_in_buffered_$chain is missing"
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
      utl::error FLW 965 "no buffer drives scan_out\[$chain\]"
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
  if {[regexp {sync[^.]*\.meta(\[\d+\])?$} [$inst getName]]} {
    utl::error FLW 966 "chain $chain ends on the synchronizer stage [$inst getName]"
  }
  $end_pin disconnect
  $end_pin connect $previous
  utl::info FLW 967 "chain $chain: $length flops on [llength [lindex $chain_leaves $chain]] leaves"
}

# ---------------------------------------------------------------- repair
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

estimate_parasitics -placement
repair_timing_helper -setup

# The platform bars the HB delay cells with every other *xp* cell. They are
# freed for hold repair alone, which needs delay rather than drive.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
