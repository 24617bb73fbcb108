include $(PROJECT_HOME)/flow/kvs_lane/config.mk
include $(PROJECT_HOME)/flow/common/backend.mk

# signals on M2 to M5, M6 and above belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FLOW_SDC = $(PROJECT_HOME)/constraints/kvs_lane/flow.sdc
export POST_CTS_TCL = $(PROJECT_HOME)/flow/kvs_lane/post_cts.tcl
