SHELL := /bin/bash

PROJECT_HOME := $(CURDIR)
BUILD := $(PROJECT_HOME)/build
KIT := $(BUILD)/kit
CHECKS := $(BUILD)/checks
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT := LVT RVT SLVT
THREADS := 8
PYTHON := python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

include flow/kvs_lane/rtl.mk
include flow/kvs_top/rtl.mk
LANE_MACROS := fakeram_256x64 fakeram_256x128
TOP_MACROS := fakeregfile_64x64 kvs_lane

export PROJECT_HOME PLATFORM_DIR THREADS
export KIT_DIR := $(KIT)
export VT := $(VT)
export TMPDIR := /tmp

# OpenROAD runs take 8 threads each, so stages never run side by side
.NOTPARALLEL:

.PHONY: all ci checks-lane checks-top kit synth synth-lane synth-top floorplan-lane pdn-lane scan-lane place-lane \
        abstract-lane view-derates-selftest view-min-arcs-selftest floorplan-top pdn-top scan-top place-top checks check-selftest flow-selftest clean

all: place-lane place-top checks

# cell list
kit: $(KIT)/dont_use.txt

$(KIT)/dont_use.txt: scripts/cell_list.py scripts/kit.py
	$(PYTHON) scripts/cell_list.py --platform $(PLATFORM_DIR) --vt $(VT) --out $(KIT)

# synthesis
# ORFS reads a copy of SDC_FILE from its results, so it gets a one-line file that sources the
# committed constraints by absolute path.
define synthesize
	mkdir -p $(BUILD)/$(1)/orfs
	echo "source $(PROJECT_HOME)/constraints/$(1)/func.sdc" > $(BUILD)/$(1)/orfs/func.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_HOME)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD)/$(1)/orfs PROJECT_HOME=$(PROJECT_HOME) \
	  DONT_USE_CELLS="$$(cat $(KIT)/dont_use.txt)" clean_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_HOME)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD)/$(1)/orfs PROJECT_HOME=$(PROJECT_HOME) \
	  DONT_USE_CELLS="$$(cat $(KIT)/dont_use.txt)" \
	  $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/synth.log; exit 1)
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.v
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
endef

synth: synth-lane synth-top
synth-lane: $(BUILD)/kvs_lane/synth.v
synth-top: $(BUILD)/kvs_top/synth.v

$(BUILD)/kvs_lane/synth.v: $(addprefix rtl/,$(LANE_RTL)) flow/kvs_lane/rtl.mk flow/kvs_lane/config.mk flow/common/synth.tcl flow/common/reset_gates.v scripts/check_reset_gates.py constraints/kvs_lane/func.sdc constraints/kvs_lane/interface.sdc $(KIT)/dont_use.txt
	$(call synthesize,kvs_lane)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/count_flops.py $@ --cells $(KIT)/cells.json --top kvs_lane | tee $(CHECKS)/kvs_lane_flops.txt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/check_reset_gates.py $@ --top kvs_lane | tee $(CHECKS)/kvs_lane_reset_gates.txt; test $${PIPESTATUS[0]} -eq 0

# the lanes' parameters are their defaults, and OpenROAD's netlist reader takes no overrides, so
# they are cut from the netlist.
$(BUILD)/kvs_top/synth.v: $(addprefix rtl/,$(LANE_RTL) $(TOP_RTL)) flow/kvs_top/rtl.mk flow/kvs_top/config.mk constraints/kvs_top/func.sdc constraints/kvs_top/interface.sdc $(KIT)/dont_use.txt
	$(call synthesize,kvs_top)
	perl -0pi -e 's/(\n\s*kvs_lane)\s*#\(\s*(?:\.\w+\([^()]*\)\s*,?\s*)*\)/$$1/g' $@
	! grep -q "kvs_lane #" $@
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/count_flops.py $@ --cells $(KIT)/cells.json --top kvs_top | tee $(CHECKS)/kvs_top_flops.txt; test $${PIPESTATUS[0]} -eq 0

# lane stages
LANE_ENV = LEVEL=kvs_lane LEVEL_DIR=$(BUILD)/kvs_lane
LANE := $(BUILD)/kvs_lane

floorplan-lane: $(LANE)/2_floorplan.odb
pdn-lane: $(LANE)/3_pdn.odb
scan-lane: $(LANE)/4_scan.odb
place-lane: $(LANE)/5_place.odb
abstract-lane: $(LANE)/kvs_lane.lef

$(LANE)/2_floorplan.odb: $(LANE)/synth.v flow/kvs_lane/floorplan.tcl flow/kvs_lane/pins.tcl flow/common/libraries.tcl flow/common/checks.tcl
	$(LANE_ENV) $(OPENROAD) flow/kvs_lane/floorplan.tcl 2>&1 | tee $(LANE)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(LANE)/3_pdn.odb: $(LANE)/2_floorplan.odb flow/kvs_lane/pdn.tcl flow/common/checks.tcl
	$(LANE_ENV) $(OPENROAD) flow/kvs_lane/pdn.tcl 2>&1 | tee $(LANE)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(LANE)/4_scan.odb: $(LANE)/3_pdn.odb flow/common/scan_swap.tcl
	$(LANE_ENV) $(OPENROAD) flow/common/scan_swap.tcl 2>&1 | tee $(LANE)/4_scan.log; test $${PIPESTATUS[0]} -eq 0

$(LANE)/5_place.odb: $(LANE)/4_scan.odb flow/kvs_lane/pins.tcl flow/kvs_lane/port_registers.tcl flow/kvs_lane/regions.tcl flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl constraints/kvs_lane/flow.sdc constraints/kvs_lane/interface.sdc
	$(LANE_ENV) $(OPENROAD) flow/common/place.tcl 2>&1 | tee $(LANE)/5_place.log; test $${PIPESTATUS[0]} -eq 0

# the views come from the placed lane until the routed one exists, one session for each corner,
# because a session with several corners gives every view the slow clock-to-output. They leave the
# SDC's input drivers and output loads out (flow/common/view_sdc.tcl), and both the top's flow and
# its sign-off read them.
LANE_VIEW_SOURCE ?= 5_place

$(LANE)/kvs_lane.lef: $(LANE)/$(LANE_VIEW_SOURCE).odb flow/kvs_lane/abstract.tcl flow/common/view_sdc.tcl flow/common/view_derates.tcl flow/common/view_min_arcs.tcl \
  constraints/kvs_lane/func.sdc constraints/kvs_lane/interface.sdc
	$(LANE_ENV) ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=fast $(OPENROAD) flow/kvs_lane/abstract.tcl 2>&1 | tee $(LANE)/abstract_fast.log; test $${PIPESTATUS[0]} -eq 0
	$(LANE_ENV) ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=typical $(OPENROAD) flow/kvs_lane/abstract.tcl 2>&1 | tee $(LANE)/abstract_typical.log; test $${PIPESTATUS[0]} -eq 0
	$(LANE_ENV) ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=slow $(OPENROAD) flow/kvs_lane/abstract.tcl 2>&1 | tee $(LANE)/abstract_slow.log; test $${PIPESTATUS[0]} -eq 0

# the view's derated constraints must stop on a view that is not write_timing_model's own: a copy of
# the lane's session in a folder of its own, with one setup constraint raised by 5 ps
VIEW_SELFTEST := $(BUILD)/view_derates_selftest
.PHONY: view-derates-selftest
view-derates-selftest: $(LANE)/$(LANE_VIEW_SOURCE).odb
	rm -rf $(VIEW_SELFTEST)
	mkdir -p $(VIEW_SELFTEST)
	ln -s $(LANE)/$(LANE_VIEW_SOURCE).odb $(VIEW_SELFTEST)/$(LANE_VIEW_SOURCE).odb
	if [ -f $(LANE)/$(LANE_VIEW_SOURCE).spef ]; then ln -s $(LANE)/$(LANE_VIEW_SOURCE).spef $(VIEW_SELFTEST)/$(LANE_VIEW_SOURCE).spef; fi
	@if LEVEL=kvs_lane LEVEL_DIR=$(VIEW_SELFTEST) ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=slow \
	  VIEW_CASE=$(PROJECT_HOME)/tests/cases/view_derates_altered.tcl \
	  $(OPENROAD) flow/kvs_lane/abstract.tcl > $(VIEW_SELFTEST)/session.log 2>&1; then \
	  echo "FAIL: the view's derated constraints passed an altered view"; exit 1; \
	elif grep -q 'view derates: .* without derates, the view' $(VIEW_SELFTEST)/session.log; then \
	  echo "ok: the view's derated constraints stopped on an altered view: $$(grep -h 'Error: .*view derates' $(VIEW_SELFTEST)/session.log)"; \
	else \
	  echo "FAIL: the view session stopped for another reason"; tail -5 $(VIEW_SELFTEST)/session.log; exit 1; \
	fi

# the views' earliest output arcs must stop on a view that is not write_timing_model's own: a copy
# of the lane's session in a folder of its own, with one clock-to-output arc raised by 5 ps
MIN_ARCS_SELFTEST := $(BUILD)/view_min_arcs_selftest
.PHONY: view-min-arcs-selftest
view-min-arcs-selftest: $(LANE)/$(LANE_VIEW_SOURCE).odb
	rm -rf $(MIN_ARCS_SELFTEST)
	mkdir -p $(MIN_ARCS_SELFTEST)
	ln -s $(LANE)/$(LANE_VIEW_SOURCE).odb $(MIN_ARCS_SELFTEST)/$(LANE_VIEW_SOURCE).odb
	if [ -f $(LANE)/$(LANE_VIEW_SOURCE).spef ]; then ln -s $(LANE)/$(LANE_VIEW_SOURCE).spef $(MIN_ARCS_SELFTEST)/$(LANE_VIEW_SOURCE).spef; fi
	@if LEVEL=kvs_lane LEVEL_DIR=$(MIN_ARCS_SELFTEST) ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=slow \
	  VIEW_CASE=$(PROJECT_HOME)/tests/cases/view_min_arcs_altered.tcl \
	  $(OPENROAD) flow/kvs_lane/abstract.tcl > $(MIN_ARCS_SELFTEST)/session.log 2>&1; then \
	  echo "FAIL: the views' earliest output arcs passed an altered view"; exit 1; \
	elif grep -q 'view min arcs: .* at its own load, the view' $(MIN_ARCS_SELFTEST)/session.log; then \
	  echo "ok: the views' earliest output arcs stopped on an altered view: $$(grep -h 'Error: .*view min arcs' $(MIN_ARCS_SELFTEST)/session.log)"; \
	else \
	  echo "FAIL: the view session stopped for another reason"; tail -5 $(MIN_ARCS_SELFTEST)/session.log; exit 1; \
	fi

# top stages
TOP_ENV = LEVEL=kvs_top LEVEL_DIR=$(BUILD)/kvs_top LANE_DIR=$(LANE)
TOP := $(BUILD)/kvs_top

floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/4_scan.odb
place-top: $(TOP)/5_place.odb

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(LANE)/kvs_lane.lef flow/kvs_top/floorplan.tcl flow/kvs_top/pins.tcl flow/common/libraries.tcl flow/common/checks.tcl
	$(TOP_ENV) $(OPENROAD) flow/kvs_top/floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/kvs_top/pdn.tcl flow/common/checks.tcl
	$(TOP_ENV) $(OPENROAD) flow/kvs_top/pdn.tcl 2>&1 | tee $(TOP)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb flow/common/scan_swap.tcl
	$(TOP_ENV) $(OPENROAD) flow/common/scan_swap.tcl 2>&1 | tee $(TOP)/4_scan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/5_place.odb: $(TOP)/4_scan.odb flow/kvs_top/pins.tcl flow/kvs_top/regions.tcl flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl constraints/kvs_top/flow.sdc constraints/kvs_top/interface.sdc
	$(TOP_ENV) $(OPENROAD) flow/common/place.tcl 2>&1 | tee $(TOP)/5_place.log; test $${PIPESTATUS[0]} -eq 0

# cell list, threshold mix and flop masters at each level
define level_checks
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_cells.py $(1) --cells $(KIT)/cells.json $(addprefix --macro ,$(3)) | tee $(CHECKS)/$(2)_cells.txt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/check_vt_mix.py $(1) --cells $(KIT)/cells.json $(addprefix --macro ,$(3)) | tee $(CHECKS)/$(2)_vt.txt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_flops.py $(1) --cells $(KIT)/cells.json --flops "SDFH*" "DFFHQN*" | tee $(CHECKS)/$(2)_scan_flops.txt; test $${PIPESTATUS[0]} -eq 0
endef

checks: checks-lane checks-top

checks-lane: $(LANE)/5_place.odb $(KIT)/dont_use.txt
	$(call level_checks,$(LANE)/5_place.odb,kvs_lane,$(LANE_MACROS))

checks-top: $(TOP)/5_place.odb $(KIT)/dont_use.txt
	$(call level_checks,$(TOP)/5_place.odb,kvs_top,$(TOP_MACROS))

# continuous integration: the lane through placement with every flow check, and each level's
# constraints held to its limits
ci: check-selftest xprop-rtl xprop-selftest flat-selftest eco-list-selftest handoff-selftest checks-lane abstract-lane view-derates-selftest view-min-arcs-selftest synth-top
	signoff run signoff/kvs_lane.toml --early $(LANE)/5_place.odb
	signoff run signoff/kvs_top.toml --early $(TOP)/synth.v

# each check must fail on its bad case under tests/cases
define expect_failure
	@if $(1) > $(CHECKS)/selftest.log 2>&1; then \
	  echo "FAIL: $(2) passed a bad input"; cat $(CHECKS)/selftest.log; exit 1; \
	else \
	  echo "ok: $(2) failed as expected: $$(grep -h FAIL $(CHECKS)/selftest.log | head -1)"; \
	fi
endef

check-selftest: $(KIT)/dont_use.txt
	mkdir -p $(CHECKS)
	$(call expect_failure,$(PYTHON) scripts/cell_list.py --platform $(BUILD)/no_such_kit --vt $(VT) --out $(CHECKS)/no_kit,cell list without a kit)
	$(call expect_failure,$(PYTHON) scripts/check_cells.py tests/cases/cells_barred.v --cells $(KIT)/cells.json,cell-list check)
	$(call expect_failure,$(PYTHON) scripts/check_cells.py tests/cases/missing.v --cells $(KIT)/cells.json,cell-list check without a netlist)
	$(call expect_failure,$(PYTHON) scripts/check_vt_mix.py tests/cases/vt_mix_over.v --cells $(KIT)/cells.json,Vt-mix check)
	$(call expect_failure,$(PYTHON) scripts/count_flops.py tests/cases/flops_no_scan_twin.v --cells $(KIT)/cells.json,flop-master count)
	$(call expect_failure,$(PYTHON) scripts/check_reset_gates.py tests/cases/reset_gate_missing.v --top reset_gate_missing,reset-gate check)
	$(call expect_failure,$(PYTHON) scripts/check_reset_gates.py tests/cases/missing.v --top kvs_lane,reset-gate check without a netlist)
	$(call expect_failure,$(PYTHON) scripts/check_vt_mix.py tests/cases/vt_mix_over.v --cells $(CHECKS)/no_cells.json,Vt-mix check without a cell table)

# each flow check must stop the lane's entry to placement on its bad case, and pass without one
define expect_flow_failure
	@if $(LANE_ENV) CASE=$(PROJECT_HOME)/tests/cases/$(1) $(OPENROAD) flow/common/selftest.tcl > $(CHECKS)/flow_selftest.log 2>&1; then \
	  echo "FAIL: $(1) was not detected"; tail -5 $(CHECKS)/flow_selftest.log; exit 1; \
	elif grep -q "$(2)" $(CHECKS)/flow_selftest.log; then \
	  echo "ok: $(1) detected: $$(grep -h "$(2)" $(CHECKS)/flow_selftest.log | head -1)"; \
	else \
	  echo "FAIL: $(1) stopped the check for another reason"; tail -5 $(CHECKS)/flow_selftest.log; exit 1; \
	fi
endef

check-selftest: flow-selftest

flow-selftest: $(LANE)/4_scan.odb
	mkdir -p $(CHECKS)
	$(LANE_ENV) $(OPENROAD) flow/common/selftest.tcl > $(CHECKS)/flow_selftest.log 2>&1 || (tail -5 $(CHECKS)/flow_selftest.log; exit 1)
	@echo "ok: the unchanged lane passes the flow checks"
	$(call expect_flow_failure,sdc_unmatched.sdc,constraint matches nothing)
	$(call expect_flow_failure,sdc_unconstrained.sdc,unconstrained endpoints)
	$(call expect_flow_failure,macro_overlap.tcl,illegal macro)
	$(call expect_flow_failure,supply_open.tcl,unconnected supply)

clean:
	rm -rf $(KIT) $(CHECKS) $(BUILD)/kvs_lane $(BUILD)/kvs_top

include flow/backend.mk
include flow/eco.mk
include flow/ci.mk
include flow/signoff.mk
include flow/scan_sim.mk
include flow/xprop.mk
include flow/flat.mk
include flow/ir.mk
include flow/handoff.mk
