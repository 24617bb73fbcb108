# corners
# the memories have one typical view, read at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree of LVT buffers
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/flow/common/post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_HOME)/flow/common/pre_final_report.tcl

# repair margins (ps), to cover the sign-off extraction and flat timing
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# the fake memories have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1
export OR_SEED = 7

# routing layers, set before global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/common/pre_grt.tcl
