# ============================================================================
# clock_net_split.tcl : split clock nets whose sinks spread too far
# ============================================================================

# The tree builder's sink clustering keeps most clusters within the diameter
# that it is given, but it can close with one cluster of what is left over:
# in run s05 a leaf of the writeback's gated clock held 30 flops over
# 138 um, and 41 clock pins reached 115.6 ps of slew at TT, against 60 ps.
# Such a net is cut here into groups that each span at most the limit, by
# halving its sinks along the longer side of their bounding box. The first
# group keeps the net and its buffer, which moves to the group's centre;
# every other group gets a copy of the buffer, at its centre and driven
# from the same net, so that all groups stay at the same depth of the tree.
# Cells are placed at their centres and legalized by the next
# detailed_placement.

namespace eval clock_net_split {
  variable macro_boxes {}
}

# Half perimeter, in database units, of the box around the items
# {inst x y}.
proc clock_net_split::span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clock gates among the items {iterm x y}.
proc clock_net_split::gates {items} {
  set count 0
  foreach item $items {
    if {[string match ICG* [[[[lindex $item 0] getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Whether the centre of the items lies on a macro, where legalization
# would push the group's buffer off to one side.
proc clock_net_split::on_macro {items} {
  variable macro_boxes
  lassign [centre $items] x y
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

# {axis sorted}: the index of the coordinate along the longer side of the
# items' box (1 for x, 2 for y), and the items sorted along it.
proc clock_net_split::along_longer_side {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  return [list $axis $sorted]
}

# Groups of items, each of a span within the limit, with at most
# gate_limit clock gates and its centre off the macros.
proc clock_net_split::halve {items limit gate_limit} {
  if {[llength $items] < 2 || ([span $items] <= $limit && [gates $items] <= $gate_limit
                               && ![on_macro $items])} {
    return [list $items]
  }
  lassign [along_longer_side $items] axis sorted
  set half   [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit $gate_limit] \
                 [halve [lrange $sorted $half end] $limit $gate_limit]]
}

proc clock_net_split::centre {items} {
  set count [llength $items]
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# {buffer input} of a clock net driven by a buffer of the given masters
# whose input is connected, else empty.
proc clock_net_split::tree_buffer {net masters} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set buffer [$driver getInst]
  if {[lsearch -exact $masters [[$buffer getMaster] getName]] < 0} {
    return {}
  }
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} {
    return {}
  }
  return [list $buffer $input]
}

# Gives each group of {iterm x y} but the first a copy of the net's buffer
# at the group's centre, on a net of its own named <net>_<word>_<n> and
# driven from input; the first group keeps the net, and its buffer moves
# to that group's centre. Cells are legalized by the next
# detailed_placement. Returns the number of copies.
proc clock_net_split::part {net buffer input groups word} {
  set block [ord::get_db_block]
  set master [$buffer getMaster]
  set half_width  [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  lassign [centre [lindex $groups 0]] x y
  $buffer setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
  $buffer setPlacementStatus PLACED
  set added 0
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$net getName]_${word}_$index"
    while {[$block findNet $name] ne "NULL"} {
      incr index
      set name "[$net getName]_${word}_$index"
    }
    set copy [odb::dbInst_create $block $master "clksplit_[string map {. _} $name]"]
    if {$copy eq "NULL"} {
      utl::error FLW 991 "clock buffer for $name could not be made"
    }
    lassign [centre $group] x y
    $copy setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    $copy setPlacementStatus PLACED
    set part [odb::dbNet_create $block $name]
    $part setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $part
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $part
    }
    incr added
  }
  return $added
}

# Splits every clock net that a buffer of one of the given masters drives,
# that clocks at least one register or gate, and whose sinks span more than
# limit_um (half perimeter) or hold more than gate_limit clock gates. With
# mixed 0, a net that also drives buffers of the tree is left alone: its
# buffers would move with the groups and stretch the net above them. With
# avoid_macros 1, a net or group whose sinks centre on a macro is cut as
# well, since its buffer would land beside the macro, as far as the whole
# macro from the sinks across it.
# Returns the number of buffers added.
proc clock_net_split::run {limit_um masters {gate_limit 1000000} {mixed 1} {avoid_macros 0}} {
  variable macro_boxes
  set block [ord::get_db_block]
  set limit [expr {int($limit_um * [$block getDbUnitsPerMicron])}]
  set macro_boxes {}
  if {$avoid_macros} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set added 0
  # A split adds loads to the net above, which the next pass may split.
  for {set pass 0} {$pass < 4} {incr pass} {
    set wide {}
    foreach net [$block getNets] {
      lassign [tree_buffer $net $masters] buffer input
      if {$buffer eq ""} {
        continue
      }
      set sinks {}
      set registers 0
      set buffers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] - x y
          lappend sinks [list $iterm $x $y]
          if {[lsearch -exact $masters [[[$iterm getInst] getMaster] getName]] < 0} {
            incr registers
          } else {
            incr buffers
          }
        }
      }
      # Nets that drive only buffers of the tree are its trunk, which the
      # tree builder laid out by its own rule.
      if {$registers && ($mixed || !$buffers) && [llength $sinks] > 1
          && ([span $sinks] > $limit || [gates $sinks] > $gate_limit || [on_macro $sinks])} {
        lappend wide [list $net $buffer $input $sinks]
      }
    }
    if {![llength $wide]} {
      break
    }
    foreach entry $wide {
      lassign $entry net buffer input sinks
      set groups [halve $sinks $limit $gate_limit]
      incr added [part $net $buffer $input $groups split]
      utl::info FLW 990 [format "%s: %d sinks over %.1f um cut into %d groups" \
        [$net getName] [llength $sinks] \
        [expr {[span $sinks] / double([$block getDbUnitsPerMicron])}] [llength $groups]]
    }
  }
  return $added
}

# Groups of the items {iterm x y}, cut at the widest gap along the longer
# side of their box until each spans at most the limit.
proc clock_net_split::cut_at_gaps {items limit} {
  if {[llength $items] < 2 || [span $items] <= $limit} {
    return [list $items]
  }
  lassign [along_longer_side $items] axis sorted
  set cut    1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut    $index
    }
  }
  return [concat [cut_at_gaps [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [cut_at_gaps [lrange $sorted $cut end] $limit]]
}

# Splits every trunk net of the tree, one that a buffer of the given
# masters drives and whose loads are all buffers of the tree or its
# balancing loads, where those loads span more than limit_um (half
# perimeter). The loads are cut where they lie apart, and every group past
# the first gets a copy of the trunk's buffer at its centre, driven from
# the same net, so that each leaf keeps its depth in the tree and only
# one wire crosses the gap. Run after the leaves are split, whose copies
# hang on the trunk. Returns the number of buffers added.
proc clock_net_split::trunks {limit_um masters} {
  set block [ord::get_db_block]
  set limit [expr {int($limit_um * [$block getDbUnitsPerMicron])}]
  set wide {}
  foreach net [$block getNets] {
    lassign [tree_buffer $net $masters] buffer input
    if {$buffer eq ""} {
      continue
    }
    set loads {}
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      # A balancing load drives nothing; any other load must be a buffer.
      if {$output ne "" && $output ne "NULL"
          && [lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
        set trunk 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm $x $y]
    }
    if {$trunk && [llength $loads] > 1 && [span $loads] > $limit} {
      lappend wide [list $net $buffer $input $loads]
    }
  }
  set added 0
  foreach entry $wide {
    lassign $entry net buffer input loads
    set groups [cut_at_gaps $loads $limit]
    incr added [part $net $buffer $input $groups trunk]
    utl::info FLW 926 [format "%s: %d loads over %.1f um cut into %d groups" \
      [$net getName] [llength $loads] \
      [expr {[span $loads] / double([$block getDbUnitsPerMicron])}] [llength $groups]]
  }
  return $added
}
