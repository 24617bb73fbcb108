include $(PROJECT_HOME)/flow/kvs_top/config.mk
include $(PROJECT_HOME)/flow/common/backend.mk

# routed lane
export ADDITIONAL_LEFS += $(LANE_DIR)/kvs_lane.lef
export SLOW_LIB_FILES += $(LANE_DIR)/kvs_lane_slow.lib
export FAST_LIB_FILES += $(LANE_DIR)/kvs_lane_fast.lib
export ADDITIONAL_GDS = $(LANE_DIR)/final.gds

# signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FLOW_SDC = $(PROJECT_HOME)/constraints/kvs_top/flow.sdc

# routing rounds
# congestion stays allowed, so that a level with routing misses still reaches GDS and sign-off
# with them counted
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30
export GRT_CLEAR_NDR = 1

# resistance-aware global routing puts the merges' long inputs on M5 to M7, off the far more
# resistive M2 and M3
export ENABLE_RESISTANCE_AWARE = 1

# core_clk trunk to the lanes, built after the stock tree
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/kvs_top/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/flow/kvs_top/post_cts.tcl

# smaller adjustment on M4 to M7, which carry no cell pins. The head buses cross the strip's middle
# (x = 200 to 260 um) on M4 and M6, and at 0.15 the global route of that cut ended at the edge: top
# route 16 needed 25 of its 30 extra rounds. With the trunk 24 ps later, two builds left 3 and 13
# overflows after 30 rounds (877,302 and 893,918 um of wire against 822,198), and the first began its
# repair at global route at -229 ps of setup after the detours. At 0.10 the second build's tree routed
# to no overflow in 14 rounds with 803,107 um
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/kvs_top/pre_grt.tcl
export GRT_UPPER_ADJUSTMENT = 0.10

# the top's own repair after global routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/kvs_top/post_grt.tcl

# M5 stripe ends cut back before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_HOME)/flow/kvs_top/pre_drt.tcl

# slew and capacitance margins, because the repair after global routing underestimates the
# head-bus nets
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# small leaves keep the merges' clock slew under the typical-corner limit
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 20

# a wider setup margin, because detailed routing takes nets round the strip's crowded middle
export SETUP_SLACK_MARGIN = 40

# no antenna repair after global routing. The platform has no antenna rules or diodes, and the
# repair's reroute forgets that congestion is allowed, which stops the stage (EST-0005) on any overflow
export MAX_REPAIR_ANTENNAS_ITER_GRT =
