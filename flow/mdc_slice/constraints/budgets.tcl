# ============================================================================
# budgets.tcl : reader of the slice port budget set
# ============================================================================
# The set is written once, as the [[timing.port]] entries of a TOML file
# that sign-off also reads. Only the few forms that file uses are parsed:
# tables of that one kind, strings, numbers and flat lists of either.
# Anything else stops the reader, so that a budget is never dropped.

proc read_port_budgets {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set entries {}
  set entry {}
  set open 0
  set number 0
  foreach line $lines {
    incr number
    regsub {\s*#.*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue

    if {$line eq {[[timing.port]]}} {
      if {$open} { lappend entries $entry }
      set entry [dict create]
      set open 1
      continue
    }
    if {![regexp {^([a-z_]+)\s*=\s*(.+)$} $line -> key value] || !$open} {
      error "$path:$number: unparsed line '$line'"
    }

    if {[regexp {^"([^"]*)"$} $value -> text]} {
      dict set entry $key $text
    } elseif {[regexp {^\[(.*)\]$} $value -> items]} {
      set list {}
      foreach item [split $items ,] {
        set item [string trim $item]
        if {[regexp {^"([^"]*)"$} $item -> text]} {
          lappend list $text
        } elseif {[string is double -strict $item]} {
          lappend list $item
        } else {
          error "$path:$number: unparsed list item '$item'"
        }
      }
      dict set entry $key $list
    } elseif {[string is double -strict $value]} {
      dict set entry $key $value
    } else {
      error "$path:$number: unparsed value '$value'"
    }
  }
  if {$open} { lappend entries $entry }

  foreach entry $entries {
    foreach key {name modes} {
      if {![dict exists $entry $key]} { error "$path: an entry has no $key" }
    }
    if {![dict exists $entry input_ns] && ![dict exists $entry output_ns]} {
      error "$path: entry [dict get $entry name] has neither input_ns nor output_ns"
    }
  }
  return $entries
}

# The entries of one mode: the default "*" first, then the port groups.
proc port_budgets {path mode} {
  set found {}
  foreach entry [read_port_budgets $path] {
    if {$mode in [dict get $entry modes]} { lappend found $entry }
  }
  if {![llength $found] || [dict get [lindex $found 0] name] ne "*"} {
    error "$path: the first entry of mode $mode is not the default \"*\""
  }
  return $found
}

# A budget in the session's unit (ps), as {min max}.
proc budget_ps {entry key} {
  lmap value [dict get $entry $key] { expr {$value * 1000.0} }
}

# Each group's delays, then the default on every other port but the clock.
# A shift, where given, is added to the budgets in ps: a dict of any of
# input_max, input_min, output_max and output_min.
proc apply_port_budgets {entries outside {shift {}}} {
  set grouped {}
  foreach entry [lrange $entries 1 end] {
    set key [expr {[dict exists $entry input_ns] ? "input_ns" : "output_ns"}]
    set direction [expr {$key eq "input_ns" ? "input" : "output"}]
    set ports [get_ports -filter "direction == $direction" [dict get $entry name]]
    set_port_budget $direction $outside [budget_ps $entry $key] $ports $shift
    lappend grouped {*}[lmap port $ports { get_full_name $port }]
  }

  set default [lindex $entries 0]
  set clocks [lmap clock [all_clocks] { get_full_name $clock }]
  foreach direction {input output} {
    foreach port [all_${direction}s] {
      set name [get_full_name $port]
      if {$name in $grouped || $name in $clocks} continue
      set_port_budget $direction $outside [budget_ps $default ${direction}_ns] $port $shift
    }
  }
}

proc set_port_budget {direction outside budget ports {shift {}}} {
  lassign $budget earliest latest
  foreach side {min max} {
    if {[dict exists $shift ${direction}_$side]} {
      set bound [expr {$side eq "min" ? "earliest" : "latest"}]
      set $bound [expr {[set $bound] + [dict get $shift ${direction}_$side]}]
    }
  }
  set_${direction}_delay {*}$outside -max $latest   $ports
  set_${direction}_delay {*}$outside -min $earliest $ports
}
