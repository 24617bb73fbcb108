include $(PROJECT_HOME)/flow/kvs_lane/config.mk
include $(PROJECT_HOME)/flow/common/backend.mk

# signals on M2 to M5, M6 and above belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FLOW_SDC = $(PROJECT_HOME)/constraints/kvs_lane/flow.sdc
export POST_CTS_TCL = $(PROJECT_HOME)/flow/kvs_lane/post_cts.tcl

# slew and capacitance margins for the repair after global routing, which reads wires short: in the
# lane of commit 7c938e9 a BUFx10 driving 90 of the unpacker's select inputs came out at 329 ps at FF
# in the routed extraction against Liberty's 320 ps (17 pins over, lane sign-off 15), which no later
# stage repairs
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
