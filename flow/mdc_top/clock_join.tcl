# ============================================================================
# clock_join.tcl : join register files and scan chains to the tree
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- leaf nets
# A leaf is a net of the built tree that clocks ungated flops. A register
# file never goes on a clock gate's branch, which would stop it while the
# gate is off.
set leaves {}
foreach name $::root_clock_loads {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  dict set leaves [$net getName] $net
}

set ::clock_tree_built 1
read_sdc $::env(MDC_TOP_SDC)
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

# ---------------------------------------------------------------- clock gates
# The tree builder aligns each clock gate's own clock pin with the ungated
# flops, so that the flops behind a gate arrive late by the gate and its
# subtree, about 125 ps. Each gate is moved up its chain of delay buffers
# by that excess, and the buffers left without a load are removed.
proc pin_arrival {inst_name pin_name {property arrival_max_rise}} {
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {![llength $pin]} {
    return ""
  }
  set arrival [get_property $pin $property]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    }
  }
  return $sinks
}

proc mean_arrival {insts {property arrival_max_rise}} {
  set sum 0.0
  set count 0
  foreach inst $insts {
    set arrival [pin_arrival [$inst getName] CLK $property]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set ungated {}
foreach name $::root_clock_loads {
  lappend ungated [$block findInst $name]
}
set target [mean_arrival $ungated]

set moved 0
set freed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set gated [mean_arrival [clock_sinks $gated_net]]
  set own [pin_arrival [$inst getName] CLK]
  if {$gated eq "" || $own eq "" || $gated - $target < 15.0} {
    continue
  }
  set wanted [expr {$own - ($gated - $target)}]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set best $net
  set best_error [expr {$gated - $target}]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL"} {
      break
    }
    set arrival [pin_arrival [[$upstream getInst] getName] [[$upstream getMTerm] getName]]
    if {$arrival eq "" || $arrival < $wanted - 15.0} {
      break
    }
    if {abs($arrival - $wanted) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $wanted)}]
    }
  }
  if {$best ne [$clock_pin getNet]} {
    lappend freed [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
}

# Nets are taken in the order of their names. Sorted as handles, whose text
# is the object's address, they were destroyed in an order that changed
# from run to run, and the cells created after took other table slots.
# They are carried by name from pass to pass: a net that one pass names as
# the input of a removed buffer can itself be removed later in that pass,
# and its handle is then stale (run a20 stopped there on a18's slice).
set removed 0
set freed [lmap net $freed {$net getName}]
while {[llength $freed]} {
  set next {}
  foreach name [lsort -unique $freed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[[$driver findITerm A] getNet] ne "NULL"} {
      lappend next [[[$driver findITerm A] getNet] getName]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set freed $next
}
estimate_parasitics -placement
utl::info FLW 979 "[format %.0f $target] ps mean ungated arrival: $moved clock gates moved up their delay chains, $removed buffers removed"

# ---------------------------------------------------------------- wide nets
# Gates moved up a chain can meet on one net: in run t04, 60 gates of the
# outstanding table shared one chain net of 120.7 fF, whose clock pins
# reached 369 ps of slew at FF and 168 ps at TT, and whose registers
# lagged the mean by up to 119 ps. Those 60 gates lay within 27 x 18 um,
# so the wire's resistance to the far pins, not the spread, set the slew.
# Leaves whose registers and gates spread over more than 50 um, or that
# clock more than 16 gates, are cut into groups, each with its own copy
# of the driving buffer (clock_net_split.tcl). Nets that also drive
# buffers of the tree stay whole: cut in trial t05c, they moved those
# buffers and stretched nets of the tree's fourth level from at most
# 97 um to up to 166 um.
# Their sinks first join nearby leaves where those have room
# (clock_rehang.tcl).
source [file join [file dirname [info script]] clock_rehang.tcl]
clock_rehang::merge {BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L} 50
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common clock_net_split.tcl]
utl::info FLW 985 "[clock_net_split::run 50 {BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L} 16 0] clock buffers added to wide nets"
estimate_parasitics -placement
# The copies then hang on the nearest trunk net of their arrival.
clock_rehang::run {BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement

# ---------------------------------------------------------------- slices
# Each slice is fed from an ungated net of the built tree through a chain
# of buffers, one every 50 um and the last beside its clock pin, so that
# its registers reach the mean arrival of the top's ungated flops. The
# slice's insertion delay is the mean arrival at its own registers in its
# slow view's session (mdc_slice_slow.latency). Balanced to the model's
# longest clock tree path instead (295 ps for s07), the slices' registers
# came 66 to 83 ps before the top's in flat timing (f03). Run t03 fed the
# slices over single wires of up to 300 um, whose routed delay came out
# 35 ps off the placement estimate.
proc slice_insertion {latency_file} {
  if {![file readable $latency_file]} {
    utl::error FLW 980 "no register latency of the slice: $latency_file"
  }
  set handle [open $latency_file]
  set text [read $handle]
  close $handle
  if {![regexp {mean_ps ([0-9.]+)} $text - mean] || $mean <= 0} {
    utl::error FLW 979 "$latency_file gives no mean register arrival"
  }
  return $mean
}

proc ungated_clock_net {net} {
  global ungated_of
  if {[info exists ungated_of($net)]} {
    return $ungated_of($net)
  }
  set result 0
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        set result 1
      }
    }
  } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} {
      set result [ungated_clock_net $input]
    }
  }
  set ungated_of($net) $result
  return $result
}

set insertion [slice_insertion $::env(MDC_SLICE_VIEWS)/mdc_slice_slow.latency]
set slice_target [expr {$target - $insertion}]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated_clock_net $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set arrival [leaf_arrival $net]
  if {$arrival eq ""} {
    continue
  }
  lassign [$driver getAvgXY] - x y
  lappend candidates [list $net $arrival $x $y]
}

set units [$block getDbUnitsPerMicron]
set slice_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::slice_hop_length [expr {50.0 * $units}]
set hop_delay 35.0

# The chain runs straight from the source net's driver to the buffer
# beside the pin. Its buffers are placed on that line and legalized later.
proc hops_between {x0 y0 x1 y1} {
  return [expr {max(0, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::slice_hop_length)) - 1)}]
}

proc build_feed {name source_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  lassign [dict get $::slice_feeds $name] buffer x y
  if {[dict exists $::slice_chains $name]} {
    foreach inst [dict get $::slice_chains $name] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  lassign [[$source_net getFirstOutput] getAvgXY] - x0 y0
  set hops [hops_between $x0 $y0 $x $y]
  set chain {}
  set net $source_net
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set inst [odb::dbInst_create $block $master "clkbuf_slice_${name}_$hop"]
    set share [expr {double($hop) / ($hops + 1)}]
    $inst setLocation [expr {int($x0 + ($x - $x0) * $share)}] [expr {int($y0 + ($y - $y0) * $share)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_slice_${name}_$hop"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend chain $inst
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  dict set ::slice_chains $name $chain
}

set ::slice_feeds  [dict create]
set ::slice_chains [dict create]
foreach name $::slice_clocks {
  set slice [$block findInst $name]
  set clock_pin [$slice findITerm clk]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  set box [$slice getBBox]
  set offset [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -2 * $units : $units}]
  set buffer [odb::dbInst_create $block $slice_buffer "clkbuf_slice_$name"]
  $buffer setLocation $pin_x [expr {$pin_y + $offset}]
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block "clknet_slice_$name"]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
  $clock_pin connect $feed
  dict set ::slice_feeds $name [list $buffer $pin_x [expr {$pin_y + $offset}] $slice_target]
}

# Each round picks, for every slice, the source whose estimate is nearest
# its wanted arrival, measures the result and corrects the wanted arrival
# by the error.
for {set round 0} {$round < 4} {incr round} {
  dict for {name feed} $::slice_feeds {
    lassign $feed buffer x y wanted
    set best ""
    set best_error ""
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      set estimate [expr {$arrival + $hop_delay * ([hops_between $net_x $net_y $x $y] + 1)}]
      if {$best eq "" || abs($estimate - $wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($estimate - $wanted)}]
      }
    }
    build_feed $name $best
  }
  estimate_parasitics -placement
  dict for {name feed} $::slice_feeds {
    lassign $feed buffer x y wanted
    set arrival [pin_arrival $name clk]
    set error [expr {abs($arrival - $slice_target)}]
    set source [[[lindex [concat [dict get $::slice_chains $name] [list $buffer]] 0] findITerm A] getNet]
    if {![info exists closest($name)] || $error < [lindex $closest($name) 1]} {
      set closest($name) [list $source $error]
    }
    utl::info FLW 982 [format "round %d: %s at %.0f ps for %.0f, from %s over %d hops" \
      $round $name $arrival $slice_target [$source getName] [llength [dict get $::slice_chains $name]]]
    dict set ::slice_feeds $name [list $buffer $x $y [expr {$wanted - ($arrival - $slice_target)}]]
  }
}

# The round that came closest is kept.
dict for {name feed} $::slice_feeds {
  build_feed $name [lindex $closest($name) 0]
}
estimate_parasitics -placement
foreach name $::slice_clocks {
  utl::info FLW 981 [format "%s clock pin at %.0f ps for %.0f (insertion %.0f ps), fed from %s over %d hops" \
    $name [pin_arrival $name clk] $slice_target $insertion [[lindex $closest($name) 0] getName] \
    [llength [dict get $::slice_chains $name]]]
}

# ---------------------------------------------------------------- register files
# Each register file is clocked from the ungated leaf that reaches its clock
# pins first, because its 50 ps input hold grows with every picosecond that
# its clock lags the write-data flops. The wire to the pins is counted at
# 1 ps/um, which is about what the two 25 fF pins cost on M5.
set macros [lsort -unique [lmap entry $::register_file_clocks {lindex $entry 0}]]
set ::rf_clock_buffers [dict create]
foreach name $macros {
  set macro     [$block findInst $name]
  lassign [[$macro findITerm wclk] getAvgXY] - pin_x pin_y
  set earliest  ""
  set best      ""
  dict for {net_name net} $leaves {
    set driver [$net getFirstOutput]
    set arrival [leaf_arrival $net]
    if {$driver eq "NULL" || $arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    set score [expr {$arrival + (abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    if {$best eq "" || $score < $best} {
      set best     $score
      set earliest $net
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 972 "no ungated leaf for $name"
  }
  # A buffer beside the pins drives both of them, since the leaf's own
  # wire to the pins reached 91 ps of slew at TT in trial t05c, against
  # the 60 ps limit.
  set buffer [odb::dbInst_create $block $slice_buffer "clkbuf_rf_[dict size $::rf_clock_buffers]"]
  $buffer setLocation [expr {$pin_x - [$slice_buffer getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  set rf_net [odb::dbNet_create $block "clknet_rf_[dict size $::rf_clock_buffers]"]
  $rf_net setSigType CLOCK
  [$buffer findITerm A] connect $earliest
  [$buffer findITerm Y] connect $rf_net
  dict set ::rf_clock_buffers $name $buffer
  foreach pin_name {wclk rclk} {
    [$macro findITerm $pin_name] connect $rf_net
  }
  utl::info FLW 973 "$name clocked from [$earliest getName] through [$buffer getName], [format %.0f $best] ps with its wire"
}

# ---------------------------------------------------------------- scan chains by leaf
# The chains on clk were stitched by location before the tree existed, so
# many hops joined flops of different leaves and needed hold buffers. They
# are stitched again leaf by leaf, and the leaves of a chain are taken from
# the latest clock arrival to the earliest in 25 ps steps, so that a hop
# between leaves of different steps never needs a hold buffer. Steps are
# cut at the fast corner, whose skew sets the hold repair. The
# sensor_clk chain has one leaf and stays as it is.
source [file join [file dirname [info script]] .. common netlist_walk.tcl]

set chain_ports [dict get $::env(SCAN_CHAIN_PLAN) clk]
set flops_by_leaf [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[clock_port $clock_net] ne "clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_leaf [$clock_net getName] [list $inst $x $y]
  incr scan_flops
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
  set step [expr {int([mean_arrival [lmap member $members {lindex $member 0}] arrival_min_rise] / 25.0)}]
  lappend leaf_groups [list $net_name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $step]
}
set leaf_groups [lsort -real -index 1 $leaf_groups]

# Leaves are dealt west to east into chains of about equal length.
set chains       [llength $chain_ports]
set chain_leaves [lrepeat $chains {}]
set taken        0
foreach leaf $leaf_groups {
  set chain [expr {min($chains - 1, int($chains * ($taken + [lindex $leaf 3] / 2.0) / $scan_flops))}]
  lset chain_leaves $chain [concat [lindex $chain_leaves $chain] [list $leaf]]
  incr taken [lindex $leaf 3]
}

set stale_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_index  [lindex $chain_ports $chain]
  set scan_in_net [$block findNet "scan_in_buffered_$port_index"]
  if {$scan_in_net eq "NULL"} {
    utl::error FLW 974 "scan_in_buffered_$port_index is missing"
  }

  # The buffer that drives scan_out takes the new end of the chain.
  set end_pin ""
  set net [[$block findBTerm "scan_out\[$port_index\]"] getNet]
  while {$end_pin eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 975 "no buffer drives scan_out\[$port_index\]"
    }
    set input_net [[$driver findITerm A] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set end_pin [$driver findITerm A]
      }
    }
    set net $input_net
  }

  set members {}
  set pin_box [[lindex [[$block findBTerm "scan_in\[$port_index\]"] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set steps [lsort -integer -decreasing -unique [lmap leaf [lindex $chain_leaves $chain] {lindex $leaf 4}]]
  foreach step $steps {
    set step_leaves {}
    foreach leaf [lindex $chain_leaves $chain] {
      if {[lindex $leaf 4] == $step} {
        lappend step_leaves $leaf
      }
    }
    foreach leaf [nearest_first $step_leaves $x $y] {
      foreach member [nearest_first [dict get $flops_by_leaf [lindex $leaf 0]] $x $y] {
        lappend members [lindex $member 0]
        lassign $member - x y
      }
    }
  }

  # A chain must not end on the first stage of a synchronizer, so such a
  # flop found last changes place with the one before it.
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [regexp {sync[^.]*\.meta(\[\d+\])?$} [[lindex $members $last] getName]]} {
    set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
    incr last -1
  }

  set previous $scan_in_net
  foreach inst $members {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      lappend stale_nets [$scan_pin getNet]
    }
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lappend stale_nets [$end_pin getNet]
  $end_pin disconnect
  $end_pin connect $previous
  utl::info FLW 976 "chain $port_index: [llength $members] flops on [llength [lindex $chain_leaves $chain]] leaves, last [[lindex $members end] getName]"
}

# ---------------------------------------------------------------- stale hop buffers
# Buffers that the placement repair put on old hops now drive nothing.
set removed 0
set pending $stale_nets
while {[llength $pending]} {
  set next {}
  foreach name [lsort -unique [lmap net $pending {$net getName}]] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend next $input_net
    }
  }
  set pending $next
}
utl::info FLW 978 "$removed stale scan hop buffers removed"
