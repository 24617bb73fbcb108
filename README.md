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
0caedca). The top (`kvs_top`) is placed and has its clock tree, and its global route was judged, but it
has not been routed in detail, so it has no GDS and no whole sign-off run yet. At the planned 37 um strip
its global route overflowed (94,115), and the strip is now 58.32 um, which left 2,223 overflows before
the clock tree (runs "top global route 4" and "top global route 5"). The RTL is frozen at commit 8fe0e84
(see below). Figures for the top below are from the 58.32 um floorplan unless a run says otherwise.

![Routed lane: the queue and table memories at the edges, the logic between them, the merge and progress
pins along the north edge and the page pins on the south edge](doc/images/kvs_lane_route.png)

The picture is the routed lane, written by ORFS's final report stage from the signed-off database.
`doc/images/kvs_top_place.png` shows the placed top with the 58.32 um strip (`make pictures`), and
`doc/images/kvs_top_congestion.png` its global route congestion (`make pictures-backend`).

| Target | Limit | Measured | Run or check | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +11.9 ps, hold +6.4 ps, every mode and corner | lane sign-off 3 | met |
| `core_clk` period, top | 937 ps | +31.5 ps at placement (ideal clocks); after the tree -83.4 ps setup on 2 endpoints (the core reset synchronizer's input, bounded by one period) and +14.2 ps hold, placement parasitics; not routed | top placement and clock tree (58.32 um strip) | open |
| `dma_clk` period | 1,250 ps | +279.3 ps at placement | top placement (58.32 um strip) | open |
| Page stream, output stream delays | 375 ps, 560 ps | in the SDC of every mode | signoff --early, sdc | constrained; top not timed after routing |
| Core insertion delay | at most 595 ps | lane 227 to 336 ps inside the lane; lanes' clock pins at 350 to 400 ps and top registers at 700 to 850 ps from the top's pin (slow corner, placement parasitics) | top clock tree (58.32 um strip) | missed |
| Core skew across lanes and top | at most 100 ps | about 270 ps (lanes' registers from about 577 ps, top registers to about 850 ps) | top clock tree (58.32 um strip) | missed |
| Port-register skew, lane | 5% of the period | 35.3 ps (limit 46.9) | lane sign-off 3 | met |
| SLVT share | at most 35% per level | lane 15.5% (final) | checks on the final lane | met (lane), not measured on the new top |
| Approved cell list | no barred master | lane final netlist passes, tree and hold buffers included | cell-list check | met (lane) |
| Lane starting utilization | 53% | 52.1% | floorplan check | met |
| Outline, channels | 2:1, at most 12 um | 423.360 x 211.680 um, 8.208 um | floorplan check on the placed top | met |
| Routing layers | lanes M1 to M5, top to M7, M8 and M9 power | lane: 0 nets above M5; top: global route on M2 to M7, see the run records | lane sign-off 3, top global routes | met (lane), open (top) |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.36% VDD, 0.41% VSS | lane sign-off 3 | met (lane), open (top) |
| DRC, LVS | no class beyond a stock block's | lane clean | lane sign-off 3 | met (lane), open (top) |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 719 to 721, stitched by location; shift simulation passes on the routed lane | floorplan check, scan-sim-lane | met (lane) |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate | met |
| Coverage | 90% of lines and branches | lane 100% and 99.4% | lane sign-off 3 | met (lane) |
| Power | none set | 27.5 mW a lane on the workload at TT (21.6 mW in its memories) | lane sign-off 3 | measured |
| Cells | about 112,000 | 109,154 after synthesis (4 x 20,662 + 26,506); the routed lane has 26,372 instances without fill | synthesis, lane sign-off 3 | see the specification |

### RTL freeze

The RTL is frozen at commit 8fe0e84, the last commit that changed `rtl/`. The clock trees, routing
and sign-off of this session called for no RTL change. From here on an RTL change needs a reason from a
report, a review or a failing test. The top's congestion (below) may be such a reason.

### Open items

* The top has no detailed route, GDS or whole sign-off run. With the strip at 58.32 um its global
  route is close (see the run records); the detailed route, fill, GDS and `signoff run` at the top are
  the next runs.
* The top's insertion delay and the skew across lanes and top miss their targets (above). The trunk
  from the north-west clock pin to the lanes takes 350 to 400 ps, and the tree builder balances the top's
  registers to the lanes' maximum insertion as the lane's view gives it. A trunk of the project's own on
  the upper layers and balancing to the lanes' mean insertion are the fixes not yet made.
* After the top's tree, two paths from `core_rst_n` into its synchronizer miss their one-period bound by
  83 ps, a long wire from the north-west pin that repair after global routing has to buffer.
* Not run, because the top has no routed database: the top's whole sign-off, the flat timing across
  lanes and top, and the cell-list and floorplan checks on the top's final database. The scan shift and
  the four-state simulation ran on the top's netlist after its clock tree (37 um floorplan) with the
  routed lanes.
* Design review R17 (the `page_tready` insertion budget at the top) waits for the top's routed tree.
* Mutant survivors still without a test are listed below.

### The project's own checks

| Check | Target | Result |
|---|---|---|
| Scan shift simulation (`make scan-sim-lane`, `scan-sim-top`) | every chain shifts its pattern after exactly its traced length | routed lane: 6 of 6 chains pass; the top's netlist after its clock tree with four routed lanes: 28 of 28 pass (no final top netlist yet) |
| Four-state simulation (`make xprop-rtl`, `xprop-gate`) | no control output unknown after reset | RTL: 93 signals known from the first cycle after reset; the top's netlist after its tree with the routed lanes: 73 signals pass (no final top netlist yet) |
| Flat timing (`make flat-timing`) | slack in every mode and corner, insertion at most 595 ps, skew at most 100 ps | not run: it needs the top's sign-off netlist and SPEF |
| Cell list, Vt mix, flop masters (`make checks-final`) | approved cells, SLVT at most 35% | routed lane passes (15.5% SLVT, 4,324 SDFH flops, 17 clock gates) |
| Floorplan and chains (`scripts/check_floorplan.tcl`) | utilization, outline, channels, pin sides, orientation, layers, chains | routed lane passes |

Each check is seen to fail on its bad cases (`make check-selftest scan-sim-selftest xprop-selftest
flat-selftest`).

Mutants: the first draw catches 30 of 30 and 18 of 20 in control logic, and a second draw (`--seed 2`)
26 of 30 and 19 of 20, both above the bars. The survivors still without a test are listed here as open
weaknesses of the testbench: lane 3's `page_tready` register without its reset (the interface allows
`page_tready` to fall as late as the fifth edge, which hides it), `token_config` without its reset (no
output is seen to change), and from the second draw lane 2's progress key bit 44 stuck at 0, the writer's
resend distance stuck at non-zero, `dma_released` ignoring `dma_reset`, the unpacker's skipping state in
lane 1, and lane 3's `next_valid[0]` stuck at 1 in the head load.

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

`make signoff` builds both levels to GDS from a clean checkout, runs `signoff run` at the lane and then
at the top, and then the project's own checks (`make own-checks`). It takes hours and runs outside CI.
`make bumps-top` writes `signoff/kvs_top_bumps.toml`, the top's bump feeds for the drop analysis, from
its power grid.
