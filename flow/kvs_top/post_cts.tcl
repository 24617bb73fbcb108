# After the top's clock tree (ORFS hook, sourced inside a procedure)
# the trunk from the pin to the lanes and the register branch goes in, is legalized, and the
# register branch's delay chain is balanced against the lanes with the tree's own latencies. The
# shared hook then sources the constraints again, so that the port budgets follow the balanced
# tree, and repairs setup and hold. The static test_mode net gets its buffers first
# (flow/kvs_top/test_mode.tcl), so that the same legalization places them.
source $::env(PROJECT_HOME)/flow/kvs_top/test_mode.tcl
test_mode_net::build
trunk::build
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
trunk::balance
detailed_placement
source $::env(PROJECT_HOME)/flow/common/post_cts.tcl

# hold with a smaller setup margin (flow/kvs_top/hold_pass.tcl)
source $::env(PROJECT_HOME)/flow/kvs_top/hold_pass.tcl
top_hold_pass
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "post_cts: second hold repair done"

# clock network held
# In top route 3 the repair after global routing moved trunk and tree buffers, and the incremental
# routes took their nets as signals (M2 and up) round the strip's crowded middle: the H arm to the
# west lanes routed over 200 um and took 186 ps at the fast corner in sign-off against 37 ps here.
# Every buffer and gate that drives a clock net is fixed, and the clock nets are kept from repair,
# so that no later incremental route reroutes them and the first global route, which lays the
# clock nets before the signals on M4 to M7, stands.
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

# the clock pins' slew at the slow corner on placement parasitics, worst five, as a guide to the
# sign-off's limit at the typical corner
set clock_slews {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock==1"] {
  lappend clock_slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 4] {
  puts [format "post_cts: clock pin slew %.1f ps at %s" {*}$entry]
}
