# ============================================================================
# floorplan.tcl : slices, stall buffer and sensor of mdc_top
# ============================================================================
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Macro origins sit on the M5 and M4 track pitch, so that their pins,
# mirrored or not, land on the top's tracks.
proc on_track {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

proc on_track_below {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ---------------------------------------------------------------- slices
# Slice n lies in row n / 2 (north first) and column n % 2 (west first).
# North slices are placed R0 and south slices MX, so that every pin edge
# faces the spine with the same west-to-east pin order. The pair in a row is
# centred with the widest channel that stays on track and within 12 um, and
# whatever the die has left over lies at its west and east edges.
set margin 2.0
set channel_limit 12.0
set slices [instances_of mdc_slice]
if {[llength $slices] != 4} {
  error "floorplan: expected four mdc_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set west_x [on_track [expr {($die_width - 2 * $slice_width - $channel_limit) / 2}]]
set east_x [on_track_below [expr {$west_x + $slice_width + $channel_limit}]]
if {$west_x < $margin} {
  error "floorplan: slices of $slice_width um and the channel do not fit in $die_width um"
}
set north_y [expr {$die_height - $margin - $slice_height}]
set south_y $margin
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top    $north_y
set channel [expr {$east_x - $west_x - $slice_width}]
if {$channel > $channel_limit} {
  error "floorplan: channel between slices is $channel um, above $channel_limit um"
}

foreach inst $slices {
  set index [string index [$inst getName] end]
  set x [expr {$index % 2 == 0 ? $west_x : $east_x}]
  set y [expr {$index / 2 == 0 ? $north_y : $south_y}]
  set orientation [expr {$index / 2 == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- sensor
# The sensor is centred on the die, with a 5 um placement halo and no
# routing below M7 over its body. Its pins face south onto a 0.6 um strip
# that the blockage leaves open.
set sensors [instances_of mdc_tsensor]
if {[llength $sensors] != 1} {
  error "floorplan: expected one mdc_tsensor, found [llength $sensors]"
}
set sensor [lindex $sensors 0]
set sensor_size [ord::dbu_to_microns [[$sensor getMaster] getWidth]]
set sensor_x [on_track [expr {($die_width - $sensor_size) / 2}]]
set sensor_y [on_track [expr {($die_height - $sensor_size) / 2}]]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

# Rows are cut back to the halo, so that tap and end cells stay out of it
# too. The tap step cuts only the 1 um row halo round every macro.
set halo 5.0
set halo_box [list [expr {$sensor_x - $halo}] [expr {$sensor_y - $halo}] \
                   [expr {$sensor_x + $sensor_size + $halo}] [expr {$sensor_y + $sensor_size + $halo}]]
create_blockage -region $halo_box
lassign [lmap value $halo_box {ord::microns_to_dbu $value}] halo_x0 halo_y0 halo_x1 halo_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $halo_y0 || [$box yMin] >= $halo_y1 || [$box xMax] <= $halo_x0 || [$box xMin] >= $halo_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($halo_x0 - $row_x0) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_width
  }
  set right_start [expr {$row_x0 + (($halo_x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {($row_x1 - $right_start) / $site_width}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
  }
}

# Every layer below M7 is blocked over the whole body, except the pin layer,
# whose blockage starts above the 0.6 um strip that holds the pins.
set pin_layers {}
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend pin_layers [[$shape getTechLayer] getName]
    }
  }
}
set pin_strip 0.6
set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set bottom [expr {$layer_name in $pin_layers ? $sensor_y + $pin_strip : $sensor_y}]
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [ord::microns_to_dbu $sensor_x] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [expr {$sensor_x + $sensor_size}]] [ord::microns_to_dbu [expr {$sensor_y + $sensor_size}]]
}

# ---------------------------------------------------------------- stall buffer
# Both register files stand back to back at the west end of the spine,
# centred on its height. The west one faces the hazard and steering logic
# and the east one, mirrored, faces dispatch.
set register_files [instances_of fakeregfile_128x64]
if {[llength $register_files] != 2} {
  error "floorplan: expected two fakeregfile_128x64, found [llength $register_files]"
}
set rf_master [[lindex $register_files 0] getMaster]
set rf_width  [ord::dbu_to_microns [$rf_master getWidth]]
set rf_height [ord::dbu_to_microns [$rf_master getHeight]]
set rf_x 64.8
set rf_y [on_track [expr {($spine_bottom + $spine_top - $rf_height) / 2}]]
set orientation R0
foreach inst $register_files {
  place_macro -macro_name [$inst getName] -location [list $rf_x $rf_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set rf_x [expr {$rf_x + $rf_width}]
  set orientation MY
}

puts [format "floorplan: die %.1f x %.1f um, slices at x %.3f and %.3f um, spine %.1f to %.1f um, channel %.3f um, sensor at (%.3f, %.3f)" \
  $die_width $die_height $west_x $east_x $spine_bottom $spine_top $channel $sensor_x $sensor_y]

# ---------------------------------------------------------------- scan flip-flops
# The slice's swap serves the top unchanged. It skips the slices, the stall
# buffer and the sensor, since their masters are blocks.
source [file join [file dirname [info script]] .. mdc_slice scan_swap.tcl]
