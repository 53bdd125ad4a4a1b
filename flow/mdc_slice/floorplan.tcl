# ============================================================================
# floorplan.tcl : macro and pin placement of the slice
# ============================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_lx  [expr {double([$core xMin]) / $dbu}]
set core_ly  [expr {double([$core yMin]) / $dbu}]
set core_ux  [expr {double([$core xMax]) / $dbu}]
set core_uy  [expr {double([$core yMax]) / $dbu}]
set m4_pitch 0.048

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc on_site {x origin} {
  set site 0.054
  return [expr {$origin + ceil(($x - $origin) / $site - 1e-6) * $site}]
}

# ---------------------------------------------------------------- columns
# West to east: lookup column with the tag macros, data macros 0 and 1 back
# to back, fill column, data macros 2 and 3 back to back, result and
# writeback column. Each data macro faces the column beside its pin edge.
# The fill column serves two data macros and holds the fill buffers, so it
# is the widest, and the result column takes the rest of the core for its
# 320 pins. No channel is narrower than 23 um, so none needs a blockage.
set data_width   16.72
set lookup_width 38.0
set fill_width   48.0

set data_macros [instances_of fakeram_256x128]
set tag_macros  [instances_of fakeram7_64x28]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 4} {
  utl::error FLW 901 "expected four data and four tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

# The pins sit on M4 tracks only if the macro's origin is on the M4 grid.
set data_y [expr {ceil($core_ly / $m4_pitch - 1e-6) * $m4_pitch}]

set data_0_x [on_site [expr {$core_lx + $lookup_width}] $core_lx]
set data_1_x [on_site [expr {$data_0_x + $data_width}] $core_lx]
set fill_lx  [expr {$data_1_x + $data_width}]
set data_2_x [on_site [expr {$fill_lx + $fill_width}] $core_lx]
set data_3_x [on_site [expr {$data_2_x + $data_width}] $core_lx]
set result_lx [expr {$data_3_x + $data_width}]

# ---------------------------------------------------------------- data macros
place_macro -macro_name [lindex $data_macros 0] -location [list $data_0_x $data_y] -orientation R0
place_macro -macro_name [lindex $data_macros 1] -location [list $data_1_x $data_y] -orientation MY
place_macro -macro_name [lindex $data_macros 2] -location [list $data_2_x $data_y] -orientation R0
place_macro -macro_name [lindex $data_macros 3] -location [list $data_3_x $data_y] -orientation MY

# ---------------------------------------------------------------- tag macros
# Stacked against the west core edge, centred on the core, pins facing east.
# The lowest pin of a tag macro lies 48 nm above its edge, and the M4
# obstruction of the macro below needs 72 nm, so the stack keeps one M4
# pitch between macros. Abutted, each pair left a spacing marker.
set tag_height 6.0
set tag_pitch  [expr {$tag_height + $m4_pitch}]
set tag_y [expr {round((($core_ly + $core_uy) / 2 - 2 * $tag_pitch) / $m4_pitch) * $m4_pitch}]
foreach name $tag_macros {
  place_macro -macro_name $name -location [list $core_lx $tag_y] -orientation MY
  set tag_y [expr {$tag_y + $tag_pitch}]
}

foreach name [concat $data_macros $tag_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------- pins
# Every port lies on the south edge, which faces the spine. The order west
# to east is lookup, fill, result and writeback, the same in all four
# placements because the south slices are mirrored about the x axis.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      utl::error FLW 902 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Each group is spread evenly over its column, on M5 tracks, so that the
# top reaches every pin from the spine with a straight M5 wire.
proc spread_pins {names lx ux} {
  set pitch [expr {($ux - $lx) / [llength $names]}]
  set x     [expr {$lx + $pitch / 2}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $track 0.042] -pin_size {0.024 0.084}
    set x [expr {$x + $pitch}]
  }
}

set lookup_ports [ports_in_order {
  lkp_valid lkp_entry* lkp_set* lkp_tag* lkp_word* lkp_field* lkp_read lkp_update
  lkp_value* lkp_replay lkp_retry lkp_bypass lkp_release lkp_pend* lkp_crd
}]
set fill_ports [ports_in_order {
  clk rst_n scan_en test_mode scan_in* scan_out*
  fill_valid fill_buf* fill_beat fill_data*
}]
set result_ports [ports_in_order {
  res_valid res_entry* res_code* res_value* res_pend* res_read
  inst_valid inst_pend* open_ok flush_start flush_done empty idle
  fwb_valid fwb_write fwb_buf* fwb_line* fwb_pop
  wb_valid wb_pull wb_data*
}]

set pin_margin 1.0
spread_pins $lookup_ports [expr {$core_lx + $pin_margin}] [expr {$data_0_x - $pin_margin}]
spread_pins $fill_ports   [expr {$fill_lx + $pin_margin}] [expr {$data_2_x - $pin_margin}]
spread_pins $result_ports [expr {$result_lx + $pin_margin}] [expr {$core_ux - $pin_margin}]

set placed [llength [concat $lookup_ports $fill_ports $result_ports]]
if {$placed != [llength [get_ports *]]} {
  utl::error FLW 903 "$placed of [llength [get_ports *]] ports have a place on the south edge"
}
