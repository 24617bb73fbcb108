source $::env(PROJECT_HOME)/flow/common/pre_grt.tcl

# M4 to M7 carry no cell pins, so they keep less of the margin that the platform's 0.25 holds for
# pin access, which gives the crowded cut across the strip's middle more tracks
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_UPPER_ADJUSTMENT)
puts "pre_grt: layer adjustment $::env(GRT_UPPER_ADJUSTMENT) on M4-$::env(MAX_ROUTING_LAYER)"

# every incremental route of the stock stage ends after ten rounds with congestion allowed,
# because its own fifty rounds without congestion can stop the stage (GRT-0116)
if {[llength [info commands ::kvs_global_route]] == 0} {
  rename ::global_route ::kvs_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion -congestion_iterations 10
    }
    uplevel 1 [list ::kvs_global_route {*}$args]
  }
}
