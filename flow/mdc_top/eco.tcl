# ============================================================================
# eco.tcl : repair, routing and measures of the routed top's ECO
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MDC_TOP_ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set step $::env(MDC_TOP_ECO_STEP)
set ::eco_dir [file dirname [file normalize [info script]]]
# The round of the ECO names its files and the cells and nets that it adds
# (eco for the first, eco2 for the second), so that a later round's names
# never meet an earlier round's.
set ::eco_tag $::env(MDC_TOP_ECO_TAG)
set ::eco_hold_cells 0
source [file join [file dirname [info script]] .. common mend_hold.tcl]
source [file join [file dirname [info script]] budget_hold.tcl]

# ---------------------------------------------------------------- measures
# Every figure is read on the extracted wires: setup at SS, hold at SS and
# FF, and port skew at SS, TT and FF. Clock pins are held to 60 ps at every
# corner loaded, which at SS is stricter than the TT that sign-off judges.
set clock_slew_limit 60.0
# The tree's own buffers are held to 120 ps at their inputs: in a04 the
# buffers below three trunk nets saw 226 to 290 ps at SS, and their port
# registers came 68 to 92 ps after the port registers' mean; one long net
# of the ungated tree (below wire31466) brought the west input's data gate
# 167 ps of slew, and its 250 write-data registers came 56 to 67 ps late
# at TT and FF, against sign-off's 55.6 ps.
set ::eco_trunk_slew_limit 120.0
set ::eco_clock 0

# Margins of the repairs. The full reroute moved hold by up to 16 ps and
# setup by up to 17 ps against the placement estimates of the repaired nets
# (run t06e: hold FF +10.1 ps estimated, -5.9 ps routed; setup -72.6 ps
# estimated, -89.3 ps routed), so each repair aims 20 ps past its limit.
set ::eco_setup_margin 20.0
set ::eco_hold_margin  20.0
set ::eco_hold_cell    HB4xp67_ASAP7_75t_R
set ::eco_hold_cell_ps 15.0
# An HB4xp67 on a routed hold path took 106.5 and 123.9 ps at SS in run
# a05e, where 60 ps had been allowed and the endpoint then missed setup by
# 55.9 ps.
set ::eco_hold_cell_ss_ps 125.0
# The top's side of each slice pin's minimum budget (budget_hold.tcl) is
# mended to this margin in the ECO's view, with BUFx2 (about 12 ps at FF
# and 60 ps at SS) or, for a larger need, HB4xp67 cells (about 40 ps at FF
# and 135 ps at SS; 41.7 and 138.5 ps on a18's slice), so that the budget
# check keeps its 10 ps.
set ::eco_budget_target  20.0
# A routed round counts as clean with every pin 10 ps or more on the top's
# side in this measure, which counts the SDC's 8 ps of hold uncertainty
# that the budget check leaves to the slice's side.
set ::eco_budget_clean   10.0
# At setup the model's input arcs are the slice's own, which leave the top
# more time than the budget set at the fill inputs (trial t17's first round:
# 764.1 ps at a fill pin against the budget's 757 ps, met on the model).
# The setup repairs therefore count this much more uncertainty at the
# slices' clock pins, which time every slice input: the slice's own margin
# on its fill and scan inputs' maximum is 54.3 and 46.2 ps (trial a21), and
# with 30 ps trial a22's first round left the scan inputs 2.8 ps of the
# top's side. Every other input group kept 115 ps or more of the top's
# side there.
set ::eco_budget_setup_ps 50.0
set ::eco_budget_cells   {{BUFx2_ASAP7_75t_R 12.0 60.0} {HB4xp67_ASAP7_75t_R 40.0 135.0}}
# Clock buffers of the capture skew step, about 15 ps a stage at SS, six
# at most. The step aims 45 ps past the limit on the routed wires.
set ::eco_skew_cell    BUFx2_ASAP7_75t_L
set ::eco_skew_cell_ps 15.0
set ::eco_skew_margin  45.0
set ::eco_skew_stages  6
# Port clock buffers, three at most: a fourth would hold a port register
# 60 ps later, past the port-skew aim from the other side.
set ::eco_port_clock_stages 3
# A BUFx2 stage at TT and FF, scaled from the 15 ps at SS by the Liberty
# delays of the cell with one register's load (24.8, 18.2 and 14.1 ps at a
# 20 ps input slew and 2.88 fF).
set ::eco_port_clock_stage_ps [dict create slow 15.0 typ 11.0 fast 8.5]

proc ::eco_step {label} {
  set now [clock seconds]
  if {$::eco_clock} {
    utl::info FLW 990 "eco: $label, [expr {$now - $::eco_clock}] s"
  }
  set ::eco_clock $now
}

# A path object is freed by the next search, so its slack is read at once.
proc ::eco_worst {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  return [list $slack [llength $failing]]
}

proc ::eco_slow_clock_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# Input pins of the tree's buffers whose slew passes the limit: a slow
# edge there makes every register below the buffer late.
proc ::eco_slow_clock_buffers {limit} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [get_property $pin slew_max] > $limit} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Registers on a path from an input port or to an output port, by their
# names in the database, which keep the escapes of bus indices: keyed by
# the timing names, registers such as u_east_in.g_beat[4].data[66] were
# not found, took capture-skew chains, and missed port skew by 82.3 ps at
# SS (trial a09).
proc ::eco_port_registers {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  return $registers
}

# A point 2 um outside a block's outline, across its edge nearest to
# (x, y). A buffer placed on the pin itself lies inside the block, and the
# last legalization moved such buffers away from their pins after the slew
# repair had judged their input nets: in run a05e two of them reached 628
# and 616 ps at their inputs.
proc ::eco_outside_block {inst x y} {
  set box [$inst getBBox]
  set step [ord::microns_to_dbu 2.0]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                  [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc ::eco_drives_clock_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Data input pins of the hardened blocks whose slew passes the limit, which
# their timing models do not state.
proc ::eco_slow_block_inputs {limit} {
  set found {}
  foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        lappend found [list $pin $slew]
      }
    }
  }
  return $found
}

# Port skew: sign-off holds the clock of each register on a path from or
# to a port within 5% of the period of its clock's mean arrival at the
# top's registers (55.6 ps at 900 MHz), at every corner. The measure takes
# the latest arrival at each corner loaded (SS, TT and FF): measured at SS
# alone, a15's routed result read 47.3 ps where sign-off read 54.8 ps at FF
# on u_west_in.wdq_data[158], clocked late. On trial a11's routed result
# it read u_east_out.west_beat_inverted[148] 62.6 ps before the mean at SS
# where sign-off read 59.2 ps (59.0 against 56.2 ps on a12's), so it aims
# ::eco_port_skew_margin inside the limit.
set ::eco_port_skew_share  0.05
set ::eco_port_skew_margin 8.0

# Latest rising arrival of a clock at a pin for each corner, read from the
# tags of the pin's paths, which name the corner and the clock. Reading
# the pin's arrival first brings the search up to date after an edit.
proc ::eco_corner_arrivals {pin clock} {
  get_property $pin arrival_max_rise
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] || $name ne $clock} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {![dict exists $arrivals $corner] || $arrival > [dict get $arrivals $corner]} {
      dict set arrivals $corner $arrival
    }
  }
  $paths finish
  return $arrivals
}

# Returns a dict: worst, the largest distance from the mean at any corner;
# corners, that distance for each corner; room, the least room left to the
# limit, and rooms, that room for each corner; means, each clock's mean
# arrival for each corner; over, the number of port registers past the aim
# at some corner; and past, each of those as a list of its database name,
# timing cell, clock, the aim, and its distances and arrivals by corner.
proc ::eco_port_skew {} {
  if {![info exists ::eco_port_names]} {
    set ::eco_port_names [::eco_port_registers]
  }
  set registers {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *DF*"] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || ![string is double -strict [get_property $pin arrival_max_rise]]} {
      continue
    }
    set clock [get_full_name $clocks]
    set cell [get_cells -of_objects $pin]
    lappend registers [list [[sta::sta_to_db_inst $cell] getName] $cell $clock [::eco_corner_arrivals $pin $clock]]
  }
  set sums {}
  set counts {}
  foreach entry $registers {
    lassign $entry - - clock arrivals
    dict for {corner arrival} $arrivals {
      dict set sums $clock $corner [expr {([dict exists $sums $clock $corner] ? [dict get $sums $clock $corner] : 0.0) + $arrival}]
      dict set counts $clock $corner [expr {([dict exists $counts $clock $corner] ? [dict get $counts $clock $corner] : 0) + 1}]
    }
  }
  set means {}
  dict for {clock corners} $sums {
    dict for {corner sum} $corners {
      dict set means $clock $corner [expr {$sum / [dict get $counts $clock $corner]}]
    }
  }
  set worst 0.0
  set room 1.0e6
  set by_corner {}
  set room_by_corner {}
  foreach corner $::env(CORNERS) {
    dict set by_corner $corner 0.0
    dict set room_by_corner $corner 1.0e6
  }
  set past {}
  foreach entry $registers {
    lassign $entry name cell clock arrivals
    if {![dict exists $::eco_port_names $name]} {
      continue
    }
    set limit [expr {$::eco_port_skew_share * [get_property [get_clocks $clock] period]}]
    set aim [expr {$limit - $::eco_port_skew_margin}]
    set distances {}
    set outside 0
    dict for {corner arrival} $arrivals {
      set distance [expr {$arrival - [dict get $means $clock $corner]}]
      dict set distances $corner $distance
      set worst [expr {max($worst, abs($distance))}]
      dict set by_corner $corner [expr {max([dict get $by_corner $corner], abs($distance))}]
      set room [expr {min($room, $limit - abs($distance))}]
      dict set room_by_corner $corner [expr {min([dict get $room_by_corner $corner], $limit - abs($distance))}]
      if {abs($distance) > $aim} {
        set outside 1
      }
    }
    if {$outside} {
      lappend past [list $name $cell $clock $aim $distances $arrivals]
    }
  }
  return [dict create worst $worst corners $by_corner room $room rooms $room_by_corner means $means \
            over [llength $past] past $past]
}

# The port registers furthest past the port-skew aim, early and late.
proc ::eco_port_skew_report {past} {
  set early {}
  set late {}
  foreach entry $past {
    lassign $entry name - - aim distances
    foreach {corner distance} $distances {
      if {$distance < -$aim} {
        lappend early [list $name [expr {-$distance - $aim}] $corner]
      } elseif {$distance > $aim} {
        lappend late [list $name [expr {$distance - $aim}] $corner]
      }
    }
  }
  foreach side {early late} {
    foreach entry [lrange [lsort -real -decreasing -index 1 [set $side]] 0 4] {
      lassign $entry name excess corner
      utl::info FLW 957 [format "eco: port register %s %.1f ps %s past the aim at %s" $name $excess $side $corner]
    }
  }
}

proc ::eco_measure {label} {
  set figures {}
  set text ""
  if {"slow" in $::env(CORNERS) && "fast" in $::env(CORNERS)} {
    foreach {name delay corner} {setup_slow max slow hold_slow min slow hold_fast min fast} {
      lassign [::eco_worst $delay $corner] slack count
      dict set figures $name $slack
      dict set figures ${name}_endpoints $count
    }
    foreach corner {slow fast} {
      set report $::env(REPORTS_DIR)/6_0_${::eco_tag}_electrical_$corner.rpt
      report_check_types -max_slew -max_capacitance -violators -scenes $corner > $report
      set handle [open $report]
      dict set figures electrical_$corner [regexp -all {VIOLATED} [read $handle]]
      close $handle
    }
    append text [format "setup SS %7.1f ps (%d), hold SS %6.1f ps (%d), hold FF %6.1f ps (%d), electrical SS %d FF %d, " \
      [dict get $figures setup_slow] [dict get $figures setup_slow_endpoints] \
      [dict get $figures hold_slow] [dict get $figures hold_slow_endpoints] \
      [dict get $figures hold_fast] [dict get $figures hold_fast_endpoints] \
      [dict get $figures electrical_slow] [dict get $figures electrical_fast]]
  }
  dict set figures clock_pins [llength [::eco_slow_clock_pins $::clock_slew_limit]]
  dict set figures slice_inputs [llength [::eco_slow_block_inputs 320.0]]
  set skew [::eco_port_skew]
  dict set figures port_skew [dict get $skew worst]
  dict set figures port_skew_registers [dict get $skew over]
  dict set figures port_skew_room [dict get $skew room]
  set by_corner {}
  dict for {corner distance} [dict get $skew corners] {
    dict set figures port_skew_$corner $distance
    dict set figures port_skew_room_$corner [dict get $skew rooms $corner]
    lappend by_corner [format "%s %.1f" $corner $distance]
  }
  append text "clock pins over $::clock_slew_limit ps at $::env(CORNERS): [dict get $figures clock_pins], "
  append text [format "port skew %s ps (%d past %.0f ps inside the limit), " [join $by_corner ", "] \
    [dict get $skew over] $::eco_port_skew_margin]
  append text "slice input pins over 320 ps: [dict get $figures slice_inputs]"
  utl::info FLW 991 [format "eco: %-22s %s" $label $text]
  return $figures
}

proc ::eco_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Parasitics of an edited database: the routed wires' SPEF for every net
# whose pins and cells are as they were when ::eco_pins_before was taken,
# and the placement estimate for every other net. OpenSTA replaces all of
# a corner's parasitics, estimates too, at each read_spef, so both kinds go
# into one file (spef_merge.py) from the routed SPEF and a SPEF of the
# estimates (estimate_parasitics -spef_file). Read whole, the routed SPEF
# gave a changed net its old wire and loads (a split trunk kept the cap of
# all its former loads, and hold at FF, repaired to +20.0 ps in the ECO,
# routed at -30.4 ps in trial a05f); read without the changed nets, it left
# them with no wire at all (trial a07: an input port's net at 0.00 fF of
# wire for 8.89 fF estimated).
proc ::eco_reread {} {
  set changed {}
  set now [::eco_net_pins]
  dict for {name terms} $::eco_pins_before {
    if {![dict exists $now $name] || [dict get $now $name] ne $terms} {
      lappend changed $name
    }
  }
  dict for {name terms} $now {
    if {![dict exists $::eco_pins_before $name]} {
      lappend changed $name
    }
  }
  set stem $::env(RESULTS_DIR)/6_0_${::eco_tag}
  set list ${stem}_changed_nets.txt
  set handle [open $list w]
  puts $handle [join $changed "\n"]
  close $handle
  set merge [file join $::eco_dir .. common spef_merge.py]

  # The estimate writes one file for each corner when several are loaded.
  foreach old [glob -nocomplain ${stem}_estimate*.spef] {
    file delete $old
  }
  estimate_parasitics -placement -spef_file ${stem}_estimate.spef
  set written [lsort [glob -nocomplain ${stem}_estimate*.spef]]
  utl::info FLW 981 "eco: [llength $changed] changed nets; estimates in [join [lmap f $written {file tail $f}] {, }]"
  foreach corner $::env(CORNERS) {
    if {[llength $written] == 1} {
      set estimate [lindex $written 0]
    } else {
      set estimate [lsearch -inline -glob $written "*_$corner.spef"]
      if {$estimate eq ""} {
        error "eco: no estimate for the corner $corner among [join $written {, }]"
      }
    }
    set merged ${stem}_merged_$corner.spef
    utl::info FLW 981 "eco: $corner: [exec python3 $merge $::env(MDC_TOP_ECO_SPEF) $estimate $list $merged]"
    read_spef -corner $corner $merged
    file delete $merged
  }
  file delete {*}$written
}

# A net is routed again when one of its pins joins or leaves it, or when a
# cell on it changes layout, place or orientation. Cells that differ only in
# threshold voltage share one layout.
proc ::eco_layout {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
}

proc ::eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [::eco_layout [$inst getMaster]] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# ---------------------------------------------------------------- shift-mode hold
# The functional constraints take rst_n and sensor_rst_n as asynchronous and
# time no hold from them; in scan shift the tester drives them synchronously
# and sign-off times them as data (run t06e: rst_n to u_reset_sync.meta at
# -40.5 ps at FF in shift). OpenSTA here holds one mode a session, so this
# step reads the routed top under the shift constraints alone and lists each
# endpoint that misses hold by the margin there, at its worst corner. The
# repair step gives delay cells to those that the functional constraints
# leave without a hold check, and checks their functional setup slack.
if {$step eq "shift"} {
  ::eco_parasitics $::env(MDC_TOP_ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MDC_TOP_SHIFT_SDC)
  set worst {}
  foreach corner $::env(CORNERS) {
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::eco_hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach entry $found {
      lassign $entry pin slack
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  set handle [open $::env(MDC_TOP_ECO_SHIFT) w]
  dict for {pin slack} $worst {
    puts $handle [list $pin $slack]
  }
  close $handle
  utl::info FLW 995 "eco: [dict size $worst] endpoints within $::eco_hold_margin ps of a shift-mode hold miss"
}

# Hold repair at every corner loaded. The platform bars the HB delay cells
# with every other *xp* cell; they are freed for hold repair alone, which
# needs delay rather than drive. repair_timing stops short of the margin
# (RSZ-0064) where a path has no setup slack to give at its own margin.
# Endpoints still 5 ps or more inside the margin get delay cells for the
# rest, four at most, where their setup slack covers the cells at SS
# (::eco_setup_room). Endpoints that repair_timing leaves a fraction of a
# ps short are not mended: counted from the margin itself, 2,221 of them
# took a delay cell each in a trial on a05's base.
# Hold cells keep off paths within the setup margin: with none, round 1 on
# a15's base put 6,536 of them in and legalization took setup from +1.2 to
# -30.1 ps through two of them in series (diagnostic p01); with the margin,
# 160 and 165 went in and hold still ended at +20.0 ps at FF (p02, p21).
proc ::eco_repair_hold {label} {
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin -repair_tns 100 -verbose
  set_dont_use [get_lib_cells HB*]
  set first_cell $::eco_hold_cells
  set short {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$::eco_hold_margin - 5.0}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
        dict set short $name [list $pin $slack]
      }
    }
  }
  set mended 0
  dict for {name entry} $short {
    lassign $entry pin slack
    if {[get_property $pin is_port]} {
      continue
    }
    set cells [expr {min(4, int(ceil(($::eco_hold_margin - $slack) / $::eco_hold_cell_ps)))}]
    if {![::eco_setup_room $pin $cells]} {
      continue
    }
    ::eco_delay_pin [sta::sta_to_db_pin $pin] $cells
    incr mended
  }
  utl::info FLW 989 "eco: [expr {$::eco_hold_cells - $first_cell}] delay cells on $mended of [dict size $short] endpoints inside the hold margin"
  ::eco_step $label
  ::eco_measure $label
}

# Whether a pin's setup slack covers the given number of delay cells at
# SS and the setup margin. The check stood at 100 ps of setup slack for up
# to four cells, and on a05's base the mend then took setup from -0.7 to
# -99.4 ps.
proc ::eco_setup_room {pin cells} {
  set setup_slack [get_property $pin slack_max]
  if {![string is double -strict $setup_slack] || $setup_slack > 1.0e6} {
    return 1
  }
  return [expr {$setup_slack >= $::eco_setup_margin + $cells * $::eco_hold_cell_ss_ps}]
}

# The slices' clock pins take the SDC's setup uncertainty plus
# ::eco_budget_setup_ps while the setup repairs run, and the SDC's alone for
# every measure.
proc ::eco_budget_setup {state} {
  set uncertainty 30.0
  if {$state eq "on"} {
    set uncertainty [expr {$uncertainty + $::eco_budget_setup_ps}]
  }
  set_clock_uncertainty -setup $uncertainty [get_pins u_slice*/clk]
}

# Delay cells ahead of one input pin (::delay_chain of mend_hold.tcl).
proc ::eco_delay_pin {iterm cells} {
  set master [[ord::get_db] findMaster $::eco_hold_cell]
  incr ::eco_hold_cells [::delay_chain $iterm $cells $master ${::eco_tag}_hold_ $::eco_hold_cells]
}

# The SDC holds the test ports at 0, which hides their trees from the slew
# repair. The case analysis is lifted while slew is repaired, so that the
# test_mode tree to the clock gates' SE pins is buffered too.
proc ::eco_repair_slew {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Chains of clock buffers ahead of registers' clock pins. groups maps
# "NET COUNT" to the clock pins of one leaf that want COUNT stages; they
# share chains two to a chain, each chain at its members' centre, its
# cells and nets named PREFIX_N. Returns the buffers and chains made.
proc ::eco_clock_chains {groups prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_skew_cell]
  set buffers 0
  set chains 0
  dict for {key iterms} $groups {
    set count [lindex $key end]
    for {set first 0} {$first < [llength $iterms]} {incr first 2} {
      set members [lrange $iterms $first [expr {$first + 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set source [[lindex $members 0] getNet]
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer_name "${prefix}_$buffers"
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set net [odb::dbNet_create $block "${buffer_name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set source $net
        incr buffers
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $source
      }
      incr chains
    }
  }
  return [list $buffers $chains]
}

# ---------------------------------------------------------------- repair
# Extraction rewrites every wire of the database it runs on (see
# eco_extract.tcl), so the routed wires were extracted in a session of
# their own. Nets that the repairs change get placement estimates, while
# every other net keeps its extracted wire: the estimates are made first,
# so that the resizer has a source for the changed nets, and the SPEF then
# replaces them on every net it names.
if {$step eq "repair"} {
  ::eco_step start
  estimate_parasitics -placement
  ::eco_parasitics $::env(MDC_TOP_ECO_SPEF)

  # The SDC's port delays follow the built tree.
  set ::clock_tree_built 1
  read_sdc $::env(MDC_TOP_SDC)
  ::eco_step "extracted and constrained"
  set routed [::eco_measure routed]
  set handle [open $::env(RESULTS_DIR)/6_0_${::eco_tag}_routed.figures w]
  puts $handle $routed
  close $handle
  ::eco_step measured

  # A round whose routed database misses nothing that the ECO measures,
  # keeps half the port-skew margin at every corner, and has no port
  # register behind a skew chain, has nothing to repair. Clock pins count
  # at the typical corner here, as in sign-off: the steps below still aim
  # at 60 ps at SS and FF, but in run a23 three or four pins stayed over it
  # at SS after every round and made all four rounds run. The port clock
  # step leaves port registers a few ps past its aim, since taking loads
  # off a leaf makes the leaf's other registers earlier (48 of them by up
  # to 2.4 ps in trial a14, a fifth round on a12's result), so a round is
  # clean with half the margin left. It passes the database on as it read
  # it, and its routing step too.
  # The top's side of the slice budgets at hold.
  set budget [::budget_hold_short $::eco_budget_clean $::env(CORNERS)]
  utl::info FLW 978 [format "eco: routed: least top side of the slice budgets at hold %.1f ps, %d slice pins inside %.1f ps" \
    [dict get $budget worst] [dict get $budget rows] $::eco_budget_clean]
  ::eco_step "budgets measured"
  set handle [open $::env(MDC_TOP_ECO_TYPICAL)]
  set typical [read $handle]
  close $handle
  utl::info FLW 977 [format "eco: routed: clock pins over %.1f ps at typ: %d, port skew typ %.1f ps (room %.1f ps)" \
    $::clock_slew_limit [dict get $typical clock_pins] [dict get $typical port_skew_typ] \
    [dict get $typical port_skew_room_typ]]
  set clean [expr {[dict get $budget rows] == 0
                   && [dict get $routed setup_slow] >= 0.0 && [dict get $routed hold_slow] >= 0.0
                   && [dict get $routed hold_fast] >= 0.0 && [dict get $routed electrical_slow] == 0
                   && [dict get $routed electrical_fast] == 0 && [dict get $typical clock_pins] == 0
                   && [dict get $routed slice_inputs] == 0
                   && [dict get $routed port_skew_room] >= $::eco_port_skew_margin / 2.0}]
  if {$clean} {
    foreach name [dict keys [::eco_port_registers]] {
      set clock_iterm [[$block findInst $name] findITerm CLK]
      if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"
          && [string match *_skew_*_net [[$clock_iterm getNet] getName]]} {
        set clean 0
        break
      }
    }
  }
  set handle [open $::env(RESULTS_DIR)/6_0_${::eco_tag}_repair.txt w]
  puts $handle [expr {$clean ? "clean" : "repaired"}]
  close $handle
  if {$clean} {
    # A copy keeps its source's date; make judges the new file by today's.
    file copy -force $::env(MDC_TOP_ECO_DB) $::env(RESULTS_DIR)/6_0_${::eco_tag}_grt.odb
    file mtime $::env(RESULTS_DIR)/6_0_${::eco_tag}_grt.odb [clock seconds]
    utl::info FLW 979 "eco: $::eco_tag: the routed database misses nothing; passed on unchanged"
    # The flow runs this file at the top level, where return is refused.
    exit 0
  }

  # incremental routing
  remove_fillers
  source [file join [file dirname [info script]] global_route.tcl]
  global_route -start_incremental -allow_congestion
  set pins_before [::eco_net_pins]
  set ::eco_pins_before $pins_before
  set layouts_before {}
  foreach inst [$block getInsts] {
    dict set layouts_before [$inst getName] [::eco_layout [$inst getMaster]]
  }
  ::eco_step "fillers removed"

  # slice inputs
  # A slice's timing model sets no transition limit on its input pins, so
  # repair_design leaves a long wire into one as it is. The top drove
  # scan_in[0] of u_slice0 at 412 ps over 42 fF, and flat timing then read
  # -34.1 ps inside the slice (run a04). Each slice input pin that its net
  # reaches at over 80% of the cells' 320 ps gets a buffer at the pin, whose
  # own input the slew repair below then holds to the limit.
  set input_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set buffered_inputs 0
  foreach entry [::eco_slow_block_inputs 256.0] {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name "${::eco_tag}_slice_in_$buffered_inputs"
    set buffer [odb::dbInst_create $block $input_buffer $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[::eco_outside_block [$iterm getInst] $x $y]
    $buffer setPlacementStatus PLACED
    utl::info FLW 988 "eco: [get_full_name $pin] reached [format %.1f $slew] ps, buffered at the pin"
    incr buffered_inputs
  }
  # New nets ahead of the first repair leave the parasitics inconsistent
  # (EST-0104 in repair_design), so the estimates and the extraction of
  # the unchanged nets are read again. The incremental global route that
  # began above leaves them inconsistent too: in a third round, with no
  # slice input to buffer and so no read, repair_design stopped on
  # EST-0104 (trial a11).
  ::eco_reread
  ::eco_step "slice inputs buffered"

  # slew repair
  ::eco_repair_slew
  ::eco_step "slew repaired"
  ::eco_measure "slew repaired"

  # slice outputs without arcs
  # Outputs that a slice holds constant (fwb_buf with one line buffer) have
  # no arc in its timing model, and repair_design leaves the nets that they
  # drive as they are. Routed 176 um from slice 1 to the east arbiter,
  # fwb_buf[2] reached 342 ps at its flop against the cells' 320 ps (runs
  # t06 and t06e). Each such net whose loads come within 20% of that limit
  # gets a buffer at the slice's pin, placed there and legalized later.
  set slice_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set buffered 0
  set outputs {}
  foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend outputs $pin
      }
    }
  }
  foreach pin $outputs {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst < 256.0} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    lassign [$iterm getAvgXY] found x y
    set name "${::eco_tag}_slice_out_$buffered"
    set buffer [odb::dbInst_create $block $slice_buffer $name]
    set output [odb::dbNet_create $block "${name}_net"]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 998 "eco: [$net getName] from [get_full_name $pin] reached [format %.1f $worst] ps, buffered at its pin"
    incr buffered
  }
  ::eco_step "slice outputs buffered"

  # clock pin slew
  # The gated leaves of the outstanding table were routed round the crowded
  # spine, up to 37 fF of wire for a 30 um cluster, and a BUFx24 driver then
  # still gives 255 ps at the far flops. Each such leaf gives its loads
  # beyond the median distance from the driver to a copy of the driver,
  # placed at their centre and driven from the driver's own input net, so
  # that the slow part of the wire is driven again at the same depth of the
  # tree. A buffer driven from the leaf itself (runs t06e to a04) put its
  # loads one stage late: in a04 the clock gate of u_ort.g_entry[107] came
  # 31 ps later behind it, and its scan input then missed hold by 8.0 ps at
  # FF. A leaf that a clock gate drives has no such input net; its far
  # loads get a buffer below the gate as before. Trunk nets whose buffers
  # see over ::eco_trunk_slew_limit at their inputs are split the same way.
  set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set split 0
  set copies 0
  set leaves {}
  foreach pin [concat [::eco_slow_clock_pins $clock_slew_limit] [::eco_slow_clock_buffers $::eco_trunk_slew_limit]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
  foreach net $leaves {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      utl::warn FLW 992 "eco: clock net [$net getName] has no driver or a single load, left as routed"
      continue
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set driver_inst [$driver getInst]
    set driver_input [$driver_inst findITerm A]
    set source "NULL"
    if {$driver_input ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
      set source [$driver_input getNet]
    }
    set name ${::eco_tag}_clock_split_$split
    if {$source ne "NULL"} {
      set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
      [$buffer findITerm A] connect $source
      incr copies
    } elseif {[::eco_drives_clock_buffers $net]} {
      utl::warn FLW 982 "eco: clock net [$net getName] drives buffers of the tree and has no buffer to copy, left as routed"
      continue
    } else {
      set buffer [odb::dbInst_create $block $clock_buffer $name]
      [$buffer findITerm A] connect $net
    }
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $leaf
    }
    # A copy stands beside the driver it copies, so that the net above
    # gains no wire and the copy drives the far loads' wire itself. Placed
    # at the far loads' centre on a05's base, the copy of wire31466 drew
    # its input over the trunk and took 123.7 ps at FF (run a05e), which
    # put the west input's data gate late. A buffer below a gate stands at
    # the far loads' centre.
    if {$source ne "NULL"} {
      $buffer setLocation {*}[$driver_inst getLocation]
    } else {
      $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    }
    $buffer setPlacementStatus PLACED
    incr split
  }
  utl::info FLW 993 "eco: $split clock leaves split, $copies of them by a copy of their driver"

  # The slice outputs' buffers and the split leaves are new nets, and
  # their former nets lost loads.
  ::eco_reread
  ::eco_step "clock leaves split"
  ::eco_measure "clock leaves split"

  # capture skew
  # Estimates do not hold for the outstanding table's read: in a04 the
  # setup repair left every path into u_response.e2_payload at or over its
  # 20 ps margin on placement estimates of the nets it changed, and the
  # routed paths came out at -51.5 ps, their launch register
  # u_east_in.header_index on a leaf 105 ps later than the capture's at SS.
  # So before any repair, on the routed wires, each register that misses
  # setup gets buffers ahead of its own clock pin, up to ::eco_skew_margin
  # and ::eco_skew_stages at most, each counted at ::eco_skew_cell_ps, as
  # long as the paths that it launches keep the setup margin plus 30 ps
  # and the hold slack at the same pin keeps the hold margin: a pin that
  # short paths reach too cannot be repaired for hold without losing the
  # setup that the skew won (RSZ-0064 on a05's base, 29 endpoints at FF).
  # Registers of one leaf that want the same delay share a chain, two to
  # a chain: a BUFx2 with four flip-flops gave 63.8 ps of clock slew at TT
  # in run a05e, against 60 ps. Port registers, whose clock sign-off holds within 55.6 ps of
  # their mean (trial d01 skewed 100 of them, and their input ports then
  # missed hold by up to 70 ps at FF), clock gates and the slices are
  # left to the repair. The setup repair then has less to do, and the hold
  # repair sees the later captures.
  if {![info exists ::eco_port_names]} {
    set ::eco_port_names [::eco_port_registers]
  }
  set port_registers $::eco_port_names

  # port registers behind a skew chain
  # A port register that an earlier round put behind a capture-skew chain
  # goes back to the chain's source net, and chain buffers left without
  # loads are removed.
  set unskewed 0
  set removed 0
  foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set net [$clock_iterm getNet]
    if {![string match *_skew_*_net [$net getName]]} {
      continue
    }
    set source $net
    while {[string match *_skew_*_net [$source getName]]} {
      set driver ""
      foreach iterm [$source getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "eco: skew net [$source getName] has no driver"
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    $clock_iterm disconnect
    $clock_iterm connect $source
    incr unskewed
    while {[string match *_skew_*_net [$net getName]] && [llength [$net getITerms]] == 1} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set net $above
    }
  }
  if {$unskewed > 0} {
    ::eco_reread
  }
  utl::info FLW 980 "eco: $unskewed port registers taken off skew chains, $removed chain buffers removed"
  set short {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend short [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set groups {}
  set skewed_cells {}
  foreach entry $short {
    lassign $entry name slack
    set pin [get_pins $name]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $skewed_cells [$inst getName]]} {
      continue
    }
    if {[dict exists $port_registers [$inst getName]]} {
      utl::info FLW 984 [format "eco: %s at %.1f ps left to the repair: a port register" $name $slack]
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    # A register behind an earlier round's chain keeps that chain: the
    # stages of two rounds would pass ::eco_skew_stages.
    if {[string match *_skew_*_net [[$clock_iterm getNet] getName]]} {
      utl::info FLW 984 [format "eco: %s at %.1f ps left to the repair: skewed in an earlier round" $name $slack]
      continue
    }
    dict set skewed_cells [$inst getName] 1
    set launched ""
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set out_slack [get_property $output slack_max]
      if {[string is double -strict $out_slack] && ($launched eq "" || $out_slack < $launched)} {
        set launched $out_slack
      }
    }
    set wanted [expr {int(ceil(($::eco_skew_margin - $slack) / $::eco_skew_cell_ps))}]
    set room [expr {$launched eq "" ? $::eco_skew_stages : int(floor(($launched - $::eco_setup_margin - 30.0) / $::eco_skew_cell_ps))}]
    set hold_slack [get_property $pin slack_min]
    set hold_room [expr {[string is double -strict $hold_slack] && $hold_slack < 1.0e6
                         ? int(floor(($hold_slack - $::eco_hold_margin) / $::eco_skew_cell_ps)) : $::eco_skew_stages}]
    set count [expr {min($::eco_skew_stages, $wanted, $room, $hold_room)}]
    if {$count < 1} {
      utl::info FLW 984 [format "eco: %s at %.1f ps left to the repair: launched paths at %s ps" $name $slack $launched]
      continue
    }
    dict lappend groups "[[$clock_iterm getNet] getName] $count" $clock_iterm
    utl::info FLW 984 [format "eco: %s at %.1f ps: %d clock buffers, launched paths at %s ps" $name $slack $count $launched]
  }
  lassign [::eco_clock_chains $groups ${::eco_tag}_skew] skew_buffers chains
  if {$skew_buffers > 0} {
    ::eco_reread
  }
  utl::info FLW 983 "eco: $skew_buffers clock buffers in $chains chains ahead of [dict size $skewed_cells] registers short of setup"
  ::eco_step "capture skewed"
  ::eco_measure "capture skewed"

  # port clocks
  # Port registers whose clock comes earlier than the mean by more than the
  # port-skew aim at some corner get buffers ahead of their own clock pins,
  # up to ::eco_port_clock_stages, as long as no corner then comes later
  # than the aim and the paths that they launch keep the setup margin plus
  # 30 ps as in the capture skew step. The hold repair below then sees the
  # later captures of their input paths. Sign-off found
  # u_east_out.west_beat_inverted[148] early by 59.2 ps at SS in trial a11
  # and by 56.2 ps in a12, against 55.6 ps; in trial a14 this step gave 57
  # early port registers 31 buffers and the routed result read 49.3 ps
  # here. The chains are named portclk, so that the step that takes port
  # registers off capture-skew chains leaves them. A register early at one
  # corner and late at another is reported and left.
  set skew [::eco_port_skew]
  set means [dict get $skew means]
  ::eco_port_skew_report [dict get $skew past]
  set early {}
  set late {}
  foreach entry [dict get $skew past] {
    lassign $entry name cell clock aim distances
    set lowest [tcl::mathfunc::min {*}[dict values $distances]]
    set highest [tcl::mathfunc::max {*}[dict values $distances]]
    if {$lowest < -$aim && $highest > $aim} {
      utl::warn FLW 956 [format "eco: port register %s %.1f ps early and %.1f ps late, left" $name [expr {-$lowest}] $highest]
    } elseif {$lowest < -$aim} {
      lappend early $entry
    } else {
      lappend late $entry
    }
  }
  set groups {}
  set delayed 0
  foreach entry $early {
    lassign $entry name cell clock aim distances
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set launched ""
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set out_slack [get_property $output slack_max]
      if {[string is double -strict $out_slack] && ($launched eq "" || $out_slack < $launched)} {
        set launched $out_slack
      }
    }
    set wanted 0
    set room [expr {$launched eq "" ? $::eco_port_clock_stages : int(floor(($launched - $::eco_setup_margin - 30.0) / $::eco_skew_cell_ps))}]
    dict for {corner distance} $distances {
      set stage [dict get $::eco_port_clock_stage_ps $corner]
      set wanted [expr {max($wanted, int(ceil((-$distance - $aim) / $stage)))}]
      set room [expr {min($room, int(floor(($aim - $distance) / $stage)))}]
    }
    set count [expr {min($::eco_port_clock_stages, $wanted, $room)}]
    if {$count < 1} {
      utl::warn FLW 958 [format "eco: early port register %s left: %d stages wanted, room for %d, launched paths at %s ps" \
        $name $wanted $room $launched]
      continue
    }
    dict lappend groups "[[$clock_iterm getNet] getName] $count" $clock_iterm
    incr delayed
  }
  lassign [::eco_clock_chains $groups ${::eco_tag}_portclk] port_buffers port_chains

  # Port registers that come late leave their leaf for a copy of its
  # buffer, placed beside it and driven from its input net, as in the
  # clock pin slew step, so that both leaves drive less load at the same
  # depth of the tree. Moved one by one to other leaves or to the net
  # above, 27 late write-data registers loaded those nets, and the port
  # registers came later still, up to 71.8 ps at FF (run e21). Where every
  # load of a leaf is late, its far half goes to the copy. A register
  # behind a port clock chain goes up one stage of it instead, and a chain
  # buffer left without loads is removed.
  set late_leaves {}
  foreach entry $late {
    set clock_iterm [[$block findInst [lindex $entry 0]] findITerm CLK]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
      dict lappend late_leaves [[$clock_iterm getNet] getName] $clock_iterm
    }
  }
  set moved 0
  set copies 0
  set unchained 0
  dict for {leaf_name iterms} $late_leaves {
    set leaf [$block findNet $leaf_name]
    set driver ""
    set loads 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
        || [[$driver findITerm A] getNet] eq "NULL" || $loads < 2} {
      utl::warn FLW 955 "eco: [llength $iterms] late port registers on $leaf_name left: no buffer drives it, or it has one load"
      continue
    }
    set source [[$driver findITerm A] getNet]
    if {[string match *_portclk_*_net $leaf_name]} {
      set target $source
    } else {
      if {[llength $iterms] >= $loads} {
        set box [$driver getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set ranked {}
        foreach iterm $iterms {
          set box [[$iterm getInst] getBBox]
          lappend ranked [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}] $iterm]
        }
        set iterms [lmap entry [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
      }
      set target [odb::dbNet_create $block ${::eco_tag}_port_split_${copies}_net]
      $target setSigType CLOCK
      set copy [odb::dbInst_create $block [$driver getMaster] ${::eco_tag}_port_split_$copies]
      [$copy findITerm A] connect $source
      [$copy findITerm Y] connect $target
      $copy setLocation {*}[$driver getLocation]
      $copy setPlacementStatus PLACED
      incr copies
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
    set net $leaf
    while {[string match *_portclk_*_net [$net getName]] && [llength [$net getITerms]] == 1} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr unchained
      set net $above
    }
  }
  if {$port_buffers > 0 || $moved > 0} {
    ::eco_reread
  }
  utl::info FLW 959 [format "eco: port skew %.1f ps, %d port registers past the aim; %d clock buffers in %d chains ahead of %d early ones; %d late ones on %d copies of their leaf buffers, %d chain buffers removed" \
    [dict get $skew worst] [dict get $skew over] $port_buffers $port_chains $delayed $moved $copies $unchained]
  ::eco_port_skew_report [dict get [::eco_port_skew] past]
  ::eco_step "port clocks mended"
  ::eco_measure "port clocks mended"

  # setup
  # Every failing endpoint is repaired: the router takes every signal net
  # again from its guide anyway (see the routing step), so a changed net
  # costs no more routing than an unchanged one. No buffer is removed: the
  # incremental global router then joins the two nets' routes, finds none
  # on a routed net and stops (GRT-0703).
  ::eco_budget_setup on
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  ::eco_budget_setup off
  ::eco_step "setup repaired"
  ::eco_measure "setup repaired"

  # setup on the routed wires again
  # The resizer prices the nets of every cell that it changes on the
  # placement estimate, and a cell that only changed its threshold voltage
  # keeps its routed wires here. On a15's base it swapped the dispatch
  # decode gate's OR3 driver and read its enable net at 4.3 fF, where the
  # route around the register files holds 15.5 fF: setup +14.1 ps after the
  # repair read -32.6 ps on the routed wires, before any cell moved (trial
  # p21). The parasitics are therefore read again and setup repaired once
  # more, which left +13.9 ps on the routed wires there.
  ::eco_reread
  ::eco_measure "setup on routed wires"
  ::eco_budget_setup on
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  ::eco_budget_setup off
  ::eco_reread
  ::eco_step "setup repaired again"
  ::eco_measure "setup repaired again"

  # hold
  ::eco_repair_hold "hold repaired"


  # shift-mode hold
  # Endpoints from the shift step that the functional constraints time for
  # hold were repaired above with the functional margin. The others get
  # enough delay cells for the margin, where their functional setup slack
  # covers the cells at SS.
  set first_cell $::eco_hold_cells
  set handle [open $::env(MDC_TOP_ECO_SHIFT)]
  set shift_list [split [string trim [read $handle]] "\n"]
  close $handle
  set mended 0
  foreach entry $shift_list {
    lassign $entry name shift_slack
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name, named by the shift step"
    }
    set hold_slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {[string is double -strict $hold_slack] && $hold_slack < 1.0e6} {
      continue
    }
    set cells [expr {int(ceil(($::eco_hold_margin - $shift_slack) / $::eco_hold_cell_ps))}]
    if {![::eco_setup_room $pin $cells]} {
      utl::warn FLW 996 "eco: $name misses shift-mode hold by [expr {-$shift_slack}] ps but has $setup_slack ps of functional setup slack, left"
      continue
    }
    ::eco_delay_pin [sta::sta_to_db_pin $pin] $cells
    incr mended
  }
  utl::info FLW 997 "eco: [expr {$::eco_hold_cells - $first_cell}] delay cells on $mended shift-mode hold endpoints of [llength $shift_list] listed"
  ::eco_step "shift-mode hold repaired"

  # the slice budgets at hold
  # Delay cells where the top's side of a slice pin's minimum budget is
  # inside the target (budget_hold.tcl), on the parasitics of the edits.
  ::eco_reread
  ::budget_hold_pad $::eco_budget_target $::env(CORNERS) $::eco_budget_cells $::eco_setup_margin \
    ${::eco_tag}_budget_
  # The pads' nets have no parasitics after the read above, and the slew
  # repair then stops with EST-0104 (trial a22), so they are read again.
  ::eco_reread
  ::eco_step "slice budgets mended"

  # slew again
  # Delay cells on long nets break the slew limit (run t06e: hold34957/Y at
  # 372 ps, driving 57 um to a port's input buffer), so slew is repaired
  # once more after hold.
  ::eco_repair_slew
  ::eco_step "slew repaired after hold"
  ::eco_measure "slew repaired after hold"

  # hold again
  # That slew repair resizes and buffers nets of hold paths too: on a04's
  # base with the capture skew step it took hold at FF from 20.0 ps to
  # 3.9 ps. Hold is therefore repaired once more, with the same margin.
  ::eco_repair_hold "hold repaired again"

  # legalization
  # Cells that kept their layout are locked, so that only new and resized
  # cells move. Those keep one site clear on each side, so that the access
  # patterns that the router found for the locked cells' pins stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $layouts_before $name] && [dict get $layouts_before $name] eq [::eco_layout [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dpl::set_padding_inst $inst 1 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  ::eco_step "legalized"
  # The figures on legal places, for comparison with the routed ones.
  ::eco_reread
  ::eco_measure "legalized"

  # changed nets
  set rerouted 0
  dict for {name terms} [::eco_net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  utl::info FLW 994 "eco: [llength $locked] cells locked, $rerouted changed nets to route again"
  global_route -end_incremental -allow_congestion
  ::eco_step "routed globally"

  # The router runs in a session of its own from this database, so that a
  # stop on one pin is retried from the same start.
  write_db $::env(RESULTS_DIR)/6_0_${::eco_tag}_grt.odb
}

# ---------------------------------------------------------------- routing
# Routed again from its own database, the top stops the router on pins of
# nets that kept their wires, touched by the ECO or not (DRT-1231): the
# access points found again for such a pin lie outside the tile in which
# its old wire meets it. In the mode full every signal net therefore loses
# its wire and keeps its guide. In the mode incremental each stop lists the
# pin's cell in 6_0_<round>_stops.txt, and the next attempt removes the wires
# of that cell and of its neighbours.
set repair_file $::env(RESULTS_DIR)/6_0_${::eco_tag}_repair.txt
if {$step eq "route" && [file exists $repair_file]} {
  set handle [open $repair_file]
  set outcome [string trim [read $handle]]
  close $handle
  if {$outcome eq "clean"} {
    file copy -force $::env(MDC_TOP_ECO_DB) $::env(RESULTS_DIR)/6_0_${::eco_tag}_filled.odb
    file mtime $::env(RESULTS_DIR)/6_0_${::eco_tag}_filled.odb [clock seconds]
    utl::info FLW 979 "eco: $::eco_tag: nothing repaired, the routed database passed on"
    exit 0
  }
}
if {$step eq "route"} {
  ::eco_step start
  source [file join [file dirname [info script]] global_route.tcl]
  set stops_file $::env(RESULTS_DIR)/6_0_${::eco_tag}_stops.txt
  set stops {}
  if {[file exists $stops_file]} {
    set handle [open $stops_file]
    set stops [split [string trim [read $handle]] "\n"]
    close $handle
  }

  # wires to remove
  set cleared {}
  if {$::env(MDC_TOP_ECO_ROUTE) eq "full"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend cleared $net
      }
    }
  } else {
    set margin [ord::microns_to_dbu 1.0]
    foreach name $stops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name, named by an earlier stop"
      }
      set box [$inst getBBox]
      set x_min [expr {[$box xMin] - $margin}]
      set y_min [expr {[$box yMin] - $margin}]
      set x_max [expr {[$box xMax] + $margin}]
      set y_max [expr {[$box yMax] + $margin}]
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < $x_min || [$other xMin] > $x_max || [$other yMax] < $y_min || [$other yMin] > $y_max} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $cleared $net] < 0} {
            lappend cleared $net
          }
        }
      }
    }
  }
  foreach net $cleared {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 994 "eco: route $::env(MDC_TOP_ECO_ROUTE), [llength $stops] cells named by earlier stops, [llength $cleared] nets lose their wires"

  # detailed routing
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_${::eco_tag}_drc.rpt \
    -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins]} {
      set handle [open $stops_file a]
      foreach {line pin} $pins {
        puts $handle [file dirname $pin]
      }
      close $handle
    }
    error "eco: detailed routing stopped: $message"
  }
  ::eco_step "routed in detail"
  set markers [drt::detailed_route_num_drvs]
  if {$markers > 0} {
    error "eco: detailed routing left $markers violations"
  }
  if {![design_is_routed]} {
    error "eco: detailed routing left unrouted nets"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_${::eco_tag}_antennas.log

  # fill
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/6_0_${::eco_tag}_filled.odb
  ::eco_step filled
}

# ---------------------------------------------------------------- result
# Figures of a routed database on its own extracted wires. Given the
# figures of the routed base, the ECO's must be no worse in any of them
# before its database becomes the variant's 6_1_fill.odb. The router moves
# neighbours' wires too, so slack may drift by a few ps. Port skew may not
# pass the limit at a corner where the base kept more room.
if {$step eq "measure"} {
  ::eco_parasitics $::env(MDC_TOP_ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MDC_TOP_SDC)
  set figures [::eco_measure [file rootname [file tail $::env(MDC_TOP_ECO_DB)]]]
  set handle [open $::env(MDC_TOP_ECO_FIGURES) w]
  puts $handle $figures
  close $handle

  if {[env_var_exists_and_non_empty MDC_TOP_ECO_BEFORE]} {
    set handle [open $::env(MDC_TOP_ECO_BEFORE)]
    set before [read $handle]
    close $handle
    foreach {name worse} {setup_slow less hold_slow less hold_fast less electrical_slow more electrical_fast more clock_pins more slice_inputs more} {
      set old [dict get $before $name]
      set new [dict get $figures $name]
      if {($worse eq "less" && $new < $old - 10.0) || ($worse eq "more" && $new > $old)} {
        error "eco: $name went from $old to $new"
      }
    }
    foreach corner $::env(CORNERS) {
      set old [dict get $before port_skew_room_$corner]
      set new [dict get $figures port_skew_room_$corner]
      if {$new < 0.0 && $new < $old} {
        error [format "eco: port skew room at %s went from %.1f to %.1f ps" $corner $old $new]
      }
    }
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(MDC_TOP_ECO_DB) $::env(RESULTS_DIR)/6_1_fill.odb
  }
}
