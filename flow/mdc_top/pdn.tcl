# ============================================================================
# pdn.tcl : power grid of mdc_top, M1 to M9
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mdc_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  error "pdn: no placed mdc_slice instance"
}

# ---------------------------------------------------------------- core grid
# M5 and M6 feed the rails of the spine and channels. M7 straps cross the
# slices and drop onto their M6 supply pins. M8 and M9 carry power only.
# M9 straps of each rail repeat every 6.25 um, an eighth of the 50 um bump
# pitch, so that three of them lie under every 16 um pad. Offsets are strap
# centres: VDD at 1.75 um puts a VDD pad over the sensor's west half.
# M8 and M9 are as wide as the deck allows for their pitch (1 um spacing
# beside straps over 1 um wide, 2 um at most on M9).
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504

# Static IR analysis feeds the whole current of a slice into its M6 pins at
# the slice's centre column. A VSS and a VDD strap stand astride that column,
# so that neither rail runs more than 0.3 um along its 0.288 um pin. The pair
# is added ahead of the regular straps, because pdngen then leaves out a
# regular strap that would crowd it.
set core_west   [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_width    0.544
set m7_spacing  0.072
set columns {}
foreach inst $slices {
  set box [$inst getBBox]
  set column [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$column ni $columns} {
    lappend columns $column
  }
}
foreach column $columns {
  set offset [expr {$column - $core_west - ($m7_width + $m7_spacing) / 2}]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch 10.0 \
    -offset $offset -number_of_straps 1 -starts_with GROUND
}

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0  -offset 2.728
add_pdn_stripe -grid top -layer M8 -width 1.7   -spacing 1.0   -pitch 5.4   -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.125 -pitch 6.25  -offset 1.75

# Cut pitches keep V6 and V7 arrays at the deck's 45 nm spacing and V8 at
# its spacing in the GDS.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- slices
# Over each slice the M8 pairs follow its supply pins, which come as a VSS
# and a VDD strap side by side. The 1 um gap of each pair is centred between
# the two pins, so that every pin meets M8 within about 1 um up the M7
# straps. Mirrored slices see their pins in the other order, so each
# orientation gets its own grid.
set slice_master [[lindex $slices 0] getMaster]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set pin_rows {}
foreach net {VDD VSS} {
  set centres {}
  foreach mpin [[$slice_master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        lappend centres [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  set centres [lsort -real $centres]
  if {[llength $centres] < 2} {
    error "pdn: mdc_slice has fewer than two $net straps on M6"
  }
  dict set pin_rows $net $centres
}
set pin_pitch [expr {[lindex [dict get $pin_rows VDD] 1] - [lindex [dict get $pin_rows VDD] 0]}]

set m8_width 1.7
set m8_gap   1.0
set orientations {}
foreach inst $slices {
  set orientation [$inst getOrient]
  if {$orientation ni $orientations} {
    lappend orientations $orientation
  }
}
foreach orientation $orientations {
  set mirrored [expr {$orientation in {MX R180}}]
  foreach net {VDD VSS} {
    set centre [lindex [dict get $pin_rows $net] 0]
    if {$mirrored} {
      set centre [expr {$slice_height - $centre}]
    }
    set phase($net) [expr {fmod($centre, $pin_pitch)}]
  }
  set middle [expr {($phase(VDD) + $phase(VSS)) / 2}]
  set offset [expr {fmod($middle - ($m8_gap + $m8_width) / 2 + $pin_pitch, $pin_pitch)}]
  set lower  [expr {$phase(VSS) < $phase(VDD) ? "GROUND" : "POWER"}]

  set grid slice_$orientation
  define_pdn_grid -macro -name $grid -cells mdc_slice -orient $orientation -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M8 -width $m8_width -spacing $m8_gap -pitch $pin_pitch \
    -offset $offset -starts_with $lower
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# ---------------------------------------------------------------- stall buffer
define_pdn_grid -macro -name register_file -cells fakeregfile_128x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}

# ---------------------------------------------------------------- sensor
# The M9 straps above the sensor drop by V8 arrays straight onto its M8
# supply bars, so its pins see the bumps over it without a detour.
define_pdn_grid -macro -name sensor -cells mdc_tsensor -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}
