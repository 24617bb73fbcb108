# write_timing_model writes each output's clock-to-output arc from the latest arrival alone, so hold
# through the view is optimistic. Every output gets a second arc with the earliest arrival, which the
# level above takes for hold
proc view_min_output_arcs {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file

  # output pins' capacitance and rising_edge arcs
  set pins {}
  set pin ""
  set direction ""
  set capacitance ""
  set type ""
  set related ""
  set table ""
  set index ""
  set arcs [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set direction ""
      set capacitance ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> name]} {
      set direction $name
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value]} {
      set capacitance $value
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(\w+\)} $line -> name]} {
      set table $name
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
      set index [lmap value [split $values ","] {string trim $value}]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
      if {$direction eq "output" && $type eq "rising_edge"} {
        if {$capacitance eq ""} {
          error "view min arcs: $pin has no capacitance before its arc"
        }
        set key [list $pin $related]
        dict set arcs $key capacitance $capacitance
        dict set arcs $key $table [list $index [lmap value [split $values ","] {string trim $value}]]
      }
      set table ""
    }
  }
  if {![dict size $arcs]} {
    error "view min arcs: no clock-to-output arc found in $lib_file"
  }

  # arrivals without derates, as write_timing_model timed them. The SDC's output constraints stay,
  # because replacing them with set_output_delay crashed this OpenROAD at the next path search
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set outputs [dict create]
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }

  # a table read at a load, linear between its points and beyond its ends, as in OpenSTA
  proc table_at {index values load} {
    set last [expr {[llength $index] - 1}]
    set i 0
    while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }

  set worst 0.0
  set shifts {}
  set earliest [dict create]
  dict for {key arc} $arcs {
    lassign $key pin related
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1 || ![dict exists $outputs $pin]} {
      error "view min arcs: no single output port $pin"
    }
    foreach {edge table} {rise cell_rise fall cell_fall} {
      if {![dict exists $arc $table]} {
        error "view min arcs: $pin has no $table table"
      }
      set arrivals {}
      foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $related] -${edge}_to $port -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          error "view min arcs: no $side path from $related to the $edge edge of $pin"
        }
        if {[[lindex $ends 0] is_path_delay]} {
          error "view min arcs: the $side path to the $edge edge of $pin is bounded by a path delay"
        }
        set points [get_property [lindex $ends 0] points]
        if {[get_full_name [get_property [lindex $points end] pin]] ne $pin} {
          error "view min arcs: the $side path to the $edge edge of $pin ends elsewhere"
        }
        lappend arrivals [get_property [lindex $points end] arrival]
      }
      lassign $arrivals latest first
      lassign [dict get $arc $table] index values
      # the written arc must equal the latest arrival at the port's own load
      set written [table_at $index $values [dict get $arc capacitance]]
      set worst [expr {max($worst, abs($written - $latest))}]
      if {abs($written - $latest) > 0.5} {
        error "view min arcs: $pin $edge reads [format %.2f $latest] ps at its own load, the view [format %.2f $written] ps"
      }
      if {$first > $latest + 0.01} {
        error "view min arcs: $pin $edge arrives earliest at [format %.2f $first] ps, after its latest [format %.2f $latest] ps"
      }
      set shift [expr {$latest - $first}]
      lappend shifts $shift
      dict set earliest $key $table [lmap value $values {format %.5f [expr {$value - $shift}]}]
    }
  }
  puts [format "view min arcs: %d clock-to-output arcs equal the latest arrivals to %.3f ps at their own loads" \
    [dict size $arcs] $worst]

  # second arc after each clock-to-output arc, same slews
  set lines {}
  set pin ""
  set direction ""
  set in_group 0
  set added 0
  foreach line [split $text "\n"] {
    lappend lines $line
    if {!$in_group} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set direction ""
      } elseif {[regexp {^\s*direction : (\w+);} $line -> name]} {
        set direction $name
      } elseif {$direction eq "output" && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
        set in_group 1
        set depth 1
        set group [list $line]
        set type ""
        set related ""
      }
      continue
    }
    lappend group $line
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set in_group 0
    if {$type ne "rising_edge"} {
      continue
    }
    set key [list $pin $related]
    if {![dict exists $earliest $key]} {
      error "view min arcs: lost track at $pin, $related"
    }
    set table ""
    foreach group_line $group {
      # OpenSTA keeps two arcs between the same pins apart only if their conditions differ. The
      # label gates nothing, and no SDF is written from the views
      if {[regexp {^(\s*)timing\(\)\s*\{\s*$} $group_line -> indent]} {
        lappend lines $group_line "$indent  sdf_cond : \"EARLIEST\";"
        continue
      }
      if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)} $group_line -> name]} {
        set table $name
      } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")[^"]+("\);.*)$} $group_line -> head tail]} {
        set group_line "$head[join [dict get $earliest $key $table] {,}]$tail"
        set table ""
      }
      lappend lines $group_line
    }
    incr added
  }
  if {$added != [dict size $arcs]} {
    error "view min arcs: added $added of [dict size $arcs] arcs"
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts [format "view min arcs: %d earliest arcs added, %.1f to %.1f ps before the latest" $added \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}
