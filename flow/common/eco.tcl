# Timing ECO on a routed level (own OpenROAD stage between the detailed route and the final stage)
#
# The repair before routing works on estimated parasitics. This stage reads the routed database,
# extracts it with the platform's rules (as the final stage does), and repairs setup and then hold
# at the slow and fast corners together. Cells that the repair does not touch are locked while the
# new and resized ones are legalized, the wires of every net whose pins changed or moved are
# removed, and those nets alone are routed again, globally and in detail. Fillers come off before
# the repair and go back after it.
#
# In:  $build/8_route.odb   Out: $build/8_eco.odb, $build/8_eco.log figures before and after
source $::env(PROJECT_HOME)/flow/common/checks.tcl
source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $build/8_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_HOME)/constraints/$level/flow.sdc
set dont_use_file [open $::env(KIT_DIR)/dont_use.txt]
set_dont_use [read $dont_use_file]
close $dont_use_file

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

proc eco_extract {tag} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::build/eco_$tag.spef
  # the repair estimates the nets it changes by placement, and reads the rest from the extraction
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::build/eco_$tag.spef
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps, setup tns %.1f ps" $tag \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $tns]]
  return [list $setup $hold]
}

# the instance's master and place, to find what the repair changed
proc eco_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation]
}

proc eco_is_filler {inst} {
  expr {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]}
}

lassign [eco_extract before] setup hold
set margin_setup [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set margin_hold [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# fillers off, and the state of every other cell and net
set fillers 0
foreach inst [$block getInsts] {
  if {[eco_is_filler $inst]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers removed"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# the level's own grid edits, if any (flow/LEVEL/eco_grid.tcl)
set grid_edits $::env(PROJECT_HOME)/flow/$level/eco_grid.tcl
if {[file exists $grid_edits]} {
  source $grid_edits
}

# the nets that the detailed route left with violations lose their wires, and are routed again
set drc_nets [dict create]
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match raw} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $raw]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $raw]]
        }
        if {$net eq "NULL"} {
          error "eco: net $raw of the route's violation report not found"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set drc_nets [$net getName] $net
        }
      }
    }
  }
  close $report
  puts "eco: [dict size $drc_nets] nets in the route's violation report"
}

# the repair, with the incremental router following it (the resizer reports its changes to the
# router, and crashed in GlobalRouter::addDirtyNet when the router was not started), on the
# extraction, with placement estimates for the nets that it changes
source $platform/fastroute.tcl
if {[info exists ::env(GRT_UPPER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_UPPER_ADJUSTMENT)
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/eco_before.spef
}
# setup by sizing, threshold swaps and pin swaps only: the moves that add or remove buffers build
# their nets from global routes, which this session does not have (RSZ-0074, and a crash in
# GlobalRouter::getPinGridPositions from UnbufferMove), and sizing keeps the routing
repair_timing -setup -setup_margin $margin_setup -repair_tns 100 -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $margin_hold -verbose

# legalize the new and resized cells with the others locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets to route again: new ones, those whose pins changed, and those on a changed cell
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_state $inst]} {
    incr changed_insts
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $drc_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_insts cells new, resized or moved; wires of $destroyed of [dict size $touched] touched nets removed"

# global route of the touched nets: each is marked for the incremental router by taking one of its
# pins off and putting it back (the nets of the route's violation report were not changed)
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
global_connect

# detailed route of the removed wires, fillers back
set droute_args [list -output_drc $build/eco_route_drc.rpt -droute_end_iter 30 -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend droute_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$droute_args
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement
global_connect
check_supplies
check_antennas -report_file $build/eco_antennas.log

lassign [eco_extract after] setup hold
write_db $build/8_eco.odb
