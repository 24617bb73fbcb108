source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_HOME)/constraints/kvs_top/flow.sdc
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
eco_report "before"

set swapped [dict create]

# threshold swaps, path by path
# the flavors of a cell share size and pins, so a swap needs no new route. Paths within 5 ps of
# the limit are swapped too, since sign-off can read them as failing
set setup_margin 5.0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]
          || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      set faster [get_lib_cells -quiet */${stem}SL]
      if {![llength $faster]} continue
      replace_cell $cell [lindex $faster 0]
      dict set swapped [get_name $cell] "$master ${stem}SL"
      incr count
    }
  }
  puts "eco: round $round, [llength $paths] failing endpoints, $count cells swapped"
  if {$count == 0} {
    break
  }
}

# useful skew
# where a failing path has no cell left to swap, its capture leaf buffer takes the next slower
# flavor (about 11 ps from LVT to RVT), kept only if setup improves and hold does not fall
set slower {SL L L R}
set skewed [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set endpoint_pin [get_property $path endpoint]
    if {[$endpoint_pin is_top_level_port]} continue
    lappend endpoints [get_full_name $endpoint_pin]
  }
  set count 0
  foreach endpoint_name $endpoints {
    set endpoint [get_pins $endpoint_name]
    set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set leaf [get_cells -of_objects $driver]
    set master [get_property $leaf ref_name]
    if {[dict exists $skewed [get_name $leaf]]
        || ![regexp {^(BUF.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
      continue
    }
    set replacement [get_lib_cells -quiet */${stem}[dict get $slower $flavor]]
    if {![llength $replacement]} continue
    set endpoint_before [get_property $path slack]
    set setup_before [sta::worst_slack_cmd max]
    set tns_before [sta::total_negative_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $leaf [lindex $replacement 0]
    set endpoint_after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    set setup_after [sta::worst_slack_cmd max]
    set tns_after [sta::total_negative_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    if {$endpoint_after > $endpoint_before && $tns_after > $tns_before
        && $setup_after >= min($setup_before, 0.0) && $hold_after >= $hold_before} {
      dict set skewed [get_name $leaf] "$master [get_property [lindex $replacement 0] name]"
      incr count
    } else {
      replace_cell $leaf [lindex [get_lib_cells */$master] 0]
    }
    puts [format "eco: skew %s %s, endpoint %.1f to %.1f ps, worst setup %.1f ps, %s" [get_name $leaf] \
      $master $endpoint_before $endpoint_after [sta::time_sta_ui $setup_after] \
      [expr {[dict exists $skewed [get_name $leaf]] ? "kept" : "undone"}]]
  }
  if {$count == 0} {
    break
  }
}
dict for {name change} $skewed {
  dict set swapped $name $change
}

# paths that only flat timing sees
# the list comes from the flat rounds of the ECO stage (flow/eco.mk): the top's cells on the data
# part of each failing flat setup path, and the top's flops that end them. A launch clock's buffers
# are never listed, since an earlier branch also captures earlier. The list can hold hold buffers
# too, so a swap stays only if the worst hold slack does not fall.
if {[info exists ::env(ECO_FLAT_CELLS)] && $::env(ECO_FLAT_CELLS) ne ""} {
  set file [open $::env(ECO_FLAT_CELLS)]
  set listed 0
  set count 0
  set undone 0
  set captures {}
  foreach name [split [read $file] "\n"] {
    if {$name eq "" || [string index $name 0] eq "#"} continue
    if {[regexp {^capture (\S+)$} $name -> register]} {
      lappend captures $register
      continue
    }
    incr listed
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
      error "eco: $name of $::env(ECO_FLAT_CELLS) is not a cell of the routed top"
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]
        || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    set faster [get_lib_cells -quiet */${stem}SL]
    if {![llength $faster]} continue
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $cell [lindex $faster 0]
    set hold_after [sta::worst_slack_cmd min]
    if {$hold_after < $hold_before} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr undone
      puts [format "eco: flat list %s %s undone, worst hold %.1f to %.1f ps" $name $master \
        [sta::time_sta_ui $hold_before] [sta::time_sta_ui $hold_after]]
      continue
    }
    dict set swapped [get_name $cell] "$master ${stem}SL"
    incr count
  }
  close $file
  puts "eco: flat timing's list: $listed cells, $count swapped, $undone undone for hold"

  # the top's flops that end flat timing's failing paths
  # where the data part has no cell left to swap, the flop's leaf clock buffer takes the next slower
  # flavor. That delays every register of the leaf, so the swap stays only if the worst setup slack
  # stays at or above the lesser of its value and zero, the worst hold slack does not fall, and the
  # flop's own setup slack improves.
  set kept 0
  foreach name $captures {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1 || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      error "eco: capture $name of $::env(ECO_FLAT_CELLS) is not a flop of the routed top"
    }
    set data [get_pins -of_objects $cell -filter "direction==input && is_register_clock==0"]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: capture $name: no single driver on its clock net, left"
      continue
    }
    set leaf [get_cells -of_objects $driver]
    set master [get_property $leaf ref_name]
    if {[dict exists $skewed [get_name $leaf]]} {
      puts "eco: capture $name: leaf [get_name $leaf] already slowed"
      continue
    }
    if {![regexp {^(BUF.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
      puts "eco: capture $name: leaf [get_name $leaf] ($master) has no slower flavor, left"
      continue
    }
    set replacement [get_lib_cells -quiet */${stem}[dict get $slower $flavor]]
    if {![llength $replacement]} continue
    set endpoint_before [get_property [lindex [find_timing_paths -to $data -path_delay max] 0] slack]
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $leaf [lindex $replacement 0]
    set endpoint_after [get_property [lindex [find_timing_paths -to $data -path_delay max] 0] slack]
    set setup_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    if {$endpoint_after > $endpoint_before && $setup_after >= min($setup_before, 0.0)
        && $hold_after >= $hold_before} {
      dict set skewed [get_name $leaf] "$master [get_property [lindex $replacement 0] name]"
      dict set swapped [get_name $leaf] "$master [get_property [lindex $replacement 0] name]"
      incr kept
      set verdict kept
    } else {
      replace_cell $leaf [lindex [get_lib_cells */$master] 0]
      set verdict undone
    }
    puts [format "eco: capture %s: leaf %s %s, own setup %.1f to %.1f ps, worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps, %s" \
      $name [get_name $leaf] $master $endpoint_before $endpoint_after \
      [sta::time_sta_ui $setup_before] [sta::time_sta_ui $setup_after] [sta::time_sta_ui $hold_before] \
      [sta::time_sta_ui $hold_after] $verdict]
  }
  puts "eco: flat timing's list: [llength $captures] capture flops, $kept leaf buffers slowed"
}

# electrical
# the driver of each pin over its slew or capacitance limit takes the SLVT flavor, whose stronger
# output sharpens the edge at the same pin capacitance
proc eco_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}
proc eco_swap_driver {pin_name swapped_var} {
  upvar $swapped_var swapped
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return 0
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $pin] != 1} {
      return 0
    }
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return 0
  }
  set faster [get_lib_cells -quiet */${stem}SL]
  if {![llength $faster]} {
    return 0
  }
  replace_cell $cell [lindex $faster 0]
  dict set swapped [get_name $cell] "$master ${stem}SL"
  return 1
}
for {set round 1} {$round <= 2} {incr round} {
  set pins [eco_violators]
  set count 0
  foreach pin $pins {
    incr count [eco_swap_driver $pin swapped]
  }
  puts "eco: electrical round $round: [llength $pins] pins over a slew or capacitance limit, $count drivers swapped"
}
set left [eco_violators]
puts "eco: [llength $left] pins over a slew or capacitance limit after the swaps[expr {[llength $left] ? ": [join [lrange $left 0 9] {, }]" : ""}]"

eco_report "after [dict size $swapped] swaps"
dict for {name change} $swapped {
  puts "eco: swap $name $change"
}

if {[info exists ::env(ECO_NETLIST)]} {
  write_verilog $::env(ECO_NETLIST)
}
write_db $::env(ECO_OUTPUT)/5_route.odb
write_sdc -no_timestamp $::env(ECO_OUTPUT)/5_route.sdc
