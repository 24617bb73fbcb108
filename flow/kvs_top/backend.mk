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

# the top's global route kept 27,000 overflows after ten rounds of rip-up at 40% target density
# (the head buses gather in the middle of the strip), and thirty rounds take about 40 minutes. The
# route is taken to the end with its congestion, and detailed routing is cut off after ten rounds,
# so that the level reaches GDS and sign-off with its routing misses counted.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 10
export GRT_CLEAR_NDR = 1

# the top's own core_clk trunk: the tree builder gets the register branch alone, and the trunk
# from the pin to the lanes and the branch goes in after it (flow/kvs_top/clock_trunk.tcl)
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/kvs_top/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/flow/kvs_top/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/kvs_top/pre_grt.tcl
export GRT_UPPER_ADJUSTMENT = 0.15
