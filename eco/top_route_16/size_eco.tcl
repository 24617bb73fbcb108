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
# and the stage stops on any placement or routing violation. The same route takes the hold buffers
# that page*_tready needs in the test modes (constraints/kvs_top/eco.sdc), which the flow's own
# constraints, func only, do not ask for.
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

# hold of the test modes at page*_tready (constraints/kvs_top/eco.sdc): a port that the early branch's
# register reaches less than hold_margin after the mean arrival takes up to three delay buffers in front
# of its output buffer, as long as its setup from the pin in func keeps setup_floor
proc port_slack_early {port} {
  set path [lindex [find_timing_paths -path_delay max -to $port] 0]
  if {$path eq ""} {
    error "size eco: no setup path to [get_full_name $port]"
  }
  return [get_property $path slack]
}
set port_setup [dict create]
foreach port [get_ports {page*_tready}] {
  dict set port_setup [get_full_name $port] [port_slack_early $port]
}
read_sdc $::env(PROJECT_HOME)/constraints/kvs_top/eco.sdc
set hold_margin 8.0
set setup_floor 10.0
set hold_cell BUFx2_ASAP7_75t_R
proc port_slack {port side} {
  set path [lindex [find_timing_paths -path_delay $side -to $port] 0]
  if {$path eq ""} {
    error "size eco: no $side path to [get_full_name $port]"
  }
  return [get_property $path slack]
}
set hold_ports {}
set port_hold [dict create]
foreach port [get_ports {page*_tready}] {
  set hold [port_slack $port min]
  dict set port_hold [get_full_name $port] $hold
  puts [format "size eco: %s hold %.1f ps (test modes, from the mean arrival), setup %.1f ps (func, from the pin)" \
    [get_full_name $port] $hold [dict get $port_setup [get_full_name $port]]]
  if {$hold < $hold_margin} {
    lappend hold_ports [get_full_name $port]
  }
}
if {![llength [get_ports {page*_tready}]]} {
  error "size eco: no page*_tready port"
}

if {[dict size $resized] || [llength $hold_ports]} {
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
  set added {}
  foreach name $hold_ports {
    set port [get_ports $name]
    for {set count 1} {$count <= 3} {incr count} {
      set hold [port_slack $port min]
      if {$hold >= $hold_margin} break
      # the port's driver, and the net into it
      set inst ""
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      set input ""
      if {$inst ne ""} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [[$iterm getNet] getName]
          }
        }
      }
      if {$input eq ""} {
        puts "SIZE ECO FAIL: $name: no driver with an input net"
        exit 1
      }
      lassign [$inst getLocation] x y
      set new_name eco_hold_${name}_$count
      insert_buffer -buffer_cell $hold_cell -net $input -buffer_name $new_name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      # the new buffer now drives the output buffer's input (insert_buffer may add a suffix to its name)
      set new "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set new [$other getInst]
            }
          }
        }
      }
      if {$new eq "NULL" || [[$new getMaster] getName] ne $hold_cell} {
        puts "SIZE ECO FAIL: no $hold_cell in front of [$inst getName] after insert_buffer"
        exit 1
      }
      set new_name [$new getName]
      lappend moved $new
      lappend added $new_name
      dict set before $new_name [$new getLocation]
      # with eco.sdc read, the port's setup from the pin is the one read before it, less the delay added
      set setup [expr {[dict get $port_setup $name] - ([port_slack $port min] - [dict get $port_hold $name])}]
      puts [format "size eco: %s: %s in front of %s, hold %.1f to %.1f ps, setup from the pin about %.1f ps" \
        $name $new_name [$inst getName] $hold [port_slack $port min] $setup]
      if {$setup < $setup_floor} {
        puts "SIZE ECO FAIL: $name: setup from the pin under $setup_floor ps after $new_name"
        exit 1
      }
    }
    if {[port_slack $port min] < $hold_margin} {
      puts [format "size eco: %s still at %.1f ps of hold after three buffers" $name [port_slack $port min]]
    }
  }
  puts "size eco: [llength $added] hold buffers added at page*_tready"

  # legal sites for the resized and added cells alone: every other placed cell is locked meanwhile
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
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "size eco: [llength $nets] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 30 -verbose 1 -output_drc $::env(SIZE_ECO_REPORTS)/size_eco_drc.rpt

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
