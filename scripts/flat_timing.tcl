set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set results $::env(FLAT_RESULTS)
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]

# the kit's Liberty files draw a known, harmless warning, and missing masters are listed below instead
suppress_msg 1212 198 199

# inputs
set inputs [list $::env(LANE_NETLIST) $::env(TOP_NETLIST) $::env(FLAT_SDC)]
if {!$no_spef} {
  lappend inputs $::env(LANE_SPEF) $::env(TOP_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "flat timing: missing input $path"
  }
}

# libraries
set corner_tag [dict get {slow SS fast FF} $corner]
set group_date [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
define_corners $corner
foreach vt $::env(VT) {
  dict for {group date} $group_date {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
  }
}

# memories have one typical view, used at every corner
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kvs_top

set lanes [get_cells * -filter "ref_name == kvs_lane"]
if {![llength $lanes]} {
  error "flat timing: the top holds no kvs_lane instance"
}
foreach lane $lanes {
  if {[$lane is_leaf]} {
    error "flat timing: [get_full_name $lane] is not linked to the lane netlist"
  }
}

# Only physical-only masters may lack a Liberty view. Any other unknown master would be linked as a
# black box and would cut every path through it without a warning in the reports.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    set master [get_property $cell ref_name]
    if {![string match {TAPCELL_*} $master] && ![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
      dict incr unknown $master
    }
  }
}
if {[dict size $unknown]} {
  error "flat timing: masters without a Liberty view: $unknown"
}

# OpenSTA's with_output_to_variable runs its script in its own scope and ignores an error in it,
# so reports are captured here instead.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# parasitics
# the top's SPEF goes first, because reading a top net drops the lane parts already stitched to it.
# The SPEF comes before the SDC, as in sign-off, so that the port budgets are referenced with wires
if {$no_spef} {
  puts "**************************************************************"
  puts "NO_SPEF=1: no parasitics are read, so every figure below is"
  puts "without wires and is no sign-off result."
  puts "**************************************************************"
} else {
  set spef_messages [capture {
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
    }
  }]
  puts -nonewline $spef_messages
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# with scan_en at 1 OpenSTA passes no edge through the clock gates, so in shift the constant moves
# to the scan flops' own SE pins
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  # pins have no ref_name in this OpenSTA: the SE pins are taken from the scan flops themselves
  set scan_enables {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] {
    lappend scan_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
  if {![llength $scan_enables]} {
    error "shift: no scan flop SE pin found"
  }
  set_case_analysis 1 $scan_enables
  puts "shift: scan_en held at 1 on [llength $scan_enables] scan flop SE pins, clock gates left switching"
}

set out [open $results.partial w]
puts $out "flat mode $mode corner $corner parasitics [expr {$no_spef ? "none" : "spef"}]"

# annotation
# a driver with no load has no net in the SPEF and is not counted
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

if {!$no_spef} {
  set summary [capture { report_parasitic_annotation -report_unannotated }]
  set section ""
  set unannotated {}
  set partial {}
  foreach line [split $summary "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "unannotated" && [load_count [sta::find_pin $name]]} {
        lappend unannotated $name
      } elseif {$section eq "partial"} {
        lappend partial $name
      }
    } elseif {![regexp {^(  \S+)?$} $line]} {
      error "flat timing: unexpected line in the annotation report: $line"
    }
  }
  if {$section ne "partial"} {
    error "flat timing: the annotation report has no summary"
  }
  # a net or pin of the SPEF that the netlist lacks means the two come from different runs
  set spef_warnings [regexp -all -line {^Warning} $spef_messages]
  puts $out "annotation unannotated [llength $unannotated] partial [llength $partial] spef_warnings $spef_warnings"
  foreach name [lrange $unannotated 0 49] {
    puts "unannotated driver $name"
  }
  foreach name [lrange $partial 0 49] {
    puts "partially annotated driver $name"
  }
}

# slack by path group
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# path ends are freed by the next find_timing_paths, so each list becomes text first
set endpoint_count [sta::endpoint_count]
foreach {check side} {setup max hold min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set label [string map {" " _} $group]

    set paths {}
    set rank 0
    foreach path_end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      incr rank
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      lappend paths "path $check $label $rank [ps [$path_end slack]] $start $end"
      if {$rank == 1} {
        set worst [$path_end slack]
      }
    }
    if {!$rank} {
      puts $out "slack $check $label none"
      continue
    }

    set tns 0.0
    set violations 0
    foreach path_end [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 -group_path_count $endpoint_count -endpoint_path_count 1] {
      set slack [$path_end slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violations
      }
    }
    puts $out "slack $check $label [ps $worst] tns [ps $tns] violations $violations"
    puts $out [join $paths "\n"]
  }
  puts $out "total $check wns [ps [sta::worst_slack_cmd $side]] tns [ps [sta::total_negative_slack_cmd $side]] violations [sta::endpoint_violation_count $side]"
}

# ECO list
# the top's cells on the data part of every failing setup path, since a faster launch branch also
# captures earlier. Failing endpoints on the top's own flops are listed as "capture NAME"
if {[info exists ::env(FLAT_ECO_CELLS)] && $::env(FLAT_ECO_CELLS) ne ""} {
  set eco_cells [dict create]
  set eco_captures [dict create]
  set eco_endpoints 0
  set eco_clock_pins 0
  set eco_paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $endpoint_count -endpoint_path_count 1] {
    incr eco_endpoints
    set start [get_full_name [get_property $path_end startpoint]]
    set pins [[$path_end path] pins]
    set start_index -1
    for {set i 0} {$i < [llength $pins]} {incr i} {
      if {[get_full_name [lindex $pins $i]] eq $start} {
        set start_index $i
        break
      }
    }
    if {$start_index < 0} {
      error "flat: the startpoint $start is not among the pins of its path"
    }
    incr eco_clock_pins [expr {[llength $pins] - $start_index - 1}]
    set path_cells {}
    foreach pin [lrange $pins 0 $start_index] {
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[$cell is_leaf] && ![string match */* $name]} {
        dict set eco_cells $name 1
        if {[lsearch -exact $path_cells $name] < 0} {
          lappend path_cells $name
        }
      }
    }
    set end_pin [get_property $path_end endpoint]
    if {![$end_pin is_top_level_port]} {
      set end_cell [get_cells -of_objects $end_pin]
      set end_name [get_full_name $end_cell]
      if {[$end_cell is_leaf] && ![string match */* $end_name]
          && [regexp {^(SDF|DFF)} [get_property $end_cell ref_name]]} {
        dict set eco_captures $end_name 1
      }
    }
    lappend eco_paths [format "# %.2f ps %s -> %s: %s" [sta::time_sta_ui [$path_end slack]] $start \
      [get_full_name $end_pin] [join $path_cells " "]]
  }
  puts "flat: ECO list from $eco_endpoints failing endpoints, $eco_clock_pins launch clock pins left out"
  set eco_file [open $::env(FLAT_ECO_CELLS) w]
  puts $eco_file "# generated by 'make eco-top' (scripts/flat_timing.tcl): the top's cells on the $eco_endpoints failing"
  puts $eco_file "# setup paths of flat timing, mode $mode at the $corner corner, from each endpoint back to its startpoint; do not edit"
  puts $eco_file [join $eco_paths "\n"]
  foreach name [lsort [dict keys $eco_cells]] {
    puts $eco_file $name
  }
  foreach name [lsort [dict keys $eco_captures]] {
    puts $eco_file "capture $name"
  }
  close $eco_file
}

# worst path of every group in full, for the log
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1

# clock arrival at the registers
# Each register's rising clock edge is taken early (min) and late (max) with the derates. The
# core_clk skew is the spread of the early arrivals and that of the late ones, so the derates do
# not count as skew. Registers clocked early by design (FLAT_EARLY_REGISTERS, the lanes' page_tready
# port registers) count in the insertion but not in the skew, and are listed with their arrivals. Macro clock pins are left out, as in sign-off's own clock figures. A register
# that its clock does not reach in this mode is counted as unclocked, since none of its paths is
# timed.
set arrivals [dict create]
set early_patterns [expr {[info exists ::env(FLAT_EARLY_REGISTERS)] ? $::env(FLAT_EARLY_REGISTERS) : ""}]
set early_registers {}
foreach clock {core_clk dma_clk} {
  set propagated "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)"
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early_path eq "NULL" || $late_path eq "NULL"
        || ![regexp $propagated [$early_path tag]] || ![regexp $propagated [$late_path tag]]} {
      lappend unclocked $name
      continue
    }
    if {$clock ne "core_clk"} continue

    set early 0
    foreach pattern $early_patterns {
      if {[string match $pattern [get_full_name $cell]]} {
        set early 1
      }
    }
    if {$early} {
      lappend early_registers [format "early_register %s min %.2f max %.2f" [get_full_name $cell] \
        [sta::time_sta_ui [$early_path arrival]] [sta::time_sta_ui [$late_path arrival]]]
    }

    set part top
    foreach lane $lanes {
      if {[string match "[get_full_name $lane]/*" $name]} {
        set part [get_full_name $lane]
      }
    }
    foreach key [list $part all] {
      dict lappend arrivals $key,min [sta::time_sta_ui [$early_path arrival]]
      dict lappend arrivals $key,max [sta::time_sta_ui [$late_path arrival]]
    }
    if {!$early} {
      dict lappend arrivals skew,min [sta::time_sta_ui [$early_path arrival]]
      dict lappend arrivals skew,max [sta::time_sta_ui [$late_path arrival]]
    }
  }
  puts $out "unclocked $clock [llength $unclocked]"
  foreach name [lrange $unclocked 0 49] {
    puts "no propagated rising $clock edge at $name"
  }
}
foreach part [concat [lmap lane $lanes {get_full_name $lane}] top all] {
  if {![dict exists $arrivals $part,max]} {
    puts $out "insertion core_clk $part none"
    continue
  }
  set early [dict get $arrivals $part,min]
  set late [dict get $arrivals $part,max]
  puts $out [format "insertion core_clk %s min %.2f max %.2f sinks %d" $part \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]]
}
foreach line $early_registers {
  puts $out $line
}
if {[dict exists $arrivals all,max]} {
  set early [dict get $arrivals all,min]
  set late [dict get $arrivals all,max]
  puts $out [format "skew_with_early core_clk early %.2f late %.2f" \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}
if {[dict exists $arrivals skew,max]} {
  set early [dict get $arrivals skew,min]
  set late [dict get $arrivals skew,max]
  puts $out [format "skew core_clk early %.2f late %.2f" \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

puts $out "end"
close $out
file rename -force $results.partial $results
