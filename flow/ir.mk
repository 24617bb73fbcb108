# drop to the lanes' pins
LANE_FEED := $(BUILD)/lane_feed
LANE_FEED_DATABASE ?= $(TOP_FINAL).odb
LANE_FEED_TOP_POWER ?= $(BUILD)/signoff/kvs_top/power/instances.tsv
LANE_FEED_LANE_POWER ?= $(BUILD)/signoff/kvs_lane/power/instances.tsv
LANE_FEED_BUMPS ?= signoff/kvs_top_bumps.toml
LANE_FEED_OPENROAD := openroad -no_init -no_splash -exit -threads 2
LANE_FEED_ENV = LANE_FEED_DATABASE=$(LANE_FEED_DATABASE) LANE_FEED_TOP_POWER=$(LANE_FEED_TOP_POWER) \
  LANE_FEED_LANE_POWER=$(LANE_FEED_LANE_POWER) LANE_FEED_BUMPS=$(LANE_FEED_BUMPS)

.PHONY: lane-feed-drop lane-feed-selftest

lane-feed-drop:
	mkdir -p $(LANE_FEED)
	$(LANE_FEED_ENV) LANE_FEED_RESULTS=$(LANE_FEED) $(LANE_FEED_OPENROAD) scripts/lane_feed_drop.tcl 2>&1 \
	  | tee $(LANE_FEED)/lane_feed_drop.log; test $${PIPESTATUS[0]} -eq 0

# the check must fail on case $(1) (more settings $(2)) with a line that matches $(3)
define lane_feed_expect_failure
	@mkdir -p $(LANE_FEED)/selftest/$(1)
	@if $(LANE_FEED_ENV) LANE_FEED_RESULTS=$(LANE_FEED)/selftest/$(1) $(2) $(LANE_FEED_OPENROAD) scripts/lane_feed_drop.tcl \
	  > $(LANE_FEED)/selftest/$(1)/check.log 2>&1; then \
	  echo "FAIL: the lane feed drop check passed $(1)"; exit 1; \
	elif grep -Eq -- "$(3)" $(LANE_FEED)/selftest/$(1)/check.log; then \
	  echo "ok: $(1) failed as expected: $$(grep -h 'LANE FEED DROP FAIL' $(LANE_FEED)/selftest/$(1)/check.log)"; \
	else \
	  echo "FAIL: $(1) failed for another reason"; tail -5 $(LANE_FEED)/selftest/$(1)/check.log; exit 1; \
	fi
endef

# lane 1 fed only at its lowest M8 crossings must fail on VDD by ten percent or more
lane-feed-selftest:
	rm -rf $(LANE_FEED)/selftest
	$(call lane_feed_expect_failure,missing_power,LANE_FEED_TOP_POWER=$(LANE_FEED)/selftest/missing.tsv,FAIL: missing input .*missing.tsv)
	$(call lane_feed_expect_failure,stacks,LANE_FEED_CASE=$(PROJECT_HOME)/tests/cases/lane_feed_stacks.tcl,FAIL: drop at the lanes' pins .*VDD [0-9][0-9]+\.[0-9]+% at u_lane1)
