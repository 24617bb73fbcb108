export PLATFORM = asap7
export DESIGN_NAME = kvs_top
export DESIGN_NICKNAME = kvs_top

# the lanes stay black boxes, but the parser still reads their whole RTL
include $(PROJECT_HOME)/flow/kvs_lane/rtl.mk
include $(PROJECT_HOME)/flow/kvs_top/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/rtl/,$(sort $(LANE_RTL) $(TOP_RTL)))
export SYNTH_BLACKBOXES = kvs_lane
export SDC_FILE = $(WORK_HOME)/func.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 937

export NUM_CORES = 8
