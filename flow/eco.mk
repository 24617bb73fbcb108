# Timing ECO on the routed top, as a stage of its own: flow/kvs_top/eco.tcl swaps the cells of the
# failing setup paths to SLVT on the route stage's database, timed on its final extraction, and an
# ORFS variant (eco) then makes the final report, SPEF, netlist and GDS from it. The top's
# sign-off and the project's own checks read this layout.
TOP_ECO_RESULTS = $(BUILD)/kvs_top/orfs/results/asap7/kvs_top/eco
TOP_FINAL := $(TOP)/eco/final

.PHONY: eco-top
eco-top: $(TOP_FINAL).gds

# flat timing's list names the cells of one routed top: a new route starts its first ECO with
# ECO_FLAT_LIST= (empty), and make flat-eco-cells then writes the list for it
ECO_FLAT_LIST ?= $(wildcard flow/kvs_top/eco_flat_cells.txt)

$(TOP_FINAL).gds: $(TOP)/final.gds flow/kvs_top/eco.tcl $(ECO_FLAT_LIST)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP)/eco
	$(TOP_ENV) CORNERS="slow fast" ECO_INPUT=$(call ORFS_RESULTS,kvs_top)/5_route.odb ECO_SPEF=$(TOP)/final.spef \
	  ECO_FLAT_CELLS=$(addprefix $(PROJECT_HOME)/,$(ECO_FLAT_LIST)) \
	  ECO_OUTPUT=$(TOP_ECO_RESULTS) $(OPENROAD) flow/kvs_top/eco.tcl 2>&1 | tee $(TOP)/eco/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call orfs,kvs_top,FLOW_VARIANT=eco do-finish do-gds,eco/final)
	for ext in odb def v sdc spef gds; do cp $(TOP_ECO_RESULTS)/6_final.$$ext $(TOP_FINAL).$$ext; done
