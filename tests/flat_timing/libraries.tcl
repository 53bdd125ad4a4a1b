# ============================================================================
# libraries.tcl : ASAP7 Liberty of both levels at one corner
# ============================================================================
# The caller sets root and corner and defines need, give_up and note.

# The kit's five families in every threshold voltage that either level uses.
# The macros have typical views only, and the stall-buffer register file
# carries its own derate in the SDC for that reason.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sensor [dict get {SS ss TT tt FF ff} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend libraries $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend libraries $kit/fakeram_256x128.lib $kit/fakeram7_64x28.lib $kit/fakeregfile_128x64.lib
lappend libraries $root/views/mdc_tsensor_$sensor.lib

suppress_msg 1212
foreach library $libraries {
  if {[catch {read_liberty [need $library]} message]} { give_up "read_liberty $library: $message" }
}
unsuppress_msg 1212

# The SDC is written in ps, which holds only while the first Liberty read
# sets the session's units.
if {[sta::unit_scale_abbreviation time] ne "p"} { give_up "the session's time unit is not ps" }
note "libraries [llength $libraries], time unit ps"
