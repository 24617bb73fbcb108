# flat timing
FLAT := $(BUILD)/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_TIME_LIMIT := 1200
FLAT_STA := sta -threads 2 -no_init -no_splash -exit

# core clock targets of the specification (ps)
FLAT_INSERTION_LIMIT := 595
FLAT_SKEW_LIMIT := 100

# the lanes' page_tready port registers stand on an early branch of the tree, so they count in the
# insertion and are listed apart from the skew
FLAT_EARLY_REGISTERS := u_lane*/u_unpacker/page_tready_n*
FLAT_EARLY_COUNT := 4

# each level's netlist and parasitics as the sign-off run writes them
LANE_SIGNOFF ?= $(BUILD)/signoff/kvs_lane
TOP_SIGNOFF ?= $(BUILD)/signoff/kvs_top
FLAT_LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_LANE_SPEF_slow ?= $(LANE_SIGNOFF)/parasitics/SS.spef
FLAT_LANE_SPEF_fast ?= $(LANE_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_SPEF_slow ?= $(TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(TOP_SIGNOFF)/parasitics/FF.spef

# NO_SPEF=1 times the netlists without wires, for development only. Its results go to a folder of
# their own, and the check never passes on them.
ifeq ($(NO_SPEF),1)
FLAT_RESULTS := $(FLAT)/no_spef
FLAT_NO_SPEF := 1
FLAT_CHECK_OPTIONS := --no-spef
else
FLAT_RESULTS := $(FLAT)
FLAT_NO_SPEF :=
FLAT_CHECK_OPTIONS :=
endif

FLAT_CHECK = $(PYTHON) scripts/flat_timing_check.py --lanes $(FLAT_LANES) \
  --max-insertion $(FLAT_INSERTION_LIMIT) --max-skew $(FLAT_SKEW_LIMIT) \
  --early-registers $(FLAT_EARLY_COUNT)

.PHONY: flat-timing flat-selftest

# one sta session for each mode and corner
# every session runs each time, because with timestamps alone a result from an earlier layout was
# summarized again while its inputs were missing
.PHONY: flat-sessions-always
flat-sessions-always:

define flat_session
$(FLAT_RESULTS)/$(1)_$(2).txt: flat-sessions-always
	mkdir -p $(FLAT_RESULTS)
	rm -f $$@ $$@.partial $(FLAT_RESULTS)/$(1)_$(2).status
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/kvs_top/$(1).sdc FLAT_RESULTS=$$@ FLAT_EARLY_REGISTERS='$(FLAT_EARLY_REGISTERS)' \
	  LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) NO_SPEF=$(FLAT_NO_SPEF) \
	  timeout $(FLAT_TIME_LIMIT) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_RESULTS)/$(1)_$(2).log 2>&1; \
	  echo $$$$? > $(FLAT_RESULTS)/$(1)_$(2).status
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RESULTS)/$(mode)_$(corner).txt))
	$(FLAT_CHECK) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --results $(FLAT_RESULTS) $(FLAT_CHECK_OPTIONS) \
	  | tee $(FLAT_RESULTS)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# bad inputs, and clean results that must pass
FLAT_CASES := tests/cases/flat
FLAT_SELFTEST := $(FLAT)/selftest

# the check must fail on folder $(1) with a line that matches $(2); $(3) more options
define flat_expect_failure
	@if $(FLAT_CHECK) --modes func --corners slow --results $(1) $(3) > $(1)/check.log 2>&1; then \
	  echo "FAIL: the flat timing check passed $(1)"; cat $(1)/check.log; exit 1; \
	elif grep -Eq -- "$(2)" $(1)/check.log; then \
	  echo "ok: $(1) failed as expected: $$(grep -Eh -m1 -- "$(2)" $(1)/check.log)"; \
	else \
	  echo "FAIL: $(1) failed for another reason"; grep FAIL $(1)/check.log; exit 1; \
	fi
endef

# a session on the small design: case, lane netlist, SDC, SPEF, NO_SPEF, expected line
define flat_session_case
	rm -rf $(FLAT_SELFTEST)/$(1)
	mkdir -p $(FLAT_SELFTEST)/$(1)
	FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(3) FLAT_RESULTS=$(FLAT_SELFTEST)/$(1)/func_slow.txt \
	  LANE_NETLIST=$(2) TOP_NETLIST=$(FLAT_CASES)/small_top.v LANE_SPEF=$(4) TOP_SPEF=$(4) NO_SPEF=$(5) \
	  timeout $(FLAT_TIME_LIMIT) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_SELFTEST)/$(1)/func_slow.log 2>&1; \
	  echo $$? > $(FLAT_SELFTEST)/$(1)/func_slow.status
	$(call flat_expect_failure,$(FLAT_SELFTEST)/$(1),$(6),$(if $(5),--no-spef))
endef

flat-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)
	@$(FLAT_CHECK) --modes func --corners slow --results $(FLAT_CASES)/clean > $(FLAT_SELFTEST)/clean.log 2>&1 \
	  || { echo "FAIL: the flat timing check fails clean results"; cat $(FLAT_SELFTEST)/clean.log; exit 1; }
	@echo "ok: clean results pass: $$(tail -1 $(FLAT_SELFTEST)/clean.log)"
	@for case in $(FLAT_CASES)/*/expect.txt; do \
	  folder=$$(dirname $$case); \
	  name=$$(basename $$folder); \
	  expected=$$(cat $$case); \
	  mkdir -p $(FLAT_SELFTEST)/$$name; \
	  if $(FLAT_CHECK) --modes func --corners slow --results $$folder > $(FLAT_SELFTEST)/$$name/check.log 2>&1; then \
	    echo "FAIL: the flat timing check passed $$name"; exit 1; \
	  elif ! grep -Eq -- "$$expected" $(FLAT_SELFTEST)/$$name/check.log; then \
	    echo "FAIL: $$name failed without '$$expected'"; grep FAIL $(FLAT_SELFTEST)/$$name/check.log; exit 1; \
	  fi; \
	  echo "ok: $$name failed as expected: $$(grep -Eh -m1 -- "$$expected" $(FLAT_SELFTEST)/$$name/check.log)"; \
	done
	$(call flat_session_case,ideal_clocks,$(FLAT_CASES)/small_lane.v,$(FLAT_CASES)/ideal_clocks.sdc,,1,registers of core_clk have no propagated clock)
	$(call flat_session_case,unknown_master,$(FLAT_CASES)/unknown_master_lane.v,$(FLAT_CASES)/ideal_clocks.sdc,,1,masters without a Liberty view)
	$(call flat_session_case,missing_spef,$(FLAT_CASES)/small_lane.v,$(FLAT_CASES)/ideal_clocks.sdc,$(FLAT_SELFTEST)/missing.spef,,missing input)

# the list's merge: two rounds join with their comment lines and the union of their entries, and a
# line that is neither a cell nor "capture NAME" stops it
ECO_LIST_CASES := tests/cases/eco_list
ECO_LIST_SELFTEST := $(FLAT)/eco_list_selftest

.PHONY: eco-list-selftest
eco-list-selftest:
	rm -rf $(ECO_LIST_SELFTEST)
	mkdir -p $(ECO_LIST_SELFTEST)
	$(PYTHON) scripts/eco_list_merge.py --first --round $(ECO_LIST_CASES)/round1.txt --list $(ECO_LIST_SELFTEST)/list.txt
	$(PYTHON) scripts/eco_list_merge.py --round $(ECO_LIST_CASES)/round2.txt --list $(ECO_LIST_SELFTEST)/list.txt
	@test "$$(grep -vc '^#' $(ECO_LIST_SELFTEST)/list.txt)" -eq 6 || { echo "FAIL: the merged list does not hold the 6 entries of both rounds"; cat $(ECO_LIST_SELFTEST)/list.txt; exit 1; }
	@test "$$(grep -c '^# round' $(ECO_LIST_SELFTEST)/list.txt)" -eq 2 || { echo "FAIL: the merged list does not name both rounds"; exit 1; }
	@test "$$(grep -c '^capture ' $(ECO_LIST_SELFTEST)/list.txt)" -eq 1 || { echo "FAIL: the merged list does not hold the capture flop once"; exit 1; }
	@test "$$(tail -1 $(ECO_LIST_SELFTEST)/list.txt)" = 'capture g_merge[0].u_merge.lower_first[1]$$_DFF_P_' || { echo "FAIL: the capture entry is not last"; exit 1; }
	@if $(PYTHON) scripts/eco_list_merge.py --round $(ECO_LIST_CASES)/bad_line.txt --list $(ECO_LIST_SELFTEST)/list.txt > $(ECO_LIST_SELFTEST)/bad.log 2>&1; then \
	  echo "FAIL: the list's merge passed a line with two names"; exit 1; \
	elif grep -q 'not a cell name' $(ECO_LIST_SELFTEST)/bad.log; then \
	  echo "ok: the list's merge stopped on a line with two names: $$(cat $(ECO_LIST_SELFTEST)/bad.log)"; \
	else \
	  echo "FAIL: the list's merge stopped for another reason"; cat $(ECO_LIST_SELFTEST)/bad.log; exit 1; \
	fi
	@if $(PYTHON) scripts/eco_list_merge.py --round $(ECO_LIST_CASES)/round2.txt --list $(ECO_LIST_CASES)/bad_line.txt > $(ECO_LIST_SELFTEST)/no_round.log 2>&1; then \
	  echo "FAIL: the list's merge joined a round to a list with a bad line"; exit 1; \
	elif grep -q 'bad_line.txt:3: not a cell name' $(ECO_LIST_SELFTEST)/no_round.log; then \
	  echo "ok: the list's merge stopped on a committed list with a bad line: $$(cat $(ECO_LIST_SELFTEST)/no_round.log)"; \
	else \
	  echo "FAIL: the list's merge stopped for another reason"; cat $(ECO_LIST_SELFTEST)/no_round.log; exit 1; \
	fi

