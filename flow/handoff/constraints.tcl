# ============================================================================
# constraints.tcl : resolved constraints of one mode and corner
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------- constraints
# The slice holds scan off only when the mode is named, as sign-off does.
# Port delays are set against the registers' mean clock arrival, which the
# helper that the SDC sources finds only with the tree marked as built.
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ---------------------------------------------------------------- resolved copy
# The helper's choices are written out as plain -reference_pin options.
# Times stay in ps and loads in fF, the units of the kit's Liberty.
set target $::env(HANDOFF_TARGET)
write_sdc -no_timestamp $target.part
set resolved [open $target.part]
set text [read $resolved]
close $resolved
if {[regexp {at_mean_arrival|/opt/signoff} $text]} {
  utl::error FLW 981 "$target still names the sign-off helper"
}
set written [open $target w]
puts $written "set_units -time ps -capacitance fF"
puts -nonewline $written $text
close $written
file delete $target.part

# Worst slack for the log
report_worst_slack -max
report_worst_slack -min
