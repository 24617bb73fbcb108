# the port budgets count from the mean clock arrival, so the constraints are read again once the
# tree stands. ORFS has unset SDC_FILE by now, so the path comes in FLOW_SDC
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew

# repair at both corners
repair_design_helper
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
puts "post_cts: constraints sourced after the tree, setup and hold repaired"
