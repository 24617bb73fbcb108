# write_timing_model leaves the SDC's derates out of an input's setup and hold constraints, which
# then come out too small, so they are computed again from the session's timing and written back
proc view_derate_inputs {lib_file} {
  # the view's constraints: pin, timing type, related clock, data edge and value
  set file [open $lib_file]
  set text [read $file]
  close $file
  set entries {}
  set pin ""
  set type ""
  set related ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      set current_edge $edge
    } elseif {[info exists current_edge] && [regexp {^\s*values\("([-0-9.eE]+)"\);} $line -> value]} {
      if {$type in {setup_rising hold_rising}} {
        lappend entries [list $pin $type $related $current_edge $value]
      }
      unset current_edge
    }
  }
  if {![llength $entries]} {
    error "view derates: no setup or hold constraint found in $lib_file"
  }

  # a zero input delay without uncertainty makes the setup slack the period less the constraint,
  # and the hold slack its negative
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach entry $entries {
    lassign $entry pin type related
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1} {
      error "view derates: no single port $pin"
    }
    set_input_delay -clock [get_clocks $related] 0 $port
  }

  proc view_constraint {pin type related edge} {
    set period [get_property [get_clocks $related] period]
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set paths [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "view derates: no $side path from the $edge edge of $pin"
    }
    # a path that only a set_max_delay or set_min_delay bounds (the resets at the top) has no
    # constraint of this form
    if {[[lindex $paths 0] is_path_delay]} {
      return ""
    }
    # both in the SDC's time unit (ps)
    set slack [get_property [lindex $paths 0] slack]
    return [expr {$side eq "max" ? $period - $slack : -$slack}]
  }

  # with the SDC's derates
  set derated {}
  foreach entry $entries {
    lassign $entry pin type related edge
    lappend derated [view_constraint $pin $type $related $edge]
  }
  # without them, which must give the view's own figures to 0.5 ps
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set worst 0.0
  set kept {}
  foreach entry $entries derated_value $derated {
    lassign $entry pin type related edge value
    set plain [view_constraint $pin $type $related $edge]
    if {$plain eq "" || $derated_value eq ""} {
      if {$plain ne $derated_value} {
        error "view derates: $pin $type $edge is bounded by a path delay in one reading only"
      }
      lappend kept "$pin $type $edge"
      continue
    }
    set worst [expr {max($worst, abs($plain - $value))}]
    if {abs($plain - $value) > 0.5} {
      error "view derates: $pin $type $edge reads [format %.2f $plain] ps without derates, the view [format %.2f $value] ps"
    }
  }
  puts [format "view derates: %d constraints equal the view's to %.3f ps without derates" \
    [expr {[llength $entries] - [llength $kept]}] $worst]
  if {[llength $kept]} {
    puts "view derates: left as written, bounded by a path delay: [join $kept {, }]"
  }

  # the view with the derated figures
  set lines {}
  set index 0
  set pin ""
  set type ""
  set changes [dict create setup_rising {} hold_rising {}]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      set current_edge $edge
    } elseif {[info exists current_edge] && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]} {
      if {$type in {setup_rising hold_rising}} {
        lassign [lindex $entries $index] entry_pin entry_type entry_related entry_edge entry_value
        if {$entry_pin ne $pin || $entry_type ne $type || $entry_edge ne $current_edge} {
          error "view derates: lost track at $pin $type $current_edge"
        }
        set new [lindex $derated $index]
        if {$new ne ""} {
          dict lappend changes $type [expr {$new - $value}]
          set line "$head[format %.5f $new]$tail"
        }
        incr index
      }
      unset current_edge
    }
    lappend lines $line
  }
  if {$index != [llength $entries]} {
    error "view derates: wrote $index of [llength $entries] constraints"
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  dict for {type deltas} $changes {
    if {[llength $deltas]} {
      puts [format "view derates: %s, %d constraints, raised by %.1f to %.1f ps" $type [llength $deltas] \
        [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas]]
    }
  }
}
