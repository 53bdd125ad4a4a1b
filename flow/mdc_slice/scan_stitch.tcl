# ============================================================================
# scan_stitch.tcl : stitch the four scan chains by location
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 4
set band   [expr {10 * 0.27 * [$block getDbUnitsPerMicron]}]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc port_buffer {block buffer name location} {
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# ---------------------------------------------------------------- chain members
# The flops are cut into four groups west to east, and each group is walked
# in bands of ten rows, alternately east and west, so that every hop is short.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members {}
  foreach flop [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lassign $flop inst x y
    set row_band [expr {int($y / $band)}]
    set key [expr {$row_band % 2 ? -$x : $x}]
    lappend members [list $inst $row_band $key]
  }
  set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]

  # ---------------------------------------------------------------- scan in
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set first   [lindex $members 0 0]
  set input   [port_buffer $block $buffer "scan_in_buffer_$chain" [$first getLocation]]
  [$input findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input findITerm Y] connect $previous

  # ---------------------------------------------------------------- chain
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # ---------------------------------------------------------------- scan out
  # The RTL ties scan_out low, and the port may already have a buffer from
  # the flow. Either way the tie goes, and the last flop drives the port
  # through a buffer.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set tie_net  $port_net
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tie_net [[[$iterm getInst] findITerm A] getNet]
      [[$iterm getInst] findITerm A] connect $previous
    }
  }
  if {$tie_net eq $port_net} {
    set last   [lindex $members end 0]
    set output [port_buffer $block $buffer "scan_out_buffer_$chain" [$last getLocation]]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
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
  utl::info FLW 961 "chain $chain: [llength $members] flops"
}

# ---------------------------------------------------------------- checks
if {![check_setup -verbose]} {
  utl::error FLW 962 "check_setup found unconstrained or unclocked paths after stitching"
}
