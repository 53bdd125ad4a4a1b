# ============================================================================
# check_constraints.tcl : stop on constraints that miss the netlist
# ============================================================================

# The synthesis step is the first to read the SDC, and OpenSTA only warns
# about a name that matches nothing, so its log is searched here.
set synth_log $::env(LOG_DIR)/1_synth.log
if {![file exists $synth_log]} {
  utl::error FLW 921 "$synth_log is missing, so the constraints are unchecked"
}
set log [open $synth_log]
set unmatched {}
foreach line [split [read $log] "\n"] {
  if {[regexp {\[WARNING STA-\d+\] .* not found\.|no valid objects specified} $line]} {
    lappend unmatched $line
  }
}
close $log
foreach line $unmatched {
  puts $line
}
if {[llength $unmatched]} {
  utl::error FLW 922 "[llength $unmatched] SDC objects match nothing"
}

if {![check_setup -verbose]} {
  utl::error FLW 923 "check_setup found unconstrained or unclocked paths"
}
utl::info FLW 924 "constraints match the netlist and check_setup is clean"
