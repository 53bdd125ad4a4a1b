# ============================================================================
# global_place_post.tcl : release held nets, then stitch the chains
# ============================================================================

foreach net $::mdc_held_nets {
  $net setDoNotTouch 0
}
foreach inst $::mdc_held_insts {
  $inst setDoNotTouch 0
}

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
