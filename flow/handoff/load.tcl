# ============================================================================
# load.tcl : one level at one corner with its parasitics
# ============================================================================
set corner $::env(HANDOFF_CORNER)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------- libraries
foreach lib [glob $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_{211120,220122}.lib.gz] {
  read_liberty $lib
}

# OpenSTA passes no rising edge through an ICG cell whose enable is held
# at 1, so in shift mode the gated registers would drop out of the mean
# clock arrival and the helper would pick another reference register than
# sign-off does. Run-time copies drop the clock pin's 'when' condition.
file mkdir $::env(HANDOFF_SCRATCH)
foreach source [glob $nldm/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${corner}_nldm_220123.lib] {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set copy $::env(HANDOFF_SCRATCH)/[file tail $source]
  set handle [open $copy w]
  puts -nonewline $handle [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {}]
  close $handle
  read_liberty $copy
}

foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}

# ---------------------------------------------------------------- design
read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
