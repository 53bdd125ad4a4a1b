# ============================================================================
# pdn.tcl : power grid of mdc_top, M1 to M9
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M5 and M6 feed the rails of the spine and channels. M7 straps cross the
# slices and drop onto their M6 supply pins. M8 and M9 carry power only.
# M9 straps of each rail repeat every 6.25 um, an eighth of the 50 um bump
# pitch, so that three of them lie under every 16 um pad. Offsets are strap
# centres: VDD at 1.75 um puts a VDD pad over the sensor's west half.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0  -offset 2.728
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 6.4   -pitch 16.0  -offset 3.2
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.525 -pitch 6.25  -offset 1.75

# Cut pitches keep V6 and V7 arrays at the deck's 45 nm spacing and V8 at
# its spacing in the GDS.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- slices
define_pdn_grid -macro -name slice -cells mdc_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------- stall buffer
define_pdn_grid -macro -name register_file -cells fakeregfile_128x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}

# ---------------------------------------------------------------- sensor
# The M9 straps above the sensor drop by V8 arrays straight onto its M8
# supply bars, so its pins see the bumps over it without a detour.
define_pdn_grid -macro -name sensor -cells mdc_tsensor -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}

