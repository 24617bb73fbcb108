# kvs_top from the clock tree to GDS: the synthesis settings, the shared back-end settings, the
# routed lane's abstract, timing views and GDS, and the top's routing layers (M2 to M7 for
# signals; M8 and M9 carry power only).
include $(PROJECT_HOME)/flow/kvs_top/config.mk
include $(PROJECT_HOME)/flow/common/backend.mk
export ADDITIONAL_LEFS += $(LANE_DIR)/kvs_lane.lef
export SLOW_LIB_FILES += $(LANE_DIR)/kvs_lane_slow.lib
export FAST_LIB_FILES += $(LANE_DIR)/kvs_lane_fast.lib
export ADDITIONAL_GDS = $(LANE_DIR)/final.gds
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FLOW_SDC = $(PROJECT_HOME)/constraints/kvs_top/flow.sdc

# global route: thirty rounds of rip-up. After the tree on the 64.8 um strip, ten rounds left 76
# overflows, and the repair's incremental routes (fifty rounds each, no congestion allowed, as the
# stock stage calls them) then ran for over ten minutes each; thirty rounds reached none after 22
# (top global route 9). Congestion stays allowed, so that a level with routing misses still
# reaches GDS and sign-off with them counted. Detailed routing is bounded at 30 rounds: a clean
# global route converges well before that, and one that doesn't is stopped.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30
export GRT_CLEAR_NDR = 1

# resistance-aware global routing: on the same tree, the first repair after global routing started
# from -297 ps without it and from -27 ps with it, since the merges' long inputs then take M5 to M7
# and not the far more resistive M2 and M3 (top route 5 against top route 4)
export ENABLE_RESISTANCE_AWARE = 1

# the top's own core_clk trunk: the tree builder gets the register branch alone, and the trunk
# from the pin to the lanes and the branch goes in after it (flow/kvs_top/clock_trunk.tcl)
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/kvs_top/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/flow/kvs_top/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/kvs_top/pre_grt.tcl
export GRT_UPPER_ADJUSTMENT = 0.15
# the repair after global routing is the top's own (flow/kvs_top/post_grt.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/kvs_top/post_grt.tcl
# the grid's M5 stripe ends at the lanes' pins are cut back before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_HOME)/flow/kvs_top/pre_drt.tcl
# top sign-off 1 found 544 pins over the 320 ps slew limit at SS on head-bus nets that the repair
# after global routing had judged shorter; the top's repairs keep a margin on slew and capacitance
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# the register branch's leaves stay within 20 um and 8 registers: in top sign-off 1 one leaf spanned
# three merges and its far register saw 120 ps of clock slew at TT (limit 60); at 30 um and 10
# registers merge 3's leaves still reached 64.7 ps (top sign-off 5). On route 6's placement, 20 um
# and 8 registers took the slowest top register from 587.0 to 568.7 ps after the tree (placement
# parasitics, slow corner), the merges' leaf slew from 66.4 ps to under 44 ps, and setup from
# +4.9 to +6.7 ps; a 15 um diameter and -balance_levels gave the same tree as 20 um and as 30 um
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 20

# setup read 110 to 150 ps worse at sign-off than after the tree in top route 1, most of it on nets
# that detailed routing took round the strip's middle, so the top repairs with a wider margin
export SETUP_SLACK_MARGIN = 40

# no antenna repair after global routing: the platform has no antenna rules or diode cells (0
# violations in every run), and the repair's own reroute forgets that congestion is allowed, so
# the parasitics estimate after it stops the stage with EST-0005 whenever any overflow is left
export MAX_REPAIR_ANTENNAS_ITER_GRT =
