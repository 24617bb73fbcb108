# hand-off
# as in make signoff, the lane is routed first and the rest is made with LANE_VIEW_SOURCE=final, so
# that the lane's views and the top built on them come from the routed lane
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff handoff-selftest

handoff: $(LANE)/final.gds
	$(MAKE) LANE_VIEW_SOURCE=final $(HANDOFF)/MANIFEST.tsv

# the routed netlist, and each mode's constraints written out stand-alone
# $(1) level, $(2) final layout without suffix, $(3) views that the level's session reads, $(4) environment
define handoff_sessions
$(BUILD)/$(1)/handoff/$(1)_routed.v: $(2).gds flow/common/handoff_netlist.tcl
	mkdir -p $(BUILD)/$(1)/handoff
	HANDOFF_DATABASE=$(2) HANDOFF_NETLIST=$$@ $(OPENROAD) flow/common/handoff_netlist.tcl \
	  > $(BUILD)/$(1)/handoff/netlist.log 2>&1 || { tail -5 $(BUILD)/$(1)/handoff/netlist.log; exit 1; }

$(BUILD)/$(1)/handoff/$(1)_%.sdc: $(2).gds $(3) constraints/$(1)/%.sdc constraints/$(1)/interface.sdc flow/common/handoff_sdc.tcl flow/common/libraries.tcl
	mkdir -p $(BUILD)/$(1)/handoff
	$(4) CORNERS="slow fast" HANDOFF_DATABASE=$(2) HANDOFF_MODE=$$* HANDOFF_SDC=$$@ $(OPENROAD) flow/common/handoff_sdc.tcl \
	  > $(BUILD)/$(1)/handoff/$$*.log 2>&1 || { tail -5 $(BUILD)/$(1)/handoff/$$*.log; exit 1; }
endef

$(eval $(call handoff_sessions,kvs_lane,$(LANE)/final,,$(LANE_ENV)))
$(eval $(call handoff_sessions,kvs_top,$(TOP_FINAL),$(LANE)/kvs_lane.lef,$(TOP_ENV)))

HANDOFF_SESSIONS := $(foreach level,kvs_lane kvs_top,$(BUILD)/$(level)/handoff/$(level)_routed.v \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/handoff/$(level)_$(mode).sdc))

# cell list and threshold mix of both final netlists
# a failed check still leaves its report, which would then pass for a current one, so every report
# goes with it
HANDOFF_CHECKS := $(foreach level,kvs_lane kvs_top,$(CHECKS)/$(level)_final_cells.txt $(CHECKS)/$(level)_final_vt.txt)

$(HANDOFF_CHECKS) &: $(LANE)/final.gds $(TOP_FINAL).gds $(KIT)/dont_use.txt scripts/check_cells.py scripts/check_vt_mix.py
	$(MAKE) checks-final || { rm -f $(HANDOFF_CHECKS); exit 1; }

# $(1) level, $(2) final layout without suffix, $(3) folder of its LEF and Liberty
define handoff_copy
	mkdir -p $(HANDOFF)/$(1)
	cp $(2).gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2).v $(HANDOFF)/$(1)/$(1).v
	cp $(2).spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do cp $(3)/$(1)_$$corner.lib $(HANDOFF)/$(1)/ || exit 1; done
	cp $(BUILD)/$(1)/handoff/$(1)_routed.v $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/handoff/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/
	cp $(CHECKS)/$(1)_final_cells.txt $(HANDOFF)/$(1)/$(1)_cells.txt
	cp $(CHECKS)/$(1)_final_vt.txt $(HANDOFF)/$(1)/$(1)_vt.txt
endef

$(HANDOFF)/MANIFEST.tsv: $(LANE)/final.gds $(LANE)/kvs_lane.lef $(TOP_FINAL).gds $(TOP_VIEWS)/kvs_top.lef \
  $(HANDOFF_SESSIONS) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	$(call handoff_copy,kvs_lane,$(LANE)/final,$(LANE))
	$(call handoff_copy,kvs_top,$(TOP_FINAL),$(TOP_VIEWS))
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --target handoff

# the manifest must stop on an empty file, a missing one and a stray one, on a set of small stand-ins
HANDOFF_SELFTEST := $(CHECKS)/handoff_selftest

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	for file in $$($(PYTHON) scripts/handoff_manifest.py --list); do \
	  mkdir -p $(HANDOFF_SELFTEST)/$$(dirname $$file) && echo "$$file" > $(HANDOFF_SELFTEST)/$$file || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_SELFTEST) --target handoff-selftest
	@test "$$(grep -vc '^#' $(HANDOFF_SELFTEST)/MANIFEST.tsv)" -eq "$$(( $$($(PYTHON) scripts/handoff_manifest.py --list | wc -l) + 1 ))" \
	  || { echo "FAIL: the manifest does not hold one row for each file"; exit 1; }
	: > $(HANDOFF_SELFTEST)/kvs_top/kvs_top.spef
	$(call expect_failure,$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_SELFTEST),hand-off manifest with an empty SPEF)
	@test ! -e $(HANDOFF_SELFTEST)/MANIFEST.tsv || { echo "FAIL: a failed manifest was left behind"; exit 1; }
	echo kvs_top/kvs_top.spef > $(HANDOFF_SELFTEST)/kvs_top/kvs_top.spef
	rm $(HANDOFF_SELFTEST)/kvs_lane/kvs_lane_fast.lib
	$(call expect_failure,$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_SELFTEST),hand-off manifest without the lane's fast Liberty)
	echo kvs_lane/kvs_lane_fast.lib > $(HANDOFF_SELFTEST)/kvs_lane/kvs_lane_fast.lib
	echo stray > $(HANDOFF_SELFTEST)/kvs_lane/kvs_lane_old.sdc
	$(call expect_failure,$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_SELFTEST),hand-off manifest with a stray file)
