export PLATFORM = asap7
export DESIGN_NAME = kvs_lane
export DESIGN_NICKNAME = kvs_lane

include $(PROJECT_HOME)/flow/kvs_lane/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/rtl/,$(LANE_RTL))
export SDC_FILE = $(WORK_HOME)/func.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 937
# the flow's synthesis with explicit reset gates ahead of its flip-flop mapping (flow/common/synth.tcl)
export SYNTH_SCRIPT = $(PROJECT_HOME)/flow/common/synth.tcl

export NUM_CORES = 8
