ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
define orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_HOME)/flow/$(1)/backend.mk \
	  WORK_HOME=$(BUILD)/$(1)/orfs PROJECT_HOME=$(PROJECT_HOME) LANE_DIR=$(LANE) \
	  DONT_USE_CELLS="$$$$(cat $(KIT)/dont_use.txt)" $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || (tail -40 $(BUILD)/$(1)/$(3).log; exit 1)
endef

BACKEND_COMMON := flow/backend.mk flow/common/backend.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/pre_grt.tcl

.PHONY: cts-lane grt-lane route-lane final-lane cts-top grt-top route-top final-top

cts-lane: $(LANE)/6_cts.odb
grt-lane: $(LANE)/7_grt.odb
route-lane: $(LANE)/8_route.odb
final-lane: $(LANE)/final.gds

cts-top: $(TOP)/6_cts.odb
grt-top: $(TOP)/7_grt.odb
route-top: $(TOP)/8_route.odb
final-top: $(TOP)/final.gds

# $(1) level, $(2) level's build folder
define backend_rules
$(2)/6_cts.odb: $(2)/5_place.odb $(BACKEND_COMMON) flow/$(1)/backend.mk constraints/$(1)/flow.sdc constraints/$(1)/interface.sdc $(wildcard flow/$(1)/pre_cts.tcl flow/$(1)/post_cts.tcl flow/$(1)/gate_balance.tcl flow/$(1)/port_registers.tcl flow/$(1)/clock_trunk.tcl flow/$(1)/test_mode.tcl flow/$(1)/hold_pass.tcl)
	mkdir -p $(call ORFS_RESULTS,$(1))
	cp $(2)/5_place.odb $(call ORFS_RESULTS,$(1))/3_place.odb
	echo "source $(PROJECT_HOME)/constraints/$(1)/flow.sdc" > $(call ORFS_RESULTS,$(1))/3_place.sdc
	$(call orfs,$(1),do-4_1_cts do-4_cts,6_cts)
	cp $(call ORFS_RESULTS,$(1))/4_cts.odb $$@

$(2)/7_grt.odb: $(2)/6_cts.odb $(wildcard flow/$(1)/pre_grt.tcl flow/$(1)/post_grt.tcl flow/$(1)/hold_pass.tcl)
	$(call orfs,$(1),do-5_1_grt,7_grt)
	cp $(call ORFS_RESULTS,$(1))/5_1_grt.odb $$@

$(2)/8_route.odb: $(2)/7_grt.odb $(wildcard flow/$(1)/pre_drt.tcl)
	$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,8_route)
	cp $(call ORFS_RESULTS,$(1))/5_route.odb $$@

$(2)/final.gds: $(2)/8_route.odb flow/common/pre_final_report.tcl
	$(call orfs,$(1),do-finish do-gds,final)
	for ext in odb def v sdc spef gds; do cp $(call ORFS_RESULTS,$(1))/6_final.$$$$ext $(2)/final.$$$$ext; done
endef

$(eval $(call backend_rules,kvs_lane,$(LANE)))
$(eval $(call backend_rules,kvs_top,$(TOP)))

