# ============================================================================
# clock_split.tcl : take macro clock pins off the tree builder
# ============================================================================

# The tree builder puts the slices and all 183 clock gates on one macro
# tree and delays the register tree by some 350 ps to match the slices'
# insertion delay. That chain of delay buffers scales apart from the rest
# of the tree between corners, which left the slices 120 ps early at the
# fast corner. The slices are therefore taken off here and fed after the
# tree is built, each by a buffer of its own at the arrival that their
# Liberty's clock-tree path asks for. The register files are taken off too
# and hung on the register tree.
set block [ord::get_db_block]
set ::register_file_clocks {}
set ::slice_clocks {}
set ::root_clock_loads {}

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      foreach pin_name {wclk rclk} {
        set clock_pin [$inst findITerm $pin_name]
        lappend ::register_file_clocks [list [$inst getName] $pin_name [[$clock_pin getNet] getName]]
        $clock_pin disconnect
      }
    }
    mdc_slice {
      set clock_pin [$inst findITerm clk]
      lappend ::slice_clocks [$inst getName]
      $clock_pin disconnect
    }
  }
}

set root_net [[$block findBTerm clk] getNet]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
      && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend ::root_clock_loads [[$iterm getInst] getName]
  }
}
utl::info FLW 971 "[llength $::register_file_clocks] register-file and [llength $::slice_clocks] slice clock pins set aside, [llength $::root_clock_loads] ungated flops on the root"

# ---------------------------------------------------------------- clock gates
# The placer packs clock gates by their enables, so that the 120 gates of
# the outstanding table sat in one spot and their gated nets overflowed the
# global router there by 190 tracks. Each gate is moved to the centre of the
# flops that it clocks, and the tree step legalizes it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 970 "$moved clock gates moved to the centre of their flops"
