SIGNOFF_LOG := $(BUILD)/signoff_make

.PHONY: signoff signoff-runs own-checks checks-final

signoff:
	$(MAKE) final-lane
	$(MAKE) LANE_VIEW_SOURCE=final final-top eco-top bumps-top views-top
	$(MAKE) -k signoff-runs own-checks

# the lane first, since the top's levels check reads its run
signoff-runs:
	mkdir -p $(SIGNOFF_LOG)
	status=0; \
	for level in kvs_lane kvs_top; do \
	  signoff run signoff/$$level.toml > $(SIGNOFF_LOG)/$$level.log 2>&1 || status=1; \
	  tail -1 $(SIGNOFF_LOG)/$$level.log; \
	done; \
	exit $$status

own-checks: checks-final scan-sim xprop-rtl xprop-gate xprop-gate-resets xprop-resets-selftest flat-timing lane-feed-drop views-lane-check views-top-check

# cell list, threshold mix and flop masters, and the floorplan and chain checks, on the final
# databases (clock tree and hold buffers included)
checks-final: $(KIT)/dont_use.txt
	$(call level_checks,$(LANE)/final.odb,kvs_lane_final,$(LANE_MACROS))
	$(call level_checks,$(TOP_FINAL).odb,kvs_top_final,$(TOP_MACROS))
	STAGE=place DATABASE=$(LANE)/final.odb $(LANE_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(CHECKS)/kvs_lane_final_floorplan.txt; test $${PIPESTATUS[0]} -eq 0
	STAGE=place DATABASE=$(TOP_FINAL).odb $(TOP_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(CHECKS)/kvs_top_final_floorplan.txt; test $${PIPESTATUS[0]} -eq 0
