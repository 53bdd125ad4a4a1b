# ============================================================================
# eco_vt.tcl : the routed top's last setup misses, by threshold voltage
# ============================================================================
# Routing an ECO round moves setup at SS by tens of ps (a26: +17.9 ps
# legalized to -44.2 ps routed in round 1, +19.1 to -13.1 ps in round 2,
# +16.7 to -2.1 ps in round 3), since the router takes every signal net
# again from its guide. A round that only repairs a few ps would therefore
# cost more than it mends. This stage reads the last round's routed
# database on its own extraction and swaps cells on the paths that miss
# setup at SS from RVT to LVT. The two flavours share one layout (see
# ::eco_layout in eco.tcl), so no cell moves and no wire changes, and the
# extraction stays the database's own. Registers, clock cells and the
# hardened blocks are left as they are.
#
# A swap that leaves a hold endpoint at SS or FF below zero is undone, and
# all of them where a slice pin falls inside the ECO's budget margin. The database goes on, swapped
# or not; sign-off judges it. Nothing missing: it is passed on unchanged.

# eco.tcl reads the database and defines the measures; its steps run only
# for their own step names.
set ::env(MDC_TOP_ECO_STEP) vt
source [file join [file dirname [info script]] eco.tcl]

# Paths are swapped until every endpoint keeps this much at SS.
set vt_target_ps 5.0
# At most this many passes over the failing paths.
set vt_passes 4

::eco_step start
::eco_parasitics $::env(MDC_TOP_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MDC_TOP_SDC)
set before [::eco_measure "last round"]

proc ::vt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}L]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Cells of the data path of each endpoint short of the target at SS.
proc ::vt_candidates {target} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch]
          || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[::vt_twin $master] ne ""} {
        dict set cells [$inst getName] 1
      }
    }
    lappend endpoints [list [get_full_name [get_property $path endpoint]] \
                         [get_property $path slack] [dict keys $cells]]
  }
  return $endpoints
}

proc ::vt_hold_ok {} {
  foreach corner {slow fast} {
    if {[lindex [::eco_worst min $corner] 0] < 0.0} {
      return 0
    }
  }
  return 1
}

# The timer re-prices the nets of a swapped cell on their own (the ECO saw
# a swapped gate's net at 4.3 fF for 15.5 fF routed, probe p21), and in
# trial v01 three swaps read +106.2 ps on an endpoint at -2.1 ps. Each pass
# therefore swaps, then reads the extraction again, which is still the
# database's own, before it judges setup and hold.
set swapped {}
set undone 0
if {[dict get $before setup_slow] >= $vt_target_ps} {
  utl::info FLW 904 [format "eco_vt: setup %.1f ps at SS, nothing to swap" [dict get $before setup_slow]]
} else {
  for {set pass 1} {$pass <= $vt_passes} {incr pass} {
    set endpoints [::vt_candidates $vt_target_ps]
    if {![llength $endpoints]} {
      break
    }
    set changed {}
    foreach entry $endpoints {
      lassign $entry endpoint slack cells
      set count 0
      foreach name $cells {
        if {[dict exists $swapped $name] || [dict exists $changed $name]} {
          continue
        }
        set inst [[ord::get_db_block] findInst $name]
        set old [$inst getMaster]
        set twin [::vt_twin $old]
        if {$twin eq "" || ![$inst swapMaster $twin]} {
          continue
        }
        dict set changed $name [$old getName]
        incr count
      }
      utl::info FLW 905 [format "eco_vt: pass %d: %s at %.1f ps, %d cells of its path to LVT" \
        $pass $endpoint $slack $count]
    }
    if {![dict size $changed]} {
      utl::info FLW 905 "eco_vt: pass $pass: no RVT cell left on the failing paths"
      break
    }
    ::eco_parasitics $::env(MDC_TOP_ECO_SPEF)
    if {[::vt_hold_ok]} {
      set swapped [dict merge $swapped $changed]
      set now [::eco_worst max slow]
      utl::info FLW 906 [format "eco_vt: pass %d: %d cells swapped, setup SS %.1f ps (%d)" \
        $pass [dict size $changed] {*}$now]
    } else {
      dict for {name old} $changed {
        [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $old]
      }
      ::eco_parasitics $::env(MDC_TOP_ECO_SPEF)
      incr undone [dict size $changed]
      utl::info FLW 907 "eco_vt: pass $pass: [dict size $changed] swaps undone for hold"
      break
    }
  }
}
# The slices' budgets at hold, once for all swaps (the measure takes
# about 210 s on twelve threads): where a slice pin falls inside the ECO's
# margin, every swap is undone.
if {[dict size $swapped]} {
  set budget [::budget_hold_short $::eco_budget_clean $::env(CORNERS)]
  utl::info FLW 910 [format "eco_vt: least top side of the slice budgets at hold %.1f ps, %d slice pins inside %.1f ps" \
    [dict get $budget worst] [dict get $budget rows] $::eco_budget_clean]
  if {[dict get $budget rows] > 0} {
    dict for {name old} $swapped {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $old]
    }
    ::eco_parasitics $::env(MDC_TOP_ECO_SPEF)
    incr undone [dict size $swapped]
    set swapped {}
  }
}
set after [::eco_measure "threshold swapped"]
utl::info FLW 908 [format "eco_vt: %d cells swapped from RVT to LVT, %d swaps undone; setup SS %.1f to %.1f ps" \
  [dict size $swapped] $undone [dict get $before setup_slow] [dict get $after setup_slow]]
if {[dict get $after setup_slow] < 0.0} {
  utl::warn FLW 909 [format "eco_vt: setup still misses at SS (%.1f ps on %d endpoints); the database goes on for sign-off to judge" \
    [dict get $after setup_slow] [dict get $after setup_slow_endpoints]]
}
set handle [open $::env(MDC_TOP_VT_LIST) w]
dict for {name old} $swapped {
  puts $handle "$name $old"
}
close $handle
write_db $::env(MDC_TOP_VT_DB)
::eco_step written
