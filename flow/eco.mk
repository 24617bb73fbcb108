# ECO on the routed top, as a stage of its own: flow/kvs_top/eco.tcl swaps the cells
# of the failing setup paths to SLVT on the route stage's database, timed on its final extraction
# and in flat rounds; flow/kvs_top/size_eco.tcl gives the cells of the paths still within 5 ps, and
# those of the flat rounds' list, the next larger size where that helps, and routes their nets again;
# flow/kvs_top/rail_eco.tcl moves the register files' clock buffer onto an M5 strap pair and routes
# its nets again; flow/kvs_top/grid_eco.tcl adds M8 and M9 straps between the floorplan's (M8 and
# M9 carry no signals); and an ORFS variant (eco) makes the final report, SPEF, netlist and GDS from
# it. The top's sign-off and the project's own checks read this layout.
TOP_ECO_RESULTS = $(BUILD)/kvs_top/orfs/results/asap7/kvs_top/eco
TOP_FINAL := $(TOP)/eco/final

.PHONY: eco-top
eco-top: $(TOP_FINAL).gds

# flat rounds
# each round swaps from the routed database with the list so far, writes the top's netlist, and times
# it flat with the lanes' routed netlist and parasitics and the top's own extraction (the swaps keep
# every wire). The top's cells on the paths that still fail join the list, and the rounds stop once
# flat setup is met, no new cell is found, or after ECO_ROUNDS rounds. flat_rounds.txt gives each
# round's figures and the flat hold of the last netlist.
ECO_ROUNDS := 6
ECO_FLAT := $(TOP)/eco/flat
ECO_FLAT_SESSION = FLAT_MODE=func FLAT_SDC=constraints/kvs_top/func.sdc \
  LANE_NETLIST=$(LANE)/final.v LANE_SPEF=$(LANE)/final.spef TOP_NETLIST=$(ECO_FLAT)/kvs_top.v TOP_SPEF=$(TOP)/final.spef \
  NO_SPEF= timeout $(FLAT_TIME_LIMIT) $(FLAT_STA) scripts/flat_timing.tcl

$(TOP_FINAL).gds: $(TOP)/final.gds $(LANE)/final.gds flow/kvs_top/eco.tcl flow/kvs_top/size_eco.tcl flow/kvs_top/rail_eco.tcl flow/kvs_top/grid_eco.tcl \
  scripts/flat_timing.tcl scripts/eco_list_merge.py constraints/kvs_top/func.sdc constraints/kvs_top/interface.sdc
	rm -rf $(ECO_FLAT)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP)/eco $(ECO_FLAT)
	: > $(ECO_FLAT)/list.txt
	echo "flat rounds of the top's ECO (func, slow corner; hold at the fast corner)" > $(ECO_FLAT)/flat_rounds.txt
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(TOP_ENV) CORNERS="slow fast" ECO_INPUT=$(call ORFS_RESULTS,kvs_top)/5_route.odb ECO_SPEF=$(TOP)/final.spef \
	    ECO_FLAT_CELLS=$(ECO_FLAT)/list.txt ECO_NETLIST=$(ECO_FLAT)/kvs_top.v \
	    ECO_OUTPUT=$(TOP_ECO_RESULTS) $(OPENROAD) flow/kvs_top/eco.tcl > $(ECO_FLAT)/eco_$$round.log 2>&1 \
	    || { tail -20 $(ECO_FLAT)/eco_$$round.log; exit 1; }; \
	  FLAT_CORNER=slow FLAT_RESULTS=$(ECO_FLAT)/func_slow_$$round.txt FLAT_ECO_CELLS=$(ECO_FLAT)/round_$$round.txt \
	    $(ECO_FLAT_SESSION) > $(ECO_FLAT)/func_slow_$$round.log 2>&1 || { tail -20 $(ECO_FLAT)/func_slow_$$round.log; exit 1; }; \
	  total=$$(grep '^total setup' $(ECO_FLAT)/func_slow_$$round.txt); \
	  test -n "$$total" || { echo "eco: round $$round: no setup total in flat timing"; exit 1; }; \
	  echo "round $$round: $$(grep -vc '^#' $(ECO_FLAT)/list.txt) entries in the list, flat $$total" | tee -a $(ECO_FLAT)/flat_rounds.txt; \
	  case "$$total" in *" violations 0") break;; esac; \
	  test $$round -lt $(ECO_ROUNDS) || { echo "round limit reached with setup still failing" | tee -a $(ECO_FLAT)/flat_rounds.txt; break; }; \
	  $(PYTHON) scripts/eco_list_merge.py $$(test $$round -eq 1 && echo --first) --round $(ECO_FLAT)/round_$$round.txt \
	    --list $(ECO_FLAT)/list.txt | tee -a $(ECO_FLAT)/flat_rounds.txt; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  if tail -1 $(ECO_FLAT)/flat_rounds.txt | grep -q ', 0 new,'; then \
	    echo "no new cell on the failing paths: rounds end" | tee -a $(ECO_FLAT)/flat_rounds.txt; break; \
	  fi; \
	done
	FLAT_CORNER=fast FLAT_RESULTS=$(ECO_FLAT)/func_fast.txt $(ECO_FLAT_SESSION) > $(ECO_FLAT)/func_fast.log 2>&1 \
	  || { tail -20 $(ECO_FLAT)/func_fast.log; exit 1; }
	echo "last netlist: flat $$(grep '^total hold' $(ECO_FLAT)/func_fast.txt) at the fast corner" | tee -a $(ECO_FLAT)/flat_rounds.txt
	cp $(ECO_FLAT)/eco_$$(ls $(ECO_FLAT) | grep -c '^eco_.*\.log$$').log $(TOP)/eco/eco.log
	rm -f $(TOP)/eco/size_eco_pins.txt $(TOP)/eco/size_eco_*.log
	for attempt in 1 2 3 4; do \
	  $(TOP_ENV) CORNERS="slow fast" SIZE_ECO_INPUT=$(TOP_ECO_RESULTS)/5_route.odb SIZE_ECO_OUTPUT=$(TOP_ECO_RESULTS)/5_route.odb \
	    ECO_SPEF=$(TOP)/final.spef ECO_FLAT_CELLS=$(ECO_FLAT)/list.txt SIZE_ECO_REPORTS=$(TOP)/eco \
	    SIZE_ECO_NETLIST=$(ECO_FLAT)/kvs_top_sized.v SIZE_ECO_PINS=$(TOP)/eco/size_eco_pins.txt \
	    $(OPENROAD) flow/kvs_top/size_eco.tcl 2>&1 | tee $(TOP)/eco/size_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0 && break; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(TOP)/eco/size_eco.log | tail -1); \
	  if test -z "$$pin" || test $$attempt -eq 4 || grep -qxF "$$pin" $(TOP)/eco/size_eco_pins.txt 2>/dev/null; then \
	    echo "size eco: attempt $$attempt failed"; exit 1; \
	  fi; \
	  cp $(TOP)/eco/size_eco.log $(TOP)/eco/size_eco_$$attempt.log; \
	  echo "$$pin" >> $(TOP)/eco/size_eco_pins.txt; \
	  echo "size eco: attempt $$attempt stopped with DRT-1231 at $$pin, and the step runs again with that pin's net routed again"; \
	done
	FLAT_CORNER=slow FLAT_RESULTS=$(ECO_FLAT)/func_slow_sized.txt $(subst $(ECO_FLAT)/kvs_top.v,$(ECO_FLAT)/kvs_top_sized.v,$(ECO_FLAT_SESSION)) \
	  > $(ECO_FLAT)/func_slow_sized.log 2>&1 || { tail -20 $(ECO_FLAT)/func_slow_sized.log; exit 1; }
	echo "after the sizing ECO: flat $$(grep '^total setup' $(ECO_FLAT)/func_slow_sized.txt) (the routed extraction before it)" | tee -a $(ECO_FLAT)/flat_rounds.txt
	$(TOP_ENV) RAIL_ECO_INPUT=$(TOP_ECO_RESULTS)/5_route.odb RAIL_ECO_OUTPUT=$(TOP_ECO_RESULTS)/5_route.odb \
	  RAIL_ECO_REPORTS=$(TOP)/eco $(OPENROAD) flow/kvs_top/rail_eco.tcl 2>&1 | tee $(TOP)/eco/rail_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(TOP_ENV) GRID_ECO_INPUT=$(TOP_ECO_RESULTS)/5_route.odb GRID_ECO_OUTPUT=$(TOP_ECO_RESULTS)/5_route.odb \
	  $(OPENROAD) flow/kvs_top/grid_eco.tcl 2>&1 | tee $(TOP)/eco/grid_eco.log; test $${PIPESTATUS[0]} -eq 0
	$(call orfs,kvs_top,FLOW_VARIANT=eco do-finish do-gds,eco/final)
	for ext in odb def v sdc spef gds; do cp $(TOP_ECO_RESULTS)/6_final.$$ext $(TOP_FINAL).$$ext; done

# top hand-off views, one session a corner
TOP_VIEWS := $(TOP)/views

.PHONY: views-top
views-top: $(TOP_VIEWS)/kvs_top.lef

$(TOP_VIEWS)/kvs_top.lef: $(TOP_FINAL).gds $(LANE)/kvs_lane.lef flow/kvs_top/views.tcl flow/common/view_sdc.tcl flow/common/view_derates.tcl flow/common/view_min_arcs.tcl constraints/kvs_top/func.sdc constraints/kvs_top/interface.sdc
	mkdir -p $(TOP_VIEWS)
	for corner in fast typical slow; do \
	  LEVEL=kvs_top LEVEL_DIR=$(TOP) LANE_DIR=$(LANE) VIEWS_DATABASE=$(TOP_FINAL) VIEWS_OUTPUT=$(TOP_VIEWS) \
	    CORNERS=$$corner $(OPENROAD) flow/kvs_top/views.tcl > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -5 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	  grep -h '^views:' $(TOP_VIEWS)/$$corner.log; \
	done

# the lane's views timed against the routed lane in the same way (the lane's SDC bounds no port by
# set_max_delay alone)
.PHONY: views-lane-check
views-lane-check: $(LANE)/kvs_lane.lef
	$(LANE_ENV) $(PYTHON) scripts/check_views.py --module kvs_lane --database $(LANE)/final --views $(LANE) \
	  --lane-dir $(LANE) --sdc constraints/kvs_lane/func.sdc constraints/kvs_lane/interface.sdc --corners slow fast \
	  --out $(BUILD)/views_check_lane 2>&1 | tee $(BUILD)/views_check_lane.log; \
	  test $${PIPESTATUS[0]} -eq 0

# the top's own views timed against the routed top, port by port, at the slow and fast corners
# (scripts/check_views.py); the resets, which the SDC bounds by set_max_delay alone, are left out
.PHONY: views-top-check
views-top-check: $(TOP_VIEWS)/kvs_top.lef
	$(TOP_ENV) $(PYTHON) scripts/check_views.py --module kvs_top --database $(TOP_FINAL) --views $(TOP_VIEWS) --lane-dir $(LANE) \
	  --sdc constraints/kvs_top/func.sdc constraints/kvs_top/interface.sdc --corners slow fast \
	  --skip core_rst_n dma_rst_n --out $(BUILD)/views_check 2>&1 | tee $(BUILD)/views_check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# the views check must fail on views without their earliest output arcs, whose hold is optimistic
VIEWS_SELFTEST := $(BUILD)/views_check_selftest
.PHONY: views-top-check-selftest
views-top-check-selftest: $(TOP_VIEWS)/kvs_top.lef
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)/views
	for corner in slow fast; do \
	  $(PYTHON) tests/cases/views_without_earliest.py $(TOP_VIEWS)/kvs_top_$$corner.lib $(VIEWS_SELFTEST)/views/kvs_top_$$corner.lib || exit 1; \
	done
	@if $(TOP_ENV) $(PYTHON) scripts/check_views.py --module kvs_top --database $(TOP_FINAL) --views $(VIEWS_SELFTEST)/views --lane-dir $(LANE) \
	  --sdc constraints/kvs_top/func.sdc constraints/kvs_top/interface.sdc --corners slow fast \
	  --skip core_rst_n dma_rst_n --out $(VIEWS_SELFTEST)/check > $(VIEWS_SELFTEST)/check.log 2>&1; then \
	  echo "FAIL: the views check passed views without their earliest output arcs"; exit 1; \
	elif grep -q '^  slow: .* hold: layout' $(VIEWS_SELFTEST)/check.log && grep -q '^VIEWS CHECK FAIL' $(VIEWS_SELFTEST)/check.log; then \
	  echo "ok: the views check failed on views without their earliest output arcs: $$(grep -h '^slow:' $(VIEWS_SELFTEST)/check.log)"; \
	else \
	  echo "FAIL: the views check failed for another reason"; tail -5 $(VIEWS_SELFTEST)/check.log; exit 1; \
	fi

# bump feeds for sign-off's drop analysis, committed so that sign-off reads them from a clean
# checkout
.PHONY: bumps-top
bumps-top: $(TOP_FINAL).gds flow/kvs_top/bumps.tcl
	$(TOP_ENV) BUMPS_DATABASE=$(TOP_FINAL).odb BUMPS_OUT=$(PROJECT_HOME)/signoff/kvs_top_bumps.toml \
	  $(OPENROAD) flow/kvs_top/bumps.tcl 2>&1 | tee $(TOP)/bumps.log; test $${PIPESTATUS[0]} -eq 0

# the grid ECO must fail when a shape of the floorplan's grid is lost
.PHONY: grid-eco-selftest
grid-eco-selftest:
	mkdir -p $(TOP)/eco/selftest
	@if $(TOP_ENV) GRID_ECO_INPUT=$(call ORFS_RESULTS,kvs_top)/5_route.odb GRID_ECO_OUTPUT=$(TOP)/eco/selftest/grid.odb \
	  GRID_ECO_CASE=$(PROJECT_HOME)/tests/cases/grid_eco_lost_strap.tcl $(OPENROAD) flow/kvs_top/grid_eco.tcl \
	  > $(TOP)/eco/selftest/grid_eco.log 2>&1; then \
	  echo "FAIL: the grid ECO passed a lost M5 strap"; exit 1; \
	elif grep -q 'GRID ECO FAIL: shape lost: VSS M5' $(TOP)/eco/selftest/grid_eco.log; then \
	  echo "ok: the grid ECO failed on a lost M5 strap: $$(grep -h 'GRID ECO FAIL' $(TOP)/eco/selftest/grid_eco.log)"; \
	else \
	  echo "FAIL: the grid ECO failed for another reason"; tail -5 $(TOP)/eco/selftest/grid_eco.log; exit 1; \
	fi

# the rail ECO must stop on logic at every position, on an illegal placement after the fill (which
# routes first, about 20 minutes) and on a route with violations
define rail_eco_case
	mkdir -p $(TOP)/eco/selftest
	@if $(TOP_ENV) RAIL_ECO_INPUT=$(call ORFS_RESULTS,kvs_top)/5_route.odb RAIL_ECO_OUTPUT=$(TOP)/eco/selftest/rail.odb \
	  RAIL_ECO_REPORTS=$(TOP)/eco/selftest RAIL_ECO_CASE=$(PROJECT_HOME)/tests/cases/$(1).tcl \
	  $(OPENROAD) flow/kvs_top/rail_eco.tcl > $(TOP)/eco/selftest/$(1).log 2>&1; then \
	  echo "FAIL: the rail ECO passed $(2)"; exit 1; \
	elif grep -q 'RAIL ECO FAIL: $(3)' $(TOP)/eco/selftest/$(1).log; then \
	  echo "ok: the rail ECO stopped on $(2): $$(grep -h 'RAIL ECO FAIL' $(TOP)/eco/selftest/$(1).log)"; \
	else \
	  echo "FAIL: the rail ECO stopped for another reason on $(2)"; tail -5 $(TOP)/eco/selftest/$(1).log; exit 1; \
	fi
endef

.PHONY: rail-eco-selftest rail-eco-selftest-blocked rail-eco-selftest-off-site rail-eco-selftest-unrouted
rail-eco-selftest: rail-eco-selftest-blocked rail-eco-selftest-off-site rail-eco-selftest-unrouted
rail-eco-selftest-blocked:
	$(call rail_eco_case,rail_eco_blocked,logic cells at every position near the strap pair,logic cells stand at every position)
rail-eco-selftest-off-site:
	$(call rail_eco_case,rail_eco_off_site,a cell off its site,check_placement)
rail-eco-selftest-unrouted:
	$(call rail_eco_case,rail_eco_unrouted,a route stopped after the router's first pass,[0-9][0-9]* routing violations left)
