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
0caedca). The top (`kvs_top`) now reaches GDS: it was routed in detail, and `signoff run` ran whole on it
once (run "top sign-off 1", layout built by the flow of commit 20cdc05 from the RTL frozen at 8fe0e84).
That run fails: routing, DRC and LVS at the lanes' north edges, setup and hold, slew, one clock pin's
slew, static drop at the FIFO's register files, and two configuration items fixed after it (see the
table and the open items). The top's figures below are from that run and its flat timing unless a row
says otherwise.

![Routed top: the four lanes along the south edge, the strip with the merges and the FIFO's register
files at the east end, the head buses rising from the lanes' north edges](doc/images/kvs_top_route.png)

The picture is the routed top of top sign-off 1, written by ORFS's final report stage
(`make pictures-backend`). `doc/images/kvs_top_clocks.png` shows its clock tree (the trunk from the
northwest pin, the H along the strip and the register branch), `doc/images/kvs_top_congestion.png` its
routing congestion, `doc/images/kvs_lane_route.png` the routed lane and `doc/images/kvs_top_place.png`
the placed top (`make pictures`).

| Target | Limit | Measured | Run or check | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +11.9 ps, hold +6.4 ps, every mode and corner | lane sign-off 3 | met |
| `core_clk` period, top | 937 ps | setup -131.5 ps at SS on 34 of 4,752 endpoints (lane 3's heads into the merges' compares); hold -22.7 ps at FF on one shift path | top sign-off 1 | missed |
| `dma_clk` period | 1,250 ps | setup met; +161.9 ps in flat timing at the slow corner | top sign-off 1, flat timing | met |
| Page stream, output stream delays | 375 ps, 560 ps | constrained in every mode; the port budgets pass | top sign-off 1 (sdc, constrained) | met |
| Core insertion delay | at most 595 ps | lanes' registers 471.5 to 616.0 ps, top registers 477.7 to 720.8 ps from the top's pin (slow corner, extracted) | flat timing of top sign-off 1 | missed |
| Core skew across lanes and top | at most 100 ps | 164.7 ps early, 180.4 ps late (slow corner) | flat timing of top sign-off 1 | missed |
| Port-register skew | 5% of the period | lane 35.3 ps (limit 46.9); top passes | lane sign-off 3, top sign-off 1 (clocks) | met |
| Clock-pin slew at TT | at most 60 ps | top: 120.3 ps on 1 of 2,097 clock pins | top sign-off 1 | missed |
| SLVT share | at most 35% per level | lane 15.5%, top 28.0% (final) | checks on the final databases | met |
| Approved cell list | no barred master | both final netlists pass, tree and hold buffers included | cell-list check | met |
| Lane starting utilization | 53% | 52.1% | floorplan check | met |
| Outline, channels | 2:1, at most 12 um | 436.320 x 218.160 um, 8.208 um | floorplan check on the final top | met |
| Routing layers | lanes M1 to M5, top to M7, M8 and M9 power | lane: 0 nets above M5; top: signals on M2 to M7 | lane sign-off 3, top sign-off 1 | met |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.36% VDD, 0.41% VSS; top 15.25% VDD, 9.71% VSS at the FIFO's register files | lane sign-off 3, top sign-off 1 | met (lane), missed (top) |
| DRC, LVS | no class beyond a stock block's | lane clean; top: M5 spacing (18) and 1 short at the lanes' north edges, M6 width (54) and V6 spacing (2,992) in the grid's via stacks from the lanes to M8 | lane sign-off 3, top sign-off 1 | met (lane), missed (top) |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 719 to 721; top 28 chains; shift simulation passes on both final netlists | floorplan check, scan-sim | met |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate | met |
| Coverage | 90% of lines and branches | lane 100% and 99.4%; top passes its coverage check | lane sign-off 3, top sign-off 1 | met |
| Power | none set | 134.0 mW in all at TT on the workload: 27.5 mW a lane, and the top's own cells and FIFO 20.9 mW, of which 15.5 mW in the three register files | lane sign-off 3, top sign-off 1 | measured |
| Cells | about 112,000 | 109,154 after synthesis (4 x 20,662 + 26,506); the routed lane has 26,372 instances without fill | synthesis, lane sign-off 3 | see the specification |

### RTL freeze

The RTL is frozen at commit 8fe0e84, the last commit that changed `rtl/`. The clock trees, routing
and sign-off runs since called for no RTL change: the top's congestion was closed by the floorplan and
the router's layer settings (0 overflows after the tree), not by the lanes' interface. From here on an
RTL change needs a reason from a report, a review or a failing test.

### Open items

Each is listed in `signoff/pending` with its figure.

* The detailed route left 37 violations and one short where the lanes' M5 pins sit 0.16 um below the
  ends of the core grid's M5 stripes. The top's pre-route hook now cuts those stripe ends back to
  1.02 um above the lanes (`flow/kvs_top/pre_drt.tcl`, committed after top sign-off 1); a route with
  it has not yet been signed off. A north halo on the lanes' macro grid is the cleaner fix for the
  next floorplan.
* DRC in the top's grid: the via stacks that join the lanes' M5 stripes to the top's M8 stripes leave
  M6 pads 0.714 um tall (M6.W.2 allows 0.64, 54 markers) and V6 arrays without a cut pitch (V6 spacing,
  2,992 markers). The lane connection in `flow/kvs_top/pdn.tcl` now has an 80 nm cut pitch (48 nm
  between V6 cuts); the stacks cut short at the lanes' south ends, where the M6 pads are too tall, are
  still open. This changes the grid, so the top's whole back end runs again after it; that run has not
  been made.
* Static drop at the top is 15.25% (VDD) at the FIFO's three register files, which draw 15.5 mW
  together through their M4 pins and an M4 to M5 macro grid only. Their grid needs straps up to the
  core grid's M6 and M7.
* Setup misses by 131.5 ps at SS on the heads of the far lanes into the merges' compares, and 544 pins
  break the 320 ps slew limit at SS on long head-bus nets: the repair after global routing judged
  those nets shorter than the detailed router made them. The top's repairs now keep a 30% slew and a
  20% capacitance margin (`flow/kvs_top/backend.mk`, not yet through a signed-off run); the setup
  misses need more than margin, since the far lanes' heads cross most of the strip. A timing ECO on the routed database was tried on the lane and dropped
  (run record of the top).
* The insertion delay (720.8 ps) and the skew across lanes and top (180.4 ps) still miss, though both
  fell from the stock tree's 850 and 270 ps: the project's trunk was balanced on M5 estimates and on
  the lane view's 239 to 320 ps inner insertion, and the extracted lanes read up to about 375 ps
  inside, with the trunk itself slower than estimated. One register's leaf net spans three merges
  (120 ps clock slew) and carries the hold miss.
* Top route 2, built from the grid with the changes above, stopped in global routing: the main route
  left 8 overflows after 30 rounds, and the stock stage's incremental route around its power recovery,
  which allows no congestion, ended the stage (GRT-0116). Every incremental route of that stage has to
  allow congestion, as the top's own repair's already do; that change is not made yet (run record of
  the top).
* Top sign-off 1 also failed two configuration items, fixed after it in `signoff/kvs_top.toml`: the
  top's clock-domain crossings had no `[[crossing]]` entries, and `out_tdest[2]` (constant at four
  partitions) was not listed as a constant output. Neither has been through a run since.
* Design review R17 (the `page_tready` insertion budget at the top): the pin-referenced budget has not
  been checked on its own at the routed top.
* Mutant survivors still without a test are listed below.

### The project's own checks

| Check | Target | Result |
|---|---|---|
| Scan shift simulation (`make scan-sim-lane`, `scan-sim-top`) | every chain shifts its pattern after exactly its traced length | final lane: 6 of 6 chains pass; final top with four final lanes: 28 of 28 pass |
| Four-state simulation (`make xprop-rtl`, `xprop-gate`) | no control output unknown after reset | RTL: 93 signals known from the first cycle after reset; final top with the final lanes: 68 signals pass; the scan outputs, checked only while scan_en is 1, are not exercised there |
| Flat timing (`make flat-timing`) | slack in every mode and corner, insertion at most 595 ps, skew at most 100 ps | top sign-off 1's netlists and SPEF, every mode at both corners (the shift sessions ran after a fix to the script): setup -98.2 ps at the slow corner (325 endpoints), hold -22.7 ps at the fast corner (1 endpoint), insertion up to 720.8 ps, skew 180.4 ps: fails |
| Cell list, Vt mix, flop masters (`make checks-final`) | approved cells, SLVT at most 35% | final lane passes (15.5% SLVT); final top passes (28.0% SLVT, 2,097 SDFH flops, 6 clock gates, no latch) |
| Floorplan and chains (`scripts/check_floorplan.tcl`) | utilization, outline, channels, pin sides, orientation, layers, chains | final lane and final top pass |

Each check is seen to fail on its bad cases (`make check-selftest scan-sim-selftest xprop-selftest
flat-selftest`).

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

At the top, the clock-tree stage builds the project's own `core_clk` trunk around the tree builder's
register branch (`flow/kvs_top/clock_trunk.tcl`), the global-route stage repairs in its own hook with
bounded incremental routes (`flow/kvs_top/post_grt.tcl`), and the detailed route first cuts the grid's
M5 stripe ends back from the lanes' pins (`flow/kvs_top/pre_drt.tcl`). `make pictures-backend` copies
the final report's pictures of both levels into `doc/images/`.

`make signoff` builds both levels to GDS from a clean checkout, runs `signoff run` at the lane and then
at the top, and then the project's own checks (`make own-checks`). It takes hours and runs outside CI.
`make bumps-top` writes `signoff/kvs_top_bumps.toml`, the top's bump feeds for the drop analysis, from
its power grid.
