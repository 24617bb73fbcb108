# After the top's global route (ORFS hook, sourced inside a procedure)
# The stock stage repairs on global-route parasitics and then reroutes the moved nets with fifty
# rounds and no congestion allowed: on the top, the 333 repair buffers' nets left congestion that
# those rounds did not clear, and the stage stopped with GRT-0116 after 30 minutes (top route 2).
# The top skips that repair (SKIP_INCREMENTAL_REPAIR) and makes it here: the same repair_design
# and repair_timing, each followed by legalization and an incremental route of at most ten rounds
# with congestion allowed, whose overflow is reported and left to the detailed router.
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

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
top_incremental_route congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
top_incremental_route congestion_post_repair_timing.rpt

# the incremental routes reroute other nets around the new buffers, and in the strip's middle
# those detours are long (a 16 um net of lane 3's head routed to 19 fF in top route 1), so the
# repair runs once more on the rerouted nets
estimate_parasitics -global_routing
report_worst_slack -max
repair_design_helper
repair_timing_helper
# hold with a smaller setup margin (flow/kvs_top/hold_pass.tcl)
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
