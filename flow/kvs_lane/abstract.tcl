source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $build/$::env(ABSTRACT_SOURCE).odb
source $platform/setRC.tcl

# views without the SDC's drivers and loads
source $::env(PROJECT_HOME)/flow/common/view_sdc.tcl
set sdc $::env(PROJECT_HOME)/constraints/kvs_lane/func.sdc

# a placed lane has no clock tree, and its bare clock net would put nanoseconds of insertion into
# the view, so a plain tree is built here and not saved
if {[llength [get_cells -quiet -hierarchical clkbuf*]] == 0} {
  read_view_sdc $sdc
  set dont_use_file [open $::env(KIT_DIR)/dont_use.txt]
  set_dont_use [read $dont_use_file]
  close $dont_use_file
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable
  detailed_placement
}

# the port budgets follow the tree, so the constraints are read once it stands
set ::clock_tree_built 1
read_view_sdc $sdc

set corner [lindex $corners 0]
set spef $build/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_clock_latency -clock core_clk

# insertion of the balanced tree for the top's trunk (late arrivals, with the SDC's derates).
# It is measured before the views are written, because the derate step below leaves the session
# without derates while the trunk reads the top with them; read after it, the insertion came out 5%
# short (12.6 ps on top route 16). The trunk balances to the mean, which lies 7 ps above the midpoint
# of the spread on that route. The view's min_clock_tree_path is the early branch of the port
# registers, which would pull the top's registers early, so the balanced registers are read alone
if {$corner eq "slow"} {
  source $::env(PROJECT_HOME)/flow/kvs_lane/port_registers.tcl
  set early [lmap register [port_registers] {$register getName}]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    if {[get_full_name $cell] in $early} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend arrivals [sta::time_sta_ui [$path arrival]]
  }
  set file [open $build/kvs_lane_insertion.txt w]
  puts $file [format "min %.3f max %.3f mean %.3f registers %d" [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
    [llength $arrivals]]
  close $file
  puts "abstract: balanced insertion [exec cat $build/kvs_lane_insertion.txt], [llength $early] port registers left out"
}

write_timing_model -library_name kvs_lane_$corner -cell_name kvs_lane $build/kvs_lane_$corner.lib
# input constraints with the SDC's derates
source $::env(PROJECT_HOME)/flow/common/view_derates.tcl
# a test case can alter the view here (make view-derates-selftest, view-min-arcs-selftest)
if {[info exists ::env(VIEW_CASE)]} {
  source $::env(VIEW_CASE)
}
view_derate_inputs $build/kvs_lane_$corner.lib
# earliest clock-to-output arcs
source $::env(PROJECT_HOME)/flow/common/view_min_arcs.tcl
view_min_output_arcs $build/kvs_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/kvs_lane.lef
}
