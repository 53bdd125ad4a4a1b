# ============================================================================
# scan_stitch.tcl : stitch scan chains by location and clock
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set band   [expr {10 * 0.27 * [$block getDbUnitsPerMicron]}]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# The level's configuration gives the chain plan: each clock port with the
# indices of the scan ports whose chains it clocks.
set chain_ports $::env(SCAN_CHAIN_PLAN)

proc port_buffer {block buffer name location} {
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

source [file join [file dirname [info script]] netlist_walk.tcl]

# ---------------------------------------------------------------- chain members
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $clock]} {
    utl::error FLW 971 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $clock [list $inst $x $y]
}

dict for {clock ports} $chain_ports {
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 972 "no scan flip-flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $flops_of $clock]]
  set chains [llength $ports]
  set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

  # The flops are cut into groups west to east, and each group is walked in
  # bands of ten rows, alternately east and west, so that every hop is short.
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port_index [lindex $ports $chain]
    set members {}
    foreach flop [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
      lassign $flop inst x y
      set row_band [expr {int($y / $band)}]
      set key [expr {$row_band % 2 ? -$x : $x}]
      lappend members [list $inst $row_band $key]
    }
    set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]

    # A chain must not end on the first stage of a synchronizer, so such a
    # flop found last changes place with the one before it.
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [regexp {sync[^.]*\.meta(\[\d+\])?$} [[lindex $members $last 0] getName]]} {
      set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
      incr last -1
    }

    # ---------------------------------------------------------------- scan in
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    set first   [lindex $members 0 0]
    set input   [port_buffer $block $buffer "scan_in_buffer_$port_index" [$first getLocation]]
    set in_net  [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_port_$port_index"]
      $scan_in connect $in_net
    }
    [$input findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$port_index"]
    [$input findITerm Y] connect $previous

    # ---------------------------------------------------------------- chain
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # ---------------------------------------------------------------- scan out
    # The RTL ties scan_out low, and the port may already have a buffer from
    # the flow. Either way the tie goes, and the last flop drives the port
    # through a buffer.
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    set port_net [$scan_out getNet]
    set tie_net  $port_net
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tie_net [[[$iterm getInst] findITerm A] getNet]
        [[$iterm getInst] findITerm A] connect $previous
      }
    }
    if {$tie_net eq $port_net} {
      set last_flop [lindex $members end 0]
      set output [port_buffer $block $buffer "scan_out_buffer_$port_index" [$last_flop getLocation]]
      $scan_out disconnect
      set port_net [odb::dbNet_create $block "scan_out_buffered_$port_index"]
      $scan_out connect $port_net
      [$output findITerm A] connect $previous
      [$output findITerm Y] connect $port_net
    }
    set ties  {}
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$tie_net getBTerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 973 "chain $port_index on $clock: [llength $members] flops, last [[lindex $members end 0] getName]"
  }
}
