# ============================================================================
# netlist_walk.tcl : walks of the netlist shared by scan stitching and the
#                    clock-join scripts of both levels
# ============================================================================

# The clock of a flop is the port found by walking back from its clock pin
# through clock gates, buffers and inverters.
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input_term [$driver findITerm $input]
      if {$input_term ne "NULL" && [$input_term getNet] ne "NULL"} {
        set port [clock_port [$input_term getNet]]
      }
    }
  }
  set clock_port_of($net) $port
  return $port
}

# The items {object x y}, each next one the nearest to the one before,
# starting from the point (x, y).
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
