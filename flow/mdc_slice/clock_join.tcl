# ============================================================================
# clock_join.tcl : hang the macro clock pins on the register tree
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- leaf nets
# A leaf is a net of the built tree that clocks ungated flops, so that a
# macro shares their latency and not that of a clock gate's branch.
set leaves {}
foreach name $::root_clock_loads {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  dict set leaves [$net getName] $net
}

foreach name $::macro_clock_pins {
  set macro     [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best    ""
  dict for {net_name net} $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best    $distance
        set nearest $net
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 972 "no register leaf for $name"
  }
  $clock_pin connect $nearest
  utl::info FLW 973 "$name clocked from [$nearest getName]"
}

# ---------------------------------------------------------------- repair
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
