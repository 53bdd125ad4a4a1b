# ============================================================================
# scan_swap.tcl : replace flip-flops by their scan twins
# ============================================================================

# DFFHQNx1..x3 and SDFHx1..x3 share D, CLK and QN but differ in pin count,
# which swapMaster refuses, so each flop is rebuilt under its own name. Scan
# enable is wired here and scan in when the chains are stitched after global
# placement.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] ne "BLOCK"
      && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    utl::warn FLW 912 "[$inst getName] ([$master getName]) stays out of the chains"
    incr plain
  }
}
utl::info FLW 913 "$swapped flip-flops swapped to scan, $plain left plain"
if {$plain} {
  utl::error FLW 914 "$plain registers have no scan twin"
}
