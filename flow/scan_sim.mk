# scan shift simulation
SCAN_SIM := $(BUILD)/scan_sim
LANE_NETLIST ?= $(BUILD)/kvs_lane/final.v
TOP_NETLIST ?= $(TOP_FINAL).v
SCAN_LANE_CLOCKS := 0-5:core_clk
SCAN_TOP_CLOCKS := 0-2:core_clk 3:dma_clk 4-27:core_clk
SCAN_WINDOW := 256
SCAN_TIME_LIMIT := 900

# a chain table from elsewhere (the scan insertion report) can replace the traced one in the shift
SCAN_CHAIN_TABLE ?=

.PHONY: scan-sim scan-sim-lane scan-sim-top scan-sim-selftest

scan-sim: scan-sim-lane scan-sim-top

# trace: folder, top module, netlists, chain clocks
define scan_trace
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) scripts/scan_chains.py $(3) --top $(2) --platform $(PLATFORM_DIR) --sim-models tb/models \
	  $(addprefix --clock ,$(4)) --chains-out $(1)/chains.txt --order-out $(1)/order.txt \
	  --cells-out $(1)/cells.v 2>&1 | tee $(1)/trace.log; test $${PIPESTATUS[0]} -eq 0
endef

# shift: folder, netlists, defines
# Icarus only warns on a port of the wrong width, so every compile warning stops the run.
define scan_shift
	iverilog -g2012 -DSCAN_CHAINS=$$(wc -l < $(or $(SCAN_CHAIN_TABLE),$(1)/chains.txt)) $(3) -s scan_shift_tb -o $(1)/shift.vvp \
	  tb/scan/scan_shift_tb.sv $(1)/cells.v tb/models/*.sv $(2) > $(1)/compile.log 2>&1 \
	  || { cat $(1)/compile.log; exit 1; }
	if grep -i warning $(1)/compile.log; then exit 1; fi
	timeout $(SCAN_TIME_LIMIT) vvp -n $(1)/shift.vvp +chains=$(or $(SCAN_CHAIN_TABLE),$(1)/chains.txt) +window=$(SCAN_WINDOW) 2>&1 \
	  | tee $(1)/shift.log; test $${PIPESTATUS[0]} -eq 0
	grep -qx "SCAN SHIFT PASS" $(1)/shift.log
endef

scan-sim-lane:
	$(call scan_trace,$(SCAN_SIM)/kvs_lane,kvs_lane,$(LANE_NETLIST),$(SCAN_LANE_CLOCKS))
	$(call scan_shift,$(SCAN_SIM)/kvs_lane,$(LANE_NETLIST),)

scan-sim-top:
	$(call scan_trace,$(SCAN_SIM)/kvs_top,kvs_top,$(TOP_NETLIST) $(LANE_NETLIST),$(SCAN_TOP_CLOCKS))
	$(call scan_shift,$(SCAN_SIM)/kvs_top,$(TOP_NETLIST) $(LANE_NETLIST),-DSCAN_LEVEL_TOP)

# each case breaks one chain of a good netlist (or the chain table) and must fail the check for
# the reason that the case names
SCAN_SELFTEST := $(SCAN_SIM)/selftest

scan-sim-selftest:
	$(call scan_trace,$(SCAN_SELFTEST)/good_lane,kvs_lane,$(LANE_NETLIST),$(SCAN_LANE_CLOCKS))
	$(call scan_trace,$(SCAN_SELFTEST)/good_top,kvs_top,$(TOP_NETLIST) $(LANE_NETLIST),$(SCAN_TOP_CLOCKS))
	@for case in tests/cases/scan/*.case; do \
	  name=$$(basename $$case .case); \
	  folder=$(SCAN_SELFTEST)/$$name; \
	  level=$$(awk '$$1 == "level" {print $$2}' $$case); \
	  rm -rf $$folder; \
	  arguments=$$($(PYTHON) tb/scan/bad_case.py $$case --out $$folder --good $(SCAN_SELFTEST)/good_$$level \
	    --netlist $$(if [ $$level = top ]; then echo $(TOP_NETLIST); else echo $(LANE_NETLIST); fi)) || exit 1; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$arguments SCAN_SIM=$$folder/check > $$folder/check.log 2>&1; then \
	    echo "FAIL: $$name passes the scan shift check"; exit 1; \
	  fi; \
	  while read -r expected; do \
	    if ! grep -Eq -- "$$expected" $$folder/check.log; then \
	      echo "FAIL: $$name stopped the check without '$$expected'"; tail -5 $$folder/check.log; exit 1; \
	    fi; \
	  done < $$folder/expect.txt; \
	  echo "ok: $$name failed as expected: $$(grep -Eh -m1 -- "$$(head -1 $$folder/expect.txt)" $$folder/check.log)"; \
	done
