# ============================================================================
# netlist.tcl : gate-level netlist of a final database
# ============================================================================
read_db $::env(HANDOFF_ODB)

# Fillers, taps and other cells without a signal pin stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
