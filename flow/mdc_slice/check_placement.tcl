# ============================================================================
# check_placement.tcl : stop on an illegal macro or cell
# ============================================================================

if {[catch {check_placement -verbose} message]} {
  utl::error FLW 941 "placement is illegal: $message"
}
utl::info FLW 942 "placement is legal"
