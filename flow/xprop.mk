# four-state simulation
XPROP := $(BUILD)/xprop
XPROP_TB := tb/xprop/kvs_xprop_tb.sv tb/xprop/kvs_xprop_probe.sv tb/xprop/kvs_xprop_lane.sv
XPROP_RTL := kvs_pkg.sv $(filter-out kvs_pkg.sv,$(sort $(LANE_RTL) $(TOP_RTL)))
XPROP_RTL_DIR ?= rtl
XPROP_RTL_OUT ?= $(XPROP)/rtl
XPROP_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv
XPROP_TIME_LIMIT := 900
TOP_NETLIST ?= $(TOP_FINAL).v
LANE_NETLIST ?= $(BUILD)/kvs_lane/final.v

.PHONY: xprop-rtl xprop-gate xprop-selftest xprop-gate-resets xprop-resets-selftest

# compile and run: folder, sources, defines
# Icarus only warns on a port of the wrong width, so every warning stops the run. Two of its notes
# are expected: always_comb blocks that read part of a vector become sensitive to all of it, and the
# cells' ifnone timing paths are dropped. Any other note stops the run as well.
define xprop_run
	rm -rf $(1)
	mkdir -p $(1)
	iverilog -g2012 $(3) -s kvs_xprop_tb -o $(1)/xprop.vvp $(XPROP_TB) $(2) > $(1)/compile.log 2>&1 \
	  || { cat $(1)/compile.log; echo "FAIL xprop: compile errors"; exit 1; }
	if grep -i warning $(1)/compile.log; then echo "FAIL xprop: compile warnings"; exit 1; fi
	if grep sorry $(1)/compile.log | grep -v -e "constant selects in always_" -e "ifnone with an edge-sensitive path"; then \
	  echo "FAIL xprop: unsupported construct"; exit 1; \
	fi
	timeout $(XPROP_TIME_LIMIT) vvp -n $(1)/xprop.vvp 2>&1 | tee $(1)/sim.log; test $${PIPESTATUS[0]} -eq 0
	grep -q "^PASS xprop" $(1)/sim.log
endef

xprop-rtl:
	$(call xprop_run,$(XPROP_RTL_OUT),$(addprefix $(XPROP_RTL_DIR)/,$(XPROP_RTL)) $(XPROP_MACRO_MODELS) tb/models/ICGx2_ASAP7_75t_L.sv,)

# The kit has Verilog models of its RVT cells only. The LVT and SLVT models are copies with the
# suffix changed, since the three share their functions. Flop outputs get a 10 ps delay, so that a
# flop behind a clock gate or a clock buffer, which sees the edge a few zero-time steps late, cannot
# capture data launched by the same edge.
XPROP_CELL_SOURCES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

xprop-gate:
	test -f "$(TOP_NETLIST)" || { echo "FAIL xprop: no top netlist '$(TOP_NETLIST)'"; exit 1; }
	test -f "$(LANE_NETLIST)" || { echo "FAIL xprop: no lane netlist '$(LANE_NETLIST)'"; exit 1; }
	test -n "$(XPROP_CELL_SOURCES)" || { echo "FAIL xprop: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(XPROP)/cells
	for vt in R L SL; do \
	  for model in $(XPROP_CELL_SOURCES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (Q/\1buf #(0.01) (Q/' $$model; \
	  done; \
	done > $(XPROP)/cells/asap7_cells.v
	$(call xprop_run,$(XPROP)/gate,$(TOP_NETLIST) $(LANE_NETLIST) $(XPROP_MACRO_MODELS) $(XPROP)/cells/asap7_cells.v,-DGATE)

# Registers that the gate-level run leaves unknown at the end of reset, and whether reset fixes their
# next state in two-state logic (scripts/xprop_reset_proof.py). The run is the gate-level run above
# with lane 0's nets dumped up to the resets' release; its own verdict is not read here.
XPROP_RESETS := $(XPROP)/resets
XPROP_RESET_TIME_PS := 19900
XPROP_BROKEN_REGISTER := u_unpacker/beat_index[0]

define xprop_resets
	test -f "$(TOP_NETLIST)" || { echo "FAIL reset proof: no top netlist '$(TOP_NETLIST)'"; exit 1; }
	test -f "$(2)" || { echo "FAIL reset proof: no lane netlist '$(2)'"; exit 1; }
	test -n "$(XPROP_CELL_SOURCES)" || { echo "FAIL reset proof: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/cells
	for vt in R L SL; do \
	  for model in $(XPROP_CELL_SOURCES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (Q/\1buf #(0.01) (Q/' $$model; \
	  done; \
	done > $(1)/cells/asap7_cells.v
	iverilog -g2012 -DGATE '-DXPROP_DUMP_FILE="$(1)/lane0.vcd"' -s kvs_xprop_tb -s kvs_xprop_dump -o $(1)/xprop.vvp \
	  $(XPROP_TB) tb/xprop/kvs_xprop_dump.sv $(TOP_NETLIST) $(2) $(XPROP_MACRO_MODELS) $(1)/cells/asap7_cells.v \
	  > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; echo "FAIL reset proof: compile errors"; exit 1; }
	timeout $(XPROP_TIME_LIMIT) vvp -n $(1)/xprop.vvp > $(1)/sim.log 2>&1; \
	  test $$? -le 1 || { tail -5 $(1)/sim.log; echo "FAIL reset proof: the run stopped"; exit 1; }
	test -s $(1)/lane0.vcd || { echo "FAIL reset proof: no dump"; exit 1; }
	$(PYTHON) scripts/xprop_reset_proof.py --vcd $(1)/lane0.vcd --scope kvs_xprop_tb.dut.u_lane0 \
	  --time $(XPROP_RESET_TIME_PS) --netlist $(2) --cells $(XPROP_CELL_SOURCES) --work $(1)/proof 2>&1 | tee $(1)/proof.txt; \
	  test $${PIPESTATUS[0]} -eq 0
endef

xprop-gate-resets:
	$(call xprop_resets,$(XPROP_RESETS),$(LANE_NETLIST))

# the proof must fail on a lane whose register's D is its own output
xprop-resets-selftest:
	mkdir -p $(XPROP_RESETS)_selftest
	$(PYTHON) tests/cases/xprop_resets/break_reset.py $(LANE_NETLIST) '$(XPROP_BROKEN_REGISTER)' $(XPROP_RESETS)_selftest/lane.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-resets-case > $(XPROP_RESETS)_selftest/check.log 2>&1; then \
	  echo "FAIL: the reset proof passed a register that reset does not reach"; exit 1; \
	elif grep 'NOT constant' $(XPROP_RESETS)_selftest/check.log | grep -qF '$(XPROP_BROKEN_REGISTER)' \
	    && grep -q '^RESET PROOF FAIL: ' $(XPROP_RESETS)_selftest/check.log; then \
	  echo "ok: the reset proof failed on the broken register: $$(grep -h 'NOT constant' $(XPROP_RESETS)_selftest/check.log | head -1)"; \
	else \
	  echo "FAIL: the reset proof failed for another reason"; tail -5 $(XPROP_RESETS)_selftest/check.log; exit 1; \
	fi

.PHONY: xprop-resets-case
xprop-resets-case:
	$(call xprop_resets,$(XPROP_RESETS)_selftest/run,$(XPROP_RESETS)_selftest/lane.v)

# each case removes the reset of one control register from a copy of the RTL and must fail the
# check on the signal that its .expect file names
XPROP_CASES := $(patsubst tests/cases/xprop/%.patch,%,$(wildcard tests/cases/xprop/*.patch))

xprop-selftest:
	test -n "$(XPROP_CASES)" || { echo "FAIL: no cases in tests/cases/xprop"; exit 1; }
	@for name in $(XPROP_CASES); do \
	  folder=$(XPROP)/selftest/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r rtl $$folder/rtl; \
	  patch -s -p1 -d $$folder < tests/cases/xprop/$$name.patch || { echo "FAIL: $$name does not apply"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-rtl XPROP_RTL_DIR=$$folder/rtl \
	      XPROP_RTL_OUT=$$folder/check > $$folder/check.log 2>&1; then \
	    echo "FAIL: $$name passes the four-state check"; exit 1; \
	  fi; \
	  expected=$$(head -1 tests/cases/xprop/$$name.expect); \
	  if ! grep -Eq -- "$$expected" $$folder/check.log; then \
	    echo "FAIL: $$name stopped the check for another reason"; tail -5 $$folder/check.log; exit 1; \
	  fi; \
	  echo "ok: $$name failed as expected: $$(grep -Eh -m1 -- "$$expected" $$folder/check.log)"; \
	done
