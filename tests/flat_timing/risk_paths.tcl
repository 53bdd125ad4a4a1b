# ============================================================================
# risk_paths.tcl : flat slack of the known timing risks
# ============================================================================
# Exits 0 with the report, and 2 when a pattern matches no cell, a leg has
# no timed path or the session cannot time the design.
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $::env(FLAT_REPORT) w]
source $::env(FLAT_ROOT)/tests/flat_timing/session.tcl

# ---------------------------------------------------------------- queries
# Pairs in FLAT_RISK_RENAME are replaced in every pattern, so that a test
# can stand for a register renamed in the RTL.
set rename [expr {[info exists ::env(FLAT_RISK_RENAME)] ? $::env(FLAT_RISK_RENAME) : {}}]

proc cells {args} {
  set found {}
  foreach pattern $args {
    set pattern [string map $::rename $pattern]
    set matched [get_cells -quiet $pattern]
    if {$matched eq ""} { give_up "pattern $pattern matches no cell" }
    lappend found {*}$matched
  }
  return $found
}

# One path to each endpoint, for setup and hold in one search. A count at
# the limit would mean that endpoints were cut off.
set path_limit 200000
set groups {}
set legs {}
set worst [dict create]
set endpoint_sets [dict create]
set endpoint_counts [dict create]
set endpoint_names [open $out/endpoints.txt w]

proc leg {group name from to} {
  set options [list -path_delay min_max -group_path_count $::path_limit -endpoint_path_count 1]
  if {$from ne ""} { lappend options -from $from }
  if {$to ne ""} { lappend options -to $to }
  set found [find_timing_paths {*}$options]
  if {[llength $found] >= $::path_limit} { give_up "$group, $name: $::path_limit paths, the limit" }

  # Scan-in and scan-enable pins carry only the scan chain in this mode, and
  # their short hold paths would stand in for the risk's own.
  set endpoints [dict create]
  foreach path_end $found {
    set end [get_property $path_end endpoint]
    if {![get_property $end is_port] && [get_property $end lib_pin_name] in {SI SE}} continue
    set side [dict get {max setup min hold} [$path_end min_max]]
    set slack [sta::time_sta_ui [$path_end slack]]
    set start [get_property $path_end startpoint]
    dict set endpoints [get_full_name $end] $end
    dict set ::endpoint_sets $group [get_full_name $end] 1
    foreach key [list [list $group $name] $group] {
      if {![dict exists $::worst $key $side] || $slack < [lindex [dict get $::worst $key $side] 0]} {
        dict set ::worst $key $side [list $slack $start $end]
      }
    }
  }
  if {![dict size $endpoints]} { give_up "$group, $name: no timed path" }
  if {$group ni $::groups} { lappend ::groups $group }
  lappend ::legs [list $group $name]
  dict set ::endpoint_counts [list $group $name] [dict size $endpoints]

  # Bits and slices collapsed, to show at a glance what the query caught
  set kinds [dict create]
  foreach end [dict keys $endpoints] {
    regsub -all {\[[0-9]+\]} $end {[*]} kind
    regsub {^u_slice[0-9]/} $kind {u_slice*/} kind
    regsub {\$[^/]*} $kind {} kind
    dict incr kinds $kind
  }
  puts $::endpoint_names "$group, $name"
  dict for {kind count} $kinds {
    puts $::endpoint_names [format "  %6d  %s" $count $kind]
  }
  return [dict values $endpoints]
}

# ---------------------------------------------------------------- response path
# The starts are the registers in each stage's fan-in, scan chain aside.
# E2 reads the east input's header head and index and the table, and its
# launch reads the credits, the ticket count, the local slot and the reset.
# E3 adds the tickets and the east input's beat queue. Synthesis keeps
# reserved as e3_loc_first, which has the same input.
set e2 [cells u_backend.u_response.e2_* u_backend.u_response.release_index*]
set e3 [cells u_backend.u_response.e3_* u_backend.u_response.fill_* u_backend.u_response.u_e3_gate.*]
set e4 [cells u_backend.u_response.e4_* u_backend.u_response.u_e4_gate.*]
set e5 [cells u_backend.u_response.e5_* u_backend.u_response.west_r* u_backend.u_response.u_e5_gate.*]
set launch [cells u_backend.u_response.rsp_any* u_backend.u_response.rdata_pair* u_backend.u_response.ticket_count* \
  u_backend.u_response.waited* u_backend.u_response.cooldown* u_backend.u_response.loc_request* \
  u_backend.u_response.e3_loc_first* u_reset_sync.sync*]
set east_header [cells u_backend.u_east_in.header_index* u_backend.u_east_in.header_queue* \
  u_backend.u_east_in.header_empty* u_backend.u_east_in.input_header*]
set table [cells u_backend.u_ort.g_entry* u_backend.u_ort.occupied*]
set east_beat [cells u_backend.u_east_in.beat_head* u_backend.u_east_in.beat_tail* u_backend.u_east_in.g_beat*]
set beat_launch [cells u_backend.u_response.rdata_any* u_backend.u_response.ticket_beat* \
  u_backend.u_response.ticket_head* u_backend.u_response.tickets*]
leg response "table read to E2" [concat $east_header $table $e2 $launch] $e2
leg response "E2 to E3" [concat $e2 $launch $beat_launch $east_beat] $e3
leg response "E3 to E4" [cells u_backend.u_response.e3_*] $e4
leg response "E4 to E5" [cells u_backend.u_response.e4_*] $e5

# ---------------------------------------------------------------- fill and writeback
leg "fill and writeback" "slice outputs to the top" \
  [cells u_slice*/u_fwb_queue.fwb_* u_slice*/u_writeback.wb_*] [cells u_backend.*]
leg "fill and writeback" "fill beats to the slices" \
  [cells u_backend.u_response.e3_inverted* u_backend.u_response.fill_*] [cells u_slice*/u_fill.*]
leg "fill and writeback" "pop and pull to the slices" \
  [cells u_backend.u_east_arb.fwb_pop* u_backend.u_east_out.wb_pull*] [cells u_slice*/u_fwb_queue.* u_slice*/u_writeback.*]

# ---------------------------------------------------------------- read-modify-write loop
set s6 [cells u_slice*/u_update.s6_data*]
leg "read-modify-write" "data macros to S6" [cells u_slice*/u_array.g_data*.u_ram] $s6
leg "read-modify-write" "tag compare to S6" [cells u_slice*/u_array.g_tag*.u_ram] $s6
leg "read-modify-write" "bypass to S6" [cells u_slice*/u_update.*] $s6

# The S6 write reaches the data macros, and the tag macros' enable through
# the lookup's stall on a write conflict. Synthesis keeps s6_set as the
# state unit's touch_update_set, which has the same input.
leg "read-modify-write" "S6 write to the macros" \
  [cells u_slice*/u_update.s6_* u_slice*/u_state.touch_update_set*] \
  [cells u_slice*/u_array.g_data*.u_ram u_slice*/u_array.g_tag*.u_ram]

# ---------------------------------------------------------------- hazard check
# The decision registers are those that the compare reaches, the west input's
# pop among them. The second leg takes every path into them from a register
# of the top, since the other terms of the decision come from registers too.
set compare [cells u_frontend.u_hazard.line* u_frontend.u_hazard.valid* u_frontend.u_dispatch.g_probe*.line*]
set decision [leg "hazard check" "compare to decision" $compare [cells u_frontend.u_dispatch.* u_frontend.u_west_in.*]]
leg "hazard check" "every term to decision" [cells u_frontend.* u_backend.*] $decision

# ---------------------------------------------------------------- top inputs
leg "top inputs" "input ports to the top" [all_inputs -no_clocks] ""

close $endpoint_names

# ---------------------------------------------------------------- report
foreach key $legs {
  foreach side {setup hold} {
    if {![dict exists $worst $key $side]} { give_up "[join $key ", "]: no $side path" }
  }
}

proc slack_text {key side} {
  return [format "%+11.1f" [lindex [dict get $::worst $key $side] 0]]
}

note ""
foreach group $groups {
  note "== $group"
  note [format "%-28s %9s %11s %11s" paths endpoints "setup (ps)" "hold (ps)"]
  foreach key $legs {
    lassign $key leg_group name
    if {$leg_group ne $group} continue
    note [format "%-28s %9d %s %s" $name [dict get $endpoint_counts $key] [slack_text $key setup] [slack_text $key hold]]
  }
  note [format "%-28s %9d %s %s" "group" [dict size [dict get $endpoint_sets $group]] [slack_text $group setup] [slack_text $group hold]]
  foreach side {setup hold} {
    lassign [dict get $worst $group $side] slack start end
    note "$side worst from [get_full_name $start]"
    note "[string repeat " " [string length $side]]       to [get_full_name $end]"
  }
  note ""
}

note [format "%-20s %9s %11s %11s" risk endpoints "setup (ps)" "hold (ps)"]
foreach group $groups {
  note [format "%-20s %9d %s %s" $group [dict size [dict get $endpoint_sets $group]] [slack_text $group setup] [slack_text $group hold]]
}
foreach group $groups {
  foreach side {setup hold} {
    set slack [lindex [dict get $worst $group $side] 0]
    if {$slack < 0} { note [format "slack negative: %s %s %.1f ps" $group $side $slack] }
  }
}

# ---------------------------------------------------------------- worst paths
set fields {slew capacitance fanout input_pin}
file delete $out/paths.txt
foreach group $groups {
  foreach {side delay} {setup max hold min} {
    lassign [dict get $worst $group $side] slack start end
    report_checks -path_delay $delay -from $start -to $end -fields $fields -digits 1 >> $out/paths.txt
  }
}

# ---------------------------------------------------------------- result
note [format "run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
foreach problem $problems { note "ERROR $problem" }
if {[llength $problems]} {
  note "result ERROR"
  close $summary
  exit 2
}
note "result REPORT"
close $summary
exit 0
