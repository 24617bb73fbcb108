# floorplan and scan targets
define floorplan_check
	mkdir -p $(CHECKS)
	STAGE=floorplan $(2) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(CHECKS)/$(1)_floorplan.txt; test $${PIPESTATUS[0]} -eq 0
	STAGE=place $(2) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee -a $(CHECKS)/$(1)_floorplan.txt; test $${PIPESTATUS[0]} -eq 0
endef

floorplan-check-lane: $(LANE)/5_place.odb
	$(call floorplan_check,kvs_lane,$(LANE_ENV))
	@if STAGE=place $(LANE_ENV) CASE=$(PROJECT_HOME)/tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_selftest.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a bad floorplan"; exit 1; \
	elif grep -q "FAIL macro orientation" $(CHECKS)/floorplan_selftest.log && grep -q "FAIL pin side" $(CHECKS)/floorplan_selftest.log; then \
	  echo "ok: the floorplan check failed on its bad case"; \
	else \
	  echo "FAIL: the floorplan check stopped for another reason"; tail -5 $(CHECKS)/floorplan_selftest.log; exit 1; \
	fi

floorplan-check-top: $(TOP)/5_place.odb
	$(call floorplan_check,kvs_top,$(TOP_ENV))

# testbench, coverage and mutants at both levels, and the reference model's tests
function:
	signoff run signoff/kvs_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/kvs_top
	signoff run signoff/kvs_lane.toml --only lock,design,bench --out $(BUILD)/signoff_ci/kvs_lane
	$(PYTHON) -m pytest -q model

# global route of a placed level, with its congestion report
groute-top: $(TOP)/6_groute.odb

$(TOP)/6_groute.odb: $(TOP)/5_place.odb flow/common/groute.tcl
	$(TOP_ENV) $(OPENROAD) flow/common/groute.tcl 2>&1 | tee $(TOP)/6_groute.log; test $${PIPESTATUS[0]} -eq 0

# layout pictures of the placed levels
pictures: $(LANE)/5_place.odb $(TOP)/5_place.odb
	mkdir -p $(BUILD)/pictures
	BOX_SOURCE=$(LANE)/5_place.odb BOX_OUT=$(BUILD)/pictures/kvs_lane.boxes $(OPENROAD) flow/common/dump_boxes.tcl
	BOX_SOURCE=$(TOP)/5_place.odb BOX_OUT=$(BUILD)/pictures/kvs_top.boxes $(OPENROAD) flow/common/dump_boxes.tcl
	$(PYTHON) scripts/layout_picture.py $(BUILD)/pictures/kvs_lane.boxes doc/images/kvs_lane_place.png --width 170
	$(PYTHON) scripts/layout_picture.py $(BUILD)/pictures/kvs_top.boxes doc/images/kvs_top_place.png --width 500

# pictures of the back end: the routed lane and the routed top as ORFS's final report draws them,
# and the top's clock tree and global-route congestion from the same report
TOP_ORFS_REPORTS := $(TOP)/orfs/reports/asap7/kvs_top/eco
LANE_ORFS_REPORTS := $(LANE)/orfs/reports/asap7/kvs_lane/base

pictures-backend: $(LANE)/final.gds $(TOP_FINAL).gds
	cp $(LANE_ORFS_REPORTS)/final_routing.webp.png doc/images/kvs_lane_route.png
	cp $(TOP_ORFS_REPORTS)/final_routing.webp.png doc/images/kvs_top_route.png
	cp $(TOP_ORFS_REPORTS)/final_clocks.webp.png doc/images/kvs_top_clocks.png
	cp $(TOP_ORFS_REPORTS)/final_congestion.webp.png doc/images/kvs_top_congestion.png

# the top's static drop at every node, VDD above VSS, from the top's last sign-off run
.PHONY: picture-drop
picture-drop:
	$(PYTHON) scripts/drop_picture.py $(BUILD)/signoff/kvs_top/ir doc/images/kvs_top_drop.png
