source $::env(PROJECT_HOME)/flow/common/checks.tcl
source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $build/5_place.odb
source $platform/setRC.tcl
read_checked_sdc $::env(PROJECT_HOME)/constraints/$level/flow.sdc

# layers
set top_layer [dict get [dict create kvs_lane M5 kvs_top M7] $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set adjustment [expr {[info exists ::env(GRT_ADJUSTMENT)] ? $::env(GRT_ADJUSTMENT) : 0.15}]
set iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 3}]
set_global_routing_layer_adjustment M2-$top_layer $adjustment
# M4 and up apart from the pin access layers
if {[info exists ::env(GRT_UPPER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M4-$top_layer $::env(GRT_UPPER_ADJUSTMENT)
}

# global route
global_route -congestion_iterations $iterations \
  -congestion_report_file $build/6_groute_congestion.rpt \
  -allow_congestion -verbose
write_db $build/6_groute.odb

# timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/6_groute_paths.rpt
