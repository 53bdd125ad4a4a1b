# ============================================================================
# estimate.tcl : netlist and estimated parasitics of one level
# ============================================================================
# Stands in for extraction until the routed databases exist. The SPEF that it
# writes comes from placement estimates, so every flat result that reads it
# is a dry run.
set kit    $::env(FLOW_HOME)/platforms/asap7
set odb    $::env(FLAT_ODB)
set target $::env(FLAT_TARGET)
set rc     $::env(FLAT_RC)

# ---------------------------------------------------------------- libraries
foreach vt {LVT RVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach lib [glob $kit/lib/NLDM/fakeram*.lib $kit/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $lib
}
read_liberty $::env(FLAT_ROOT)/views/mdc_tsensor_ss.lib

# ---------------------------------------------------------------- design
read_db $odb
set ::env(PLATFORM_DIR) $kit
source $rc

# ---------------------------------------------------------------- outputs
file mkdir $target
# Taps and end caps have no Liberty, and a timer would take them for black
# boxes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isCore] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $target/final.v
estimate_parasitics -placement -spef_file $target/estimated.spef
puts "estimate: [sta::network_leaf_instance_count] instances from $odb"
