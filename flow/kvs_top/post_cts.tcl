# test_mode buffers and trunk, legalized together
source $::env(PROJECT_HOME)/flow/kvs_top/test_mode.tcl
test_mode_net::build
trunk::build
detailed_placement

# branch balance
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
trunk::balance
detailed_placement

# the shared hook reads the constraints again, so that the port budgets follow the balanced tree
source $::env(PROJECT_HOME)/flow/common/post_cts.tcl

# second hold repair
source $::env(PROJECT_HOME)/flow/kvs_top/hold_pass.tcl
top_hold_pass
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "post_cts: second hold repair done"

# clock network held
# clock drivers are fixed and clock nets kept from repair, so that no later incremental route
# reroutes them as signals round the strip's crowded middle
set fixed 0
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  incr held
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getInst] setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "post_cts: $fixed clock drivers fixed in place, $held clock nets kept from repair"

# worst five clock pin slews
set clock_slews {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock==1"] {
  lappend clock_slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 4] {
  puts [format "post_cts: clock pin slew %.1f ps at %s" {*}$entry]
}
