HANDOFF := $(BUILD)/handoff

.PHONY: handoff-selftest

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
