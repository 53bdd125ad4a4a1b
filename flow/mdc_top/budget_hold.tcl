# ============================================================================
# budget_hold.tcl : the top's side of the slice port budgets at hold
# ============================================================================
# The top's hold repair times each slice through its Liberty model, whose
# clock-to-output arcs and input hold arcs are the routed slice's own. The
# budget check times the top's side against the budget set instead: an
# output leaves the slice no earlier than the mean register arrival less
# the group's minimum output delay, and an input may arrive no earlier than
# the mean plus the group's minimum input delay. Where the model is slower
# than its budget, a top path can meet hold on the model and still miss its
# side of the budget: on trial t17's first ECO round the flush writeback
# lines missed by 42.5 ps at SS and the flush status outputs by 19.3 ps at
# FF. This file measures each slice pin's top side at the given corners and
# puts delay cells on the top's capture pins (outputs) or ahead of the slice
# pin (inputs) where the side is inside the target, as far as setup slack
# allows.
set ::budget_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $::budget_root flow mdc_slice constraints budgets.tcl]
source [file join $::budget_root flow common mend_hold.tcl]

# The slice's mean register latency at a corner as its own SDC states it,
# the budget check's reference, from the latency file that the slice's
# views step writes for the budgets. The view's own latency file leaves out
# the clock port's driving cell, and read from it the measure of trial a22
# was about 20 ps optimistic on the inputs at SS (the reset input kept
# 6.5 ps by the budget check's script).
proc ::budget_mean {corner} {
  set path [file join $::env(MDC_SLICE_VIEWS) mdc_slice_${corner}_budget.latency]
  if {![file exists $path]} {
    utl::error FLW 943 "budget_hold: no $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {mean_ps ([-0-9.]+)} $text -> mean]} {
    utl::error FLW 943 "budget_hold: no mean_ps in $path"
  }
  return $mean
}

# Earliest arrival of clock clk's paths at a pin at one corner, rising or
# falling, read from the tags of the pin's paths, which name the corner.
proc ::budget_min_arrival {pin corner} {
  get_property $pin arrival_min_rise
  set earliest ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk } [$path tag] -> tag_corner] || $tag_corner ne $corner} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      $paths finish
    }
  }
  return $earliest
}

# Returns a dict: worst, the least top-side margin found at any corner;
# rows, the number of slice pins inside the target; and pads, a dict from
# the name of each pin to delay (a top capture pin or a slice input pin) to
# {pin need}, the ps it lacks at its worst corner.
proc ::budget_hold_short {target corners} {
  set entries [port_budgets [file join $::budget_root signoff mdc_slice.budgets.toml] func]
  set worst ""
  set rows 0
  set pads {}
  foreach corner $corners {
    set mean [::budget_mean $corner]
    foreach place {u_slice0 u_slice1 u_slice2 u_slice3} {
      set clock_arrival [::budget_min_arrival [get_pins $place/clk] $corner]
      if {$clock_arrival eq ""} {
        utl::error FLW 944 "budget_hold: no clock arrival at $place/clk at $corner"
      }
      set reference [expr {$clock_arrival + $mean}]
      foreach entry [lrange $entries 1 end] {
        set direction [expr {[dict exists $entry input_ns] ? "input" : "output"}]
        set earliest [lindex [budget_ps $entry ${direction}_ns] 0]
        set pins [get_pins -quiet -filter "direction == $direction" \
                    [lmap pattern [dict get $entry name] { string cat $place/ $pattern }]]
        foreach pin $pins {
          set arrival [::budget_min_arrival $pin $corner]
          if {$arrival eq ""} {
            continue
          }
          if {$direction eq "input"} {
            # The top's earliest arrival against the budget's.
            set margin [expr {$arrival - ($reference + $earliest)}]
            set name [get_full_name $pin]
            set need [expr {$target - $margin}]
            if {$worst eq "" || $margin < $worst} {
              set worst $margin
            }
            if {$need > 0.0} {
              incr rows
              if {![dict exists $pads $name] || $need > [lindex [dict get $pads $name] 1]} {
                dict set pads $name [list $pin $need]
              }
            }
            continue
          }
          # The model's output leaves later than the budget's by excess, so
          # the top's side is the path's hold slack less the excess.
          set excess [expr {$arrival - ($reference - $earliest)}]
          set short 0
          foreach path [find_timing_paths -from $pin -path_delay min -scenes $corner \
                          -slack_max [expr {$target + $excess}] -group_path_count 1000 \
                          -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            set margin [expr {[get_property $path slack] - $excess}]
            if {$worst eq "" || $margin < $worst} {
              set worst $margin
            }
            if {[get_property $endpoint is_port]} {
              continue
            }
            set name [get_full_name $endpoint]
            set need [expr {$target - $margin}]
            set short 1
            if {![dict exists $pads $name] || $need > [lindex [dict get $pads $name] 1]} {
              dict set pads $name [list $endpoint $need]
            }
          }
          incr rows $short
        }
      }
    }
  }
  return [dict create worst [expr {$worst eq "" ? 0.0 : $worst}] rows $rows pads $pads]
}

# Delay cells on every pin that budget_hold_short names, where the pin's
# setup slack covers them at SS with setup_margin left. cells is a list of
# {master ps_at_FF ps_at_SS}, the smaller first: a pin takes the first kind
# of which three cells cover its need, else three of the last. Returns the
# cells added.
proc ::budget_hold_pad {target corners cells setup_margin prefix} {
  set masters {}
  foreach kind $cells {
    set master [[ord::get_db] findMaster [lindex $kind 0]]
    if {$master eq "NULL"} {
      utl::error FLW 945 "budget_hold: no master [lindex $kind 0]"
    }
    lappend masters $master
  }
  set short [::budget_hold_short $target $corners]
  set added 0
  set padded 0
  set refused 0
  dict for {name entry} [dict get $short pads] {
    lassign $entry pin need
    foreach kind $cells master $masters {
      lassign $kind - cell_ps cell_ss_ps
      set count [expr {int(ceil($need / $cell_ps))}]
      if {$count <= 3} {
        break
      }
    }
    set count [expr {min(3, $count)}]
    set setup_slack [get_property $pin slack_max]
    if {[string is double -strict $setup_slack] && $setup_slack < 1.0e6
        && $setup_slack < $setup_margin + $count * $cell_ss_ps} {
      incr refused
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set first $added
    incr added [::delay_chain $iterm $count $master $prefix $added]
    incr padded
    # delay_chain stands the cells on the pin's cell, which for a slice
    # input is the block's corner: they go to the pin instead.
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set index $first} {$index < $added} {incr index} {
        [[ord::get_db_block] findInst "$prefix$index"] setLocation $x $y
      }
    }
  }
  utl::info FLW 946 [format "budget_hold: least top side %.1f ps, %d slice pins inside %.1f ps; %d cells on %d pins, %d pins without the setup slack" \
    [dict get $short worst] [dict get $short rows] $target $added $padded $refused]
  return $added
}
