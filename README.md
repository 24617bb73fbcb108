# Shufflet-KVS

Shufflet-KVS is the hash-partitioned key-value scan accelerator of a key-value SSD controller. Four
hardened scan lanes unpack key-sorted flash pages from 64-bit AXI4-Stream inputs, hash each key with
CRC32C to pick an output partition, drop records outside the scan's key range or superseded in a
live-version table, and queue the matches by partition. The top merges the lanes' queue heads for each
partition in key order and sends the entries through a two-clock FIFO onto a 192-bit AXI4-Stream for the
host DMA engine. It is built for ASAP7 at 1,067 MHz (`core_clk`) and 800 MHz (`dma_clk`), with 19 SRAM
macros and four partitions.

## Status

The design is **not signed off**. The lane (`kvs_lane`) is signed off: its whole `signoff run` gave
SIGNOFF PASS (run "lane sign-off 3", recorded in `runs/signoff.csv`, layout built by the flow of commit
0caedca). The top (`kvs_top`) reaches GDS, and `signoff run` has run whole on it nine times. The
latest, "top sign-off 9" (layout of "top route 8" after the threshold-swap ECO, built by the flow of
the commit that adds `runs/top_signoff_9.txt`, from the RTL frozen at 8fe0e84), gives SIGNOFF OPEN
with 28 checks passed: all that fails is on the pending list, and its figures are recorded in
`runs/signoff.csv`. Every check but the static drop passes: DRC, LVS, routing, the clock checks, setup (+1.8 ps) and hold
(+6.9 ps) in every mode and corner, slew and capacitance. The static drop is open, in part on a
`tool:` row (see the table and the open items), and flat timing across the hierarchy, an own check,
misses setup by 2.0 ps on one path that the lane's view does not carry. The top's figures
below are from that run and its flat timing unless a row says otherwise.

![Routed top: the four lanes along the south edge, the strip with the merges and the FIFO's register
files at the east end, the head buses rising from the lanes' north edges](doc/images/kvs_top_route.png)

The picture is the routed top of top route 8 (top sign-off 9), written by ORFS's final report stage
(`make pictures-backend`). `doc/images/kvs_top_clocks.png` shows its clock tree (the trunk from the
northwest pin, the H along the strip and the register branch), `doc/images/kvs_top_congestion.png` its
routing congestion, `doc/images/kvs_lane_route.png` the routed lane and `doc/images/kvs_top_place.png`
the placed top (`make pictures`).

| Target | Limit | Measured | Run or check | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +11.9 ps, hold +6.4 ps, every mode and corner | lane sign-off 3 | met |
| `core_clk` period, top | 937 ps | setup +1.8 ps at SS, hold +6.9 ps, every mode and corner; flat timing -2.0 ps at the slow corner on 1 path (reset synchronizer into lane 0's queue clock-gate enable) | top sign-off 9, flat timing | met at sign-off; flat timing missed |
| `dma_clk` period | 1,250 ps | setup met; +168.5 ps in flat timing at the slow corner | top sign-off 9, flat timing | met |
| Page stream, output stream delays | 375 ps, 560 ps | constrained in every mode; the port budgets pass | top sign-off 9 (sdc, constrained) | met |
| Core insertion delay | at most 595 ps | latest register 536.2 ps in the lanes, 610.6 ps at the top, from the top's pin (slow corner, extracted) | flat timing of top route 8 | missed (top) |
| Core skew across lanes and top | at most 100 ps | 147.0 ps (slow corner), 91.5 ps (fast) | flat timing of top route 8 | missed |
| Port-register skew | 5% of the period | lane 35.3 ps (limit 46.9); top within the limit at every corner | lane sign-off 3, top sign-off 9 (clocks) | met |
| Clock-pin slew at TT | at most 60 ps | every clock pin of both levels within it | lane sign-off 3, top sign-off 9 (clocks) | met |
| Slew, capacitance | Liberty's and the SDC's limits | clean at both levels, every mode and corner | lane sign-off 3, top sign-off 9 (electrical) | met |
| SLVT share | at most 35% per level | lane 15.5%, top 25.1% (final, after the ECO) | checks on the final databases | met |
| Approved cell list | no barred master | both final netlists pass, tree and hold buffers included | cell-list check | met |
| Lane starting utilization | 53% | 52.1% | floorplan check | met |
| Outline, channels | 2:1, at most 12 um | 436.320 x 218.160 um, 8.208 um | floorplan check on the final top | met |
| Routing layers | lanes M1 to M5, top to M7, M8 and M9 power | lane: 0 nets above M5; top: signals on M2 to M7 | lane sign-off 3, top sign-off 9 | met |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.36% VDD, 0.41% VSS; top: sign-off 5.39% VDD and 3.39% VSS, both lumped at a lane's centre, and 2.98% VSS at the east register file; own check with the lanes' current spread 0.66% VDD and 1.01% VSS at the lanes' pins, 1.49% VDD at a `dma_clk` buffer and 2.76% VSS at the east register file | lane sign-off 3, top sign-off 9, `make lane-feed-drop` | met (lane), missed (top) |
| DRC, LVS | no class beyond a stock block's | clean at both levels | lane sign-off 3, top sign-off 9 | met |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 719 to 721; top 28 chains; shift simulation passes on both final netlists | floorplan check, scan-sim | met |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate | met |
| Coverage | 90% of lines and branches | lane 100% and 99.4%; top passes its coverage check | lane sign-off 3, top sign-off 9 | met |
| Power | none set | 133.8 mW in all at TT on the workload, most of it in the four lanes and the three register files | lane sign-off 3, top sign-off 9 | measured |
| Cells | about 112,000 | 109,154 after synthesis (4 x 20,662 + 26,506); the routed lane has 26,372 instances without fill | synthesis, lane sign-off 3 | see the specification |

### RTL freeze

The RTL is frozen at commit 8fe0e84, the last commit that changed `rtl/`. The clock trees, routing
and sign-off runs since called for no RTL change: the top's congestion was closed by the floorplan and
the router's layer settings (0 overflows after the tree), not by the lanes' interface. From here on an
RTL change needs a reason from a report, a review or a failing test.

### Open items

Each is listed in `signoff/pending` with its figure.

* Flat timing, which sees inside the lanes, misses setup by 2.0 ps at the slow corner on one path
  from the core reset synchronizer's second stage into lane 0's queue clock-gate enable, which the
  lane's view does not carry; top sign-off, which reads the lanes through their views, passes.
* The top's registers reach 610.6 ps of insertion (limit 595), and the skew across lanes and top is
  147.0 ps at the slow corner (limit 100); each lane's own tree spreads over about 80 ps, and the
  top's register branch over about 75 ps after the tree.
* Static drop: sign-off loads each lane's whole current on one row of its pin stripes, so its 5.39%
  on VDD is a `tool:` row, and its 3.39% on VSS sits on the same row. The project's own check
  `make lane-feed-drop`, with the lanes' current spread along their stripes, stands in and passes at
  the lanes' pins (0.66% VDD, 1.01% VSS) and at the top's own cells on VDD (1.49% at a `dma_clk`
  buffer), but reads 2.76% VSS at the east register file; sign-off reads 2.98% there. Each register
  file draws 5.16 mW in sign-off's power (its Liberty view's 4.16 mW plus the 1 mW that the locked
  limits' `macro_mw` adds), while the specification's drop budget states 1 mW a 64x64 macro: as the
  command reads the locked limits, a register file carries five times the specification's power. A trial grid with M8 every 6.25 um, judged only by the own check,
  halved the drop at the lanes' pins on VDD; on VSS the check stopped on load points without current.
* Design review R17 (the `page_tready` insertion budget at the top): the pin-referenced budget has not
  been checked on its own at the routed top.
* Mutant survivors still without a test are listed below.

### The project's own checks

| Check | Target | Result |
|---|---|---|
| Scan shift simulation (`make scan-sim-lane`, `scan-sim-top`) | every chain shifts its pattern after exactly its traced length | final lane: 6 of 6 chains pass; final top of top route 8 (after the ECO) with four final lanes: 28 of 28 pass |
| Four-state simulation (`make xprop-rtl`, `xprop-gate`) | no control output unknown after reset | RTL: 93 signals known from the first cycle after reset; final top of top route 8 with the final lanes: passes; the scan outputs, checked only while scan_en is 1, are not exercised there |
| Flat timing (`make flat-timing`) | slack in every mode and corner, insertion at most 595 ps, skew at most 100 ps | top route 8's netlists and SPEF (written by top sign-off 8), every mode at both corners: setup -2.0 ps at the slow corner (1 endpoint), hold met (+3.6 ps at the fast corner), insertion up to 610.6 ps, skew 147.0 ps: fails |
| Cell list, Vt mix, flop masters (`make checks-final`) | approved cells, SLVT at most 35% | final lane passes (15.5% SLVT); final top of top route 8 passes (25.1% SLVT) |
| Floorplan and chains (`scripts/check_floorplan.tcl`) | utilization, outline, channels, pin sides, orientation, layers, chains | final lane and final top pass |
| Drop to the lanes' pins (`make lane-feed-drop`) | at most 1.5% per rail from the bump feeds, each lane's current spread along its M5 pin stripes | top route 8's layout with top sign-off 8's power: 0.66% VDD, 1.01% VSS at the lanes' pins: passes; it also reports the top's own cells (1.49% VDD at a `dma_clk` buffer, 2.76% VSS at the east register file), which it does not judge |

Each check is seen to fail on its bad cases (`make check-selftest scan-sim-selftest xprop-selftest
flat-selftest lane-feed-selftest`).

Mutants: the first draw catches 30 of 30 and 18 of 20 in control logic, and a second draw (`--seed 2`)
26 of 30 and 19 of 20, both above the bars. The survivors still without a test are listed here as open
weaknesses of the testbench: lane 3's `page_tready` register without its reset (the interface allows
`page_tready` to fall as late as the fifth edge, which hides it), `token_config` without its reset (no
output is seen to change), and from the second draw lane 2's progress key bit 44 stuck at 0, the writer's
resend distance stuck at non-zero, `dma_released` ignoring `dma_reset`, the unpacker's skipping state in
lane 1, and lane 3's `next_valid[0]` stuck at 1 in the head load. Top sign-off 1's draw left one more:
lane 3's reset register stuck at 1 where the unpacker clears `page_ready`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kvs_top` and the hardened `kvs_lane` |
| `tb/` | the self-checking testbench, its reference scoreboard, the memory and clock-gate models, the scan shift and four-state benches |
| `model/` | the Python reference model with its tests and the generator of `tests/cases/directed` |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `capture`), and the flow's own (`flow.sdc`) |
| `flow/` | ORFS synthesis and back-end settings, the project's OpenROAD stages and hooks, and make fragments |
| `scripts/` | the cell list and its checks, the Vt-mix check, the flop count, the floorplan check, the scan-chain tracer, flat timing and the pictures |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review and integration notes |
| `runs/` | table and records of the runs |
| `tests/` | bad inputs for the project's own checks, directed cases and unit benches |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3
with pytest, GNU make and perl. Only SIGNOFF PASS from `signoff` counts as signed off.

## Building and testing

The test command, which `.ci/run` calls after installing pytest:

    make function && make ci floorplan-check-lane

`make function` runs `signoff run --only lock,design,bench,coverage,mutants` at the top,
`--only lock,design,bench` at the lane, and the reference model's tests. `make ci` runs the self-tests of
the project's checks, the four-state simulation at RTL, the lane through placement with its flow checks,
the lane's views, the top's synthesis and `signoff run --early` at both levels.

`build/` should be a link to a folder outside the checkout. The flow's stages, each saving its
database under `build/LEVEL/`:

| Stage | Lane | Top |
|---|---|---|
| synthesis (ORFS) | `make synth-lane` | `make synth-top` |
| floorplan, grid, scan swap, placement (own OpenROAD scripts) | `make place-lane` | `make place-top` |
| views of the lane (one session a corner) | `make abstract-lane LANE_VIEW_SOURCE=final` | |
| clock tree and repair, global route, detailed route (ORFS stages) | `make cts-lane grt-lane route-lane` | `make cts-top grt-top route-top` |
| fill, final report, SPEF, netlist, GDS | `make final-lane` | `make final-top` |
| timing and electrical ECO (threshold swaps on the routed top), its final report and GDS | | `make eco-top` |

At the top, the clock-tree stage buffers the static `test_mode` net (`flow/kvs_top/test_mode.tcl`),
builds the project's own `core_clk` trunk around the tree builder's register branch
(`flow/kvs_top/clock_trunk.tcl`) and then fixes the clock network in place, the
global route is resistance-aware and repairs in its own hook with bounded incremental routes
(`flow/kvs_top/post_grt.tcl`), and the detailed route first cuts the grid's M5 stripe ends back from
the lanes' pins (`flow/kvs_top/pre_drt.tcl`). The ECO stage writes `build/kvs_top/eco/final.*`, which
the top's sign-off configuration and the project's own checks read. `make pictures-backend` copies
the final report's pictures of both levels into `doc/images/`.

`make signoff` builds both levels to GDS from a clean checkout, runs `signoff run` at the lane and then
at the top, and then the project's own checks (`make own-checks`). It takes hours and runs outside CI.
`make bumps-top` writes `signoff/kvs_top_bumps.toml`, the top's bump feeds for the drop analysis, from
its power grid.
