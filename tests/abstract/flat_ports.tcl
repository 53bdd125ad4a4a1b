# ============================================================================
# flat_ports.tcl : slice pins timed flat with the slices' gates
# ============================================================================
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.txt w]
source $::env(FLAT_ROOT)/tests/flat_timing/session.tcl
source $::env(FLAT_ROOT)/tests/abstract/port_timing.tcl

# ---------------------------------------------------------------- as the model is written
# The slice's views are written with scan enable and test mode free, so
# they are freed here too. CRPR is off on both sides of the comparison.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
sta::set_crpr_enabled 0

# ---------------------------------------------------------------- pins
set rows [write_port_timing $out/ports.tsv $slices]
note "pin rows $rows"

foreach problem $problems { note "ERROR $problem" }
if {[llength $problems]} {
  note "result ERROR"
  close $summary
  exit 2
}
note "run time [expr {([clock milliseconds] - $started) / 1000}] s"
note "result REPORT"
close $summary
exit 0
