# ============================================================================
# check_power.tcl : stop on a broken grid or a floating supply pin
# ============================================================================

set block [ord::get_db_block]

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      utl::warn FLW 931 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 932 "$floating supply pins are unconnected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::error FLW 933 "grid of $net is broken: $message"
  }
}
utl::info FLW 934 "every supply pin is connected and both grids are whole"
