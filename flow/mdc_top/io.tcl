# ============================================================================
# io.tcl : pin sides of mdc_top
# ============================================================================
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]

# The spine lies between the placed slice rows, less 1 um each side.
set spine_low  0.0
set spine_high $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mdc_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMax]] < $die_height / 2} {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]] + 1.0)}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]] - 1.0)}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# ---------------------------------------------------------------- west and east
set_io_pin_constraint -region left:$spine_low-$spine_high  -pin_names [port_names west_*]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [port_names east_*]

# ---------------------------------------------------------------- clocks, resets and test
# These enter on the south edge in the channel between the south slices,
# below the sensor and the centre of the clock tree.
set channel_low  [expr {$die_width / 2 - 5.0}]
set channel_high [expr {$die_width / 2 + 5.0}]
set central [concat {clk rst_n sensor_clk sensor_rst_n scan_en test_mode} [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -region bottom:$channel_low-$channel_high -pin_names $central
