# the stock repair's reroute of fifty rounds without congestion stopped the stage (GRT-0116), so
# the top skips it and reroutes here in ten rounds with congestion allowed
proc top_incremental_route {report} {
  set resistance_aware {}
  if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    set resistance_aware -resistance_aware
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/$report {*}$resistance_aware
}

# repair on global-route parasitics
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
top_incremental_route congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
top_incremental_route congestion_post_repair_timing.rpt

# the incremental routes detour other nets round the new buffers, so the repair runs once more
estimate_parasitics -global_routing
report_worst_slack -max
repair_design_helper
repair_timing_helper

# second hold repair
source $::env(PROJECT_HOME)/flow/kvs_top/hold_pass.tcl
top_hold_pass
top_incremental_route congestion_post_repair_final.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
# the guides are written again, since the stage wrote them before this hook
write_guides $::env(RESULTS_DIR)/route.guide
puts "post_grt: repaired on global-route parasitics"
