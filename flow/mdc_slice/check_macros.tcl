# ============================================================================
# check_macros.tcl : stop on a macro outside the core or overlapping
# ============================================================================

# The cells are not legalized yet, so check_placement would judge them too.
# Macros are checked on their own here, and everything after detailed
# placement.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    utl::warn FLW 951 "$name is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 952 "$name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 953 "$name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 954 "$name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults} {
  utl::error FLW 955 "$faults macro placement faults"
}
utl::info FLW 956 "[llength $macros] macros lie inside the core without overlap"
