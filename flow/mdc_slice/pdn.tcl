# ============================================================================
# pdn.tcl : power grid of the slice, supply pins on M6
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M1 and M2 follow the rows. M5 runs north to south and M6 west to east,
# so that the straps of the top on M7 cross every M6 pin of the slice.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- macros
# The SRAM supply pins are M4 rails across the macro. The M5 straps of the
# core grid pass over them and drop vias at every crossing.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

# A tag macro is 14.6 um wide, so the core grid crossed it with three M5
# straps only, and sign-off took its whole current in at one point. The drop
# there was 1.34% against 0.67% anywhere else. M5 straps at a quarter of the
# core pitch tie its rails to the M6 straps above.
define_pdn_grid -name tag -voltage_domains CORE -macro \
  -cells fakeram7_64x28 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe  -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
