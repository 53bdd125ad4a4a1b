# ============================================================================
# def_extensions.tcl : final-stage hook for wire tails in the DEF
# ============================================================================
puts [exec python3 [file join [file dirname [info script]] def_extensions.py] \
  $::env(RESULTS_DIR)/6_final.def $::env(TECH_LEF)]
