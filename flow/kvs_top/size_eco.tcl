# Sizing ECO on the routed top, after the threshold swaps of flow/kvs_top/eco.tcl.
#
# Threshold swaps keep every wire, but a path whose cells are all SLVT can still miss: on top route 16
# an AO21x1 of merge 1's head compare drove 25 fF of routed wire with a 209 ps edge (116 ps of delay).
# Each cell on a setup path within SIZE_ECO_MARGIN of failing, in the top's own timing, and each of
# the top's cells that the flat rounds listed, takes the next larger size of its own function and
# flavor, one at a time; a size stays only if the worst setup slack through the cell's output rises by
# at least 1 ps while the worst setup and hold slack of the whole top do not fall, and the hold
# slack through the cell stays above twice the flow's hold margin or does not fall. The resized cells
# then go to legal sites with every other cell locked, their nets are routed again incrementally,
# and the stage stops on any placement or routing violation.
source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $::env(SIZE_ECO_INPUT)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_HOME)/constraints/kvs_top/flow.sdc
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set margin [expr {[info exists ::env(SIZE_ECO_MARGIN)] ? $::env(SIZE_ECO_MARGIN) : 5.0}]
# a larger cell is faster on its hold paths too: those through it may fall, but not under 30 ps,
# twice the flow's hold margin (HOLD_SLACK_MARGIN, flow/common/backend.mk), since sign-off read hold
# about 13 ps under the flow's routed estimate
set hold_floor 30.0
set dont_use {}
if {[info exists ::env(KIT_DIR)]} {
  set handle [open $::env(KIT_DIR)/dont_use.txt]
  set dont_use [read $handle]
  close $handle
}

proc size_eco_report {label} {
  puts "size eco: $label: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}

# the next larger master of the same function and flavor that the flow may use, by area
proc next_size {master} {
  global dont_use
  if {![regexp {^([A-Z0-9]+?)(x[0-9p]+f?)(_ASAP7_75t_)(SL|L|R)$} $master -> base size stem flavor]} {
    return ""
  }
  set own [get_lib_cells -quiet */$master]
  if {![llength $own]} {
    return ""
  }
  set own_area [get_property [lindex $own 0] area]
  set best ""
  set best_area 0
  foreach cell [get_lib_cells -quiet */${base}x*${stem}${flavor}] {
    set name [get_property $cell name]
    if {![regexp "^${base}x\[0-9p\]+f?${stem}${flavor}\$" $name] || $name eq $master
        || [lsearch -exact $dont_use $name] >= 0} {
      continue
    }
    set area [get_property $cell area]
    if {$area > $own_area && ($best eq "" || $area < $best_area)} {
      set best $name
      set best_area $area
    }
  }
  return $best
}

proc hold_through {pin} {
  set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc worst_through {pin} {
  set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

size_eco_report "before"

# candidates: the top's cells on the paths within the margin, and those of the flat rounds' list
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![$cell is_leaf] || [get_property $cell ref_name] eq "kvs_lane"} continue
    lappend candidates [get_name $cell]
  }
}
if {[info exists ::env(ECO_FLAT_CELLS)] && $::env(ECO_FLAT_CELLS) ne ""} {
  set handle [open $::env(ECO_FLAT_CELLS)]
  foreach name [split [read $handle] "\n"] {
    if {$name eq "" || [string index $name 0] eq "#" || [string match "capture *" $name]} continue
    lappend candidates $name
  }
  close $handle
}
set candidates [lsort -unique $candidates]
puts "size eco: [llength $candidates] candidate cells"

set resized [dict create]
foreach name $candidates {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    error "size eco: $name is not a cell of the routed top"
  }
  set master [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $master]} continue
  set bigger [next_size $master]
  if {$bigger eq ""} continue
  set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
  if {[llength $output] != 1} continue
  set through_before [worst_through $output]
  set hold_through_before [hold_through $output]
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
  set through_after [worst_through $output]
  set hold_through_after [hold_through $output]
  set setup_after [sta::worst_slack_cmd max]
  set hold_after [sta::worst_slack_cmd min]
  if {$through_after >= $through_before + 1.0 && $setup_after >= $setup_before && $hold_after >= $hold_before
      && $hold_through_after >= min($hold_through_before, $hold_floor)} {
    dict set resized $name "$master $bigger"
    puts [format "size eco: %s %s to %s, through %.1f to %.1f ps, kept" $name $master $bigger $through_before $through_after]
  } else {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}
size_eco_report "after [dict size $resized] resized cells"

# electrical
# eco.tcl gives the driver of each pin over its slew or capacitance limit the SLVT flavor; a pin still
# over behind an SLVT driver stays over (top route 22: seven pins 2 to 11 ps over Liberty's 320 ps at
# SS, which sign-off's electrical check failed). Its driver takes the next larger size, up to twice,
# kept only if the pin's slew falls, and the worst setup and hold of the top stay at or above the
# lesser of their values before and the margins above
proc size_eco_violators {} {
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
proc size_eco_slew {pin} {
  return [get_property $pin slew_max]
}
set electrical 0
# a pin behind a lane's port cannot take a larger driver; its net gets a buffer beside the port in the
# routing step below
set buffered_nets {}
set buffer_master BUFx4_ASAP7_75t_SL
for {set round 1} {$round <= 2} {incr round} {
  set pins [size_eco_violators]
  puts "size eco: electrical round $round: [llength $pins] pins over a slew or capacitance limit"
  if {![llength $pins]} break
  set round_drivers {}
  foreach pin_name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet $pin_name]
    }
    if {[llength $pin] != 1} {
      puts "size eco: electrical: $pin_name not found"
      continue
    }
    set driver $pin
    if {[get_property $pin direction] ne "output"} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] != 1 || [$driver is_top_level_port]} {
      puts "size eco: electrical: $pin_name: no driver cell of the top"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq "kvs_lane"} {
      set net_name [get_full_name [get_nets -of_objects $driver]]
      if {$round == 1 && [lsearch -exact $buffered_nets $net_name] < 0} {
        lappend buffered_nets $net_name
        puts "size eco: electrical: $pin_name: driven by the lane's port [get_full_name $driver], a buffer goes in beside it"
      }
      continue
    }
    if {![$cell is_leaf] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
      puts "size eco: electrical: $pin_name: driven by [get_full_name $driver] ($master), not sized here"
      continue
    }
    if {[lsearch -exact $round_drivers [get_name $cell]] >= 0} continue
    lappend round_drivers [get_name $cell]
    set bigger [next_size $master]
    if {$bigger eq ""} {
      puts "size eco: electrical: $pin_name: [get_name $cell] $master has no larger size"
      continue
    }
    set slew_before [size_eco_slew $pin]
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
    set slew_after [size_eco_slew $pin]
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set name [get_name $cell]
    if {$slew_after < $slew_before && $setup_after >= min($setup_before, $margin)
        && $hold_after >= min($hold_before, $hold_floor)} {
      if {[dict exists $resized $name]} {
        dict set resized $name "[lindex [dict get $resized $name] 0] $bigger"
      } else {
        dict set resized $name "$master $bigger"
      }
      incr electrical
      puts [format "size eco: electrical: %s: %s %s to %s, slew %.1f to %.1f ps, worst setup %.1f ps, worst hold %.1f ps, kept" \
        $pin_name $name $master $bigger $slew_before $slew_after $setup_after $hold_after]
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts [format "size eco: electrical: %s: %s %s to %s, slew %.1f to %.1f ps, worst setup %.1f ps, worst hold %.1f ps, undone" \
        $pin_name $name $master $bigger $slew_before $slew_after $setup_after $hold_after]
    }
  }
}
set left [size_eco_violators]
puts "size eco: $electrical drivers resized for slew or capacitance, [llength $buffered_nets] nets behind a lane's port to buffer, [llength $left] pins over before those buffers[expr {[llength $left] ? ": [join [lrange $left 0 9] {, }]" : ""}]"
size_eco_report "after the electrical step"

if {[dict size $resized] || [llength $buffered_nets]} {
  # The sizes were chosen on the routed database as it stands. They are undone and made again inside
  # the incremental route, so that it knows which nets changed
  dict for {name change} $resized {
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [lindex [get_lib_cells */[lindex $change 0]] 0]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  global_route -start_incremental -allow_congestion
  set moved {}
  set before [dict create]
  dict for {name change} $resized {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "SIZE ECO FAIL: no instance $name"
      exit 1
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $change 1]]
    lappend moved $inst
    dict set before $name [$inst getLocation]
  }
  # a buffer beside the lane's port, 1.5 um outside the lane, drives the net's loads at the top
  set setup_before_buffers [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before_buffers [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set index 0
  foreach net_name $buffered_nets {
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set iterm [sta::sta_to_db_pin $driver]
    set box [$iterm getBBox]
    set lane_box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] >= [$lane_box yMax]} {
      set y [expr {[$lane_box yMax] / double($dbu) + 1.5}]
    } elseif {[$box yMin] <= [$lane_box yMin]} {
      set y [expr {[$lane_box yMin] / double($dbu) - 1.5}]
    }
    set slew_before 0.0
    foreach load $loads {
      set slew_before [expr {max($slew_before, [size_eco_slew $load])}]
    }
    set name "eco_port_buffer_[incr index]"
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_master] 0] -net $net -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name "${name}_net"]
    set inst [expr {$buffer eq "" ? "NULL" : [sta::sta_to_db_inst $buffer]}]
    if {$inst eq "NULL"} {
      puts "SIZE ECO FAIL: buffer $name was not inserted on $net_name"
      exit 1
    }
    set slew_after 0.0
    foreach load $loads {
      set slew_after [expr {max($slew_after, [size_eco_slew $load])}]
    }
    puts [format "size eco: electrical: %s: %s at (%.1f, %.1f) drives %d loads, worst load slew %.1f to %.1f ps" \
      $net_name [$inst getName] $x $y [llength $loads] $slew_before $slew_after]
    lappend moved $inst
    dict set before [$inst getName] [$inst getLocation]
  }
  if {[llength $buffered_nets]} {
    set setup_after_buffers [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after_buffers [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "size eco: after %d port buffers: worst setup %.1f ps, worst hold %.1f ps" \
      [llength $buffered_nets] $setup_after_buffers $hold_after_buffers]
    if {$setup_after_buffers < min($setup_before_buffers, $margin) || $hold_after_buffers < min($hold_before_buffers, $hold_floor)} {
      puts "SIZE ECO FAIL: the port buffers cost setup or hold"
      exit 1
    }
  }

  # legal sites for the resized cells alone: every other placed cell is locked meanwhile
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $moved {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    puts [format "size eco: %s moved %.3f um" [$inst getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  # The router can stop at once with DRT-1231 (no access point) at a pin that the step did not touch
  # (top route 18: u_out_stream.out_tdata[161]'s SE, far from every resized cell), and a second route
  # in the same session then starts nearly from scratch. make runs the step again in a new session with
  # such pins listed in SIZE_ECO_PINS, and their nets lose their wires here with the resized cells' nets
  if {[info exists ::env(SIZE_ECO_PINS)] && [file exists $::env(SIZE_ECO_PINS)]} {
    set handle [open $::env(SIZE_ECO_PINS)]
    set listed [split [string trim [read $handle]] "\n"]
    close $handle
    foreach pin $listed {
      if {$pin eq ""} continue
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      if {$inst eq "NULL"} {
        puts "SIZE ECO FAIL: listed pin $pin has no instance"
        exit 1
      }
      set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "SIZE ECO FAIL: listed pin $pin has no net"
        exit 1
      }
      set net [$iterm getNet]
      puts "size eco: $pin is listed: its net [$net getName] is routed again"
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "size eco: [llength $nets] nets routed again"
  global_route -end_incremental -allow_congestion
  if {[catch {detailed_route -droute_end_iter 30 -verbose 1 -output_drc $::env(SIZE_ECO_REPORTS)/size_eco_drc.rpt} message]} {
    puts "SIZE ECO FAIL: detailed_route: $message"
    exit 1
  }

  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  if {[catch {check_placement -verbose} result]} {
    puts "SIZE ECO FAIL: check_placement: $result"
    exit 1
  }
  set violations [detailed_route_num_drvs]
  if {$violations} {
    puts "SIZE ECO FAIL: $violations routing violations left"
    exit 1
  }
}

dict for {name change} $resized {
  puts "size eco: resize $name $change"
}
if {[info exists ::env(SIZE_ECO_NETLIST)]} {
  write_verilog $::env(SIZE_ECO_NETLIST)
}
write_db $::env(SIZE_ECO_OUTPUT)
puts "size eco: wrote $::env(SIZE_ECO_OUTPUT)"
