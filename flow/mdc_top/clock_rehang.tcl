# ============================================================================
# clock_rehang.tcl : hang the split leaves' buffers on nearby trunk nets
# ============================================================================
# clock_net_split.tcl drives every copy of a split leaf's buffer from the
# leaf's own trunk net, so that the groups keep the depth of the tree. On
# this top the leaves that the tree builder closed with its leftovers span
# up to 177 um (clknet_leaf_90_clk_regs: 23 sinks over 173.6 um, cut into
# 5 groups, run a04), and that trunk net then runs to every group. In a04
# the copies and leaves on three such trunk nets saw 226 to 290 ps of
# input slew at SS, and their port registers arrived 68 to 92 ps after
# the port registers' mean, against the 55.6 ps that sign-off allows.
#
# Two steps keep those trunk nets short. Before the split, clock_rehang::merge
# gives each register or gate of a leaf that spans more than the split's
# limit to the nearest other leaf of the same clock root whose driver
# arrives within ::clock_rehang_window ps of its own leaf's driver, while
# that leaf stays within the limit and holds fewer than
# ::clock_rehang_sinks sinks; the split then cuts only what is left. After
# the split, clock_rehang::run moves each copy to the trunk net that
# reaches nearest to it among those of the same root whose driver arrives
# within the window of its own trunk's driver. Depth and arrival stay as
# the tree builder made them; only the wires get shorter. A leaf is a clock
# net whose loads are all registers or gates, a trunk one whose loads are
# all buffers of the tree. Sourced from clock_join.tcl, with the
# constraints read and placement estimates made.

namespace eval clock_rehang {}
set ::clock_rehang_window 10.0
set ::clock_rehang_sinks  32

# The net that a clock net's buffer chain starts from: the first net
# upstream whose driver is not a buffer (a clock gate, or the port).
proc clock_rehang::root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc clock_rehang::driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {![llength $pin]} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

# Points of a net that a new load can join: its driver and loads, less
# the given instance.
proc clock_rehang::points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend points [list $x $y]
  }
  return $points
}

proc clock_rehang::reach {points x y} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc clock_rehang::run {masters} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # trunk nets, by root
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[lsearch -exact $masters [[[$iterm getInst] getMaster] getName]] < 0} {
        set trunk 0
        break
      }
    }
    if {!$trunk || !$loads} {
      continue
    }
    set arrival [driver_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    dict lappend trunks [[root $net] getName] [list $net $arrival]
  }

  set moved 0
  set saved 0.0
  foreach inst [$block getInsts] {
    if {![string match clksplit_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      continue
    }
    set own [driver_arrival $net]
    set root [[root $net] getName]
    if {$own eq "" || ![dict exists $trunks $root]} {
      continue
    }
    lassign [$input getAvgXY] - x y
    set best $net
    set best_reach [reach [points $net $inst] $x $y]
    set first_reach $best_reach
    foreach entry [dict get $trunks $root] {
      lassign $entry other arrival
      if {$other eq $net || abs($arrival - $own) > $::clock_rehang_window} {
        continue
      }
      set distance [reach [points $other $inst] $x $y]
      if {$distance ne "" && $distance < $best_reach} {
        set best $other
        set best_reach $distance
      }
    }
    if {$best ne $net} {
      $input disconnect
      $input connect $best
      incr moved
      set saved [expr {$saved + ($first_reach - $best_reach) / double($units)}]
      utl::info FLW 986 [format "%s: from %s to %s, reach %.1f um to %.1f um" [$inst getName] \
        [$net getName] [$best getName] [expr {$first_reach / double($units)}] [expr {$best_reach / double($units)}]]
    }
  }
  utl::info FLW 987 [format "%d split buffers hung on nearer trunk nets, %.0f um of reach saved" $moved $saved]
  return $moved
}

# Half perimeter of the points {x y}.
proc clock_rehang::span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clock_rehang::merge {masters limit_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $units}]

  # leaves: net -> {root arrival sink points}
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $masters [[[$driver getInst] getMaster] getName]] < 0} {
      continue
    }
    set points {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[lsearch -exact $masters [[[$iterm getInst] getMaster] getName]] >= 0} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      lappend points [list $x $y]
    }
    set arrival [driver_arrival $net]
    if {!$leaf || ![llength $points] || $arrival eq ""} {
      continue
    }
    dict set leaves [$net getName] [list $net [[root $net] getName] $arrival $points]
  }

  set moved 0
  set wide 0
  dict for {name entry} $leaves {
    lassign $entry net root arrival points
    if {[llength $points] < 2 || [span $points] <= $limit} {
      continue
    }
    incr wide
    # Sinks far from the leaf's driver go first.
    lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
      }
    }
    foreach sink [lsort -real -decreasing -index 0 $sinks] {
      lassign $sink - iterm x y
      set best ""
      set best_reach ""
      dict for {other other_entry} $leaves {
        lassign $other_entry other_net other_root other_arrival other_points
        if {$other eq $name || $other_root ne $root || abs($other_arrival - $arrival) > $::clock_rehang_window
            || [llength $other_points] >= $::clock_rehang_sinks
            || [span [concat $other_points [list [list $x $y]]]] > $limit} {
          continue
        }
        set distance [reach $other_points $x $y]
        if {$best eq "" || $distance < $best_reach} {
          set best $other
          set best_reach $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign [dict get $leaves $best] other_net other_root other_arrival other_points
      $iterm disconnect
      $iterm connect $other_net
      dict set leaves $best [list $other_net $other_root $other_arrival [concat $other_points [list [list $x $y]]]]
      set left {}
      foreach point $points {
        if {[lindex $point 0] != $x || [lindex $point 1] != $y} {
          lappend left $point
        }
      }
      set points $left
      dict set leaves $name [list $net $root $arrival $points]
      incr moved
      if {[llength $points] < 2 || [span $points] <= $limit} {
        break
      }
    }
    utl::info FLW 988 [format "%s: %d sinks left over %.1f um" $name [llength $points] \
      [expr {[llength $points] > 1 ? [span $points] / double($units) : 0.0}]]
  }
  utl::info FLW 989 "$moved sinks of $wide wide leaves given to nearby leaves"
  return $moved
}
