# ============================================================================
# parasitics.tcl : wire estimates with the clock tree on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um and would be built too deep for that estimate.
set_wire_rc -clock -layer M5
