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
SIGNOFF PASS ("lane sign-off 8", in `make signoff` from a clean checkout of commit fbc045c; the same
figures as lane sign-off 7 on the same layout). The top (`kvs_top`) reaches GDS, and `signoff run` has run
whole on it twenty-seven times. The layout of record is now "top route 14" after its ECO stage, which a
clean checkout rebuilds: `make signoff` from commit fbc045c, in an empty build folder, rebuilt both levels
to the same netlists and swaps as the runs in the project's working build folders and ran "top sign-off
26" on them (placed, balanced and routed on the lanes' current timing views, from the RTL frozen at
8fe0e84, with the testbench of commit ee89493). It gives SIGNOFF OPEN with 29 checks passed: only the
static drop is open, on the `tool:` rows where the analysis lumps each lane's current at the lane's centre.
Every other node of the top is within its 1.5% share. Setup and hold are met in every mode and corner
(+7.3 ps and +2.3 ps), and DRC, LVS, routing, the clock checks, slew and capacitance pass. Flat timing
across the hierarchy, an own check, meets setup (+2.64 ps), hold (+7.38 ps), the core clock's insertion
(541.6 ps) and skew (84.5 ps), and misses only the pin-referenced budget of `page_tready`. The own
checks of both levels' timing views against their routed layouts pass. The figures below are from
that run and its own checks unless a row says otherwise; `runs/signoff.csv` holds the top's figures
as recorded from the same layout (top sign-off 27, with `--record`).

Top route 12, the layout of record before, had more setup at sign-off (+16.4 ps) and in flat timing
(+10.8 ps), but it was placed, balanced and repaired on lane views that have since been corrected and
by an earlier flow, so the committed files no longer rebuild it (`runs/top_route.rst`, "Top route 14").

![Routed top: the four lanes along the south edge, the strip with the merges and the FIFO's register
files at the east end, the head buses rising from the lanes' north edges](doc/images/kvs_top_route.png)

The picture is the routed top of top route 14 after the ECO stage, written by ORFS's final report stage
(`make pictures-backend`, from the clean build of top sign-off 26). `doc/images/kvs_top_clocks.png`
shows its clock tree (the trunk from the northwest pin, the H along the strip, the main register branch
and the small west branch), `doc/images/kvs_top_congestion.png` its routing congestion,
`doc/images/kvs_top_drop.png` the static drop of top sign-off 26 at every node (VDD above VSS, dark blue
at 0 to red at 1.5%, the lanes' lumped nodes as white crosses; `make picture-drop`),
`doc/images/kvs_lane_route.png` the routed lane and `doc/images/kvs_top_place.png` the placed top
(`make pictures`).

| Target | Limit | Measured | Run or check | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +11.9 ps, hold +6.4 ps, every mode and corner | lane sign-off 8 | met |
| `core_clk` period, top | 937 ps | setup +7.3 ps (lane 3's `head_valid[0]` into merge 0, SS), hold +2.3 ps (a scan input into lane 0, FF), every mode and corner; flat timing +2.64 ps setup, +7.38 ps hold | top sign-off 26, flat timing | met |
| `dma_clk` period | 1,250 ps | setup met; +176.0 ps in flat timing at the slow corner | top sign-off 26, flat timing | met |
| Page stream, output stream delays | 375 ps, 560 ps | constrained in every mode; the port budgets pass, counted from the mean clock arrival; `page_tready` counted from the pin reaches its port at 733.9 to 739.5 ps against 534 ps | top sign-off 26 (sdc, constrained), flat timing | met as sign-off counts them; pin-referenced budget missed |
| Core insertion delay | at most 595 ps | latest register 541.6 ps in the lanes, 506.8 ps at the top, from the top's pin (slow corner, extracted) | flat timing of top sign-off 26 | met |
| Core skew across lanes and top | at most 100 ps | 84.5 ps (slow corner), 67.1 ps (fast) | flat timing of top sign-off 26 | met |
| Port-register skew | 5% of the period | lane 35.3 ps (limit 46.9); top 8.3 ps on `core_clk`, 14.7 ps on `dma_clk` at SS | lane sign-off 8, top sign-off 26 (clocks) | met |
| Clock-pin slew at TT | at most 60 ps | every clock pin of both levels within it (top at most 35.2 ps) | lane sign-off 8, top sign-off 26 (clocks) | met |
| Slew, capacitance | Liberty's and the SDC's limits | clean at both levels, every mode and corner | lane sign-off 8, top sign-off 26 (electrical) | met |
| SLVT share | at most 35% per level | lane 15.5%, top 25.4% (final, after the ECO) | checks on the final databases | met |
| Approved cell list | no barred master | both final netlists pass, tree and hold buffers included | cell-list check | met |
| Lane starting utilization | 53% | 52.1% | floorplan check | met |
| Outline, channels | 2:1, at most 12 um | 436.320 x 218.160 um, 8.208 um | floorplan check on the final top | met |
| Routing layers | lanes M1 to M5, top to M7, M8 and M9 power | lane: 0 nets above M5; top: 0 signal nets above M7 | lane sign-off 8, top sign-off 26 | met |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.36% VDD, 0.41% VSS; top: 1.25% VDD (east register file) and 0.97% VSS (a `dma_clk` buffer) at every node but the four where sign-off lumps each lane's current at its centre (5.02% VDD, 2.96% VSS, `tool:` rows); own check with the lanes' current spread 0.55% VDD and 0.92% VSS at the lanes' pins | lane sign-off 8, top sign-off 26, `make lane-feed-drop` | met (lane); top met at every node but the lumped rows, which keep the check open |
| DRC, LVS | no class beyond a stock block's | clean at both levels | lane sign-off 8, top sign-off 26 | met |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 719 to 721; top 28 chains; shift simulation passes on both final netlists | floorplan check, scan-sim | met |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate | met |
| Coverage | 90% of lines and branches | lane 100% and 99.4%; top 100% of lines and 98.5% of branches | lane sign-off 8, top sign-off 26 | met |
| Power | none set | 133.8 mW in all at TT on the workload, most of it in the four lanes and the three register files | lane sign-off 8, top sign-off 26 | measured |
| Cells | about 112,000 | 109,154 after synthesis (4 x 20,662 + 26,506); the routed lane has 26,372 instances without fill | synthesis, lane sign-off 8 | see the specification |

### RTL freeze

The RTL is frozen at commit 8fe0e84, the last commit that changed `rtl/`. The clock trees, routing
and sign-off runs since called for no RTL change: the top's congestion was closed by the floorplan and
the router's layer settings (0 overflows after the tree), not by the lanes' interface. From here on an
RTL change needs a reason from a report, a review or a failing test.

### Open items

The `page_tready` budget, the static drop and the planned sizes are listed in `signoff/pending` with their
figures.

* Flat timing, which sees inside the lanes, reads setup paths that sign-off, timing the top with the lanes'
  views, reads more kindly: on top route 14 after the ECO's own threshold swaps, -23.0 ps on 167 endpoints
  from `page3_tvalid` into lane 3's unpacker (sign-off: +3.1 ps). The ECO takes the top's cells on the data
  part of flat timing's failing paths to SLVT, from a committed list (`make flat-eco-cells`, one round at a
  time, each joined to `flow/kvs_top/eco_flat_cells.txt`, since every ECO starts again from the routed
  database): 30 cells listed, 10 swapped, and the page inputs were met. The last path, lane 2's
  `head_valid[2]` into merge 2's `lower_first[1]` (-1.43 ps), had no top cell left to swap, so the list now
  also names the top's flops that end a failing path, and the ECO gives such a flop's leaf clock buffer
  its next slower flavor (here BUFx8 LVT to RVT, about 11 ps later for eight of merge 2's flops), kept only
  if the flop's own slack improves and the worst setup and hold do not fall; flat timing then meets setup at
  +2.64 ps (`runs/top_route.rst`, "Top route 14, fourth ECO round"). The list names the cells of one routed
  top, so a change upstream of the route needs new rounds (`FLAT_ECO_FIRST=1` for the first).
  Two causes of the gap were measured (`runs/top_route.rst`, "Derates in the timing views"): the SDC counts
  input delays from the register at the mean clock arrival of the level that reads it (28.5 ps later in
  flat timing), and `write_timing_model` left the 5% derates out of every input constraint of a view
  (30.4 ps on `page_tvalid`). The views' input constraints are now computed again with the derates
  (`flow/common/view_derates.tcl`), and each is the input's worst path over all its endpoints, the
  clock-gate enables included (`head_pop[0]` to `[3]` are bound by the queues' `u_next_gate` enables).
* Margins are thin: sign-off's hold at FF is +2.3 ps (`scan_in[8]` into lane 0) and flat setup at SS
  +2.64 ps. Top route 14 took a second hold repair without setup margin for the page inputs, whose hold the
  current lane views ask about 15 to 22 ps more of, which spent the setup that flat timing then missed.
* The pin-referenced budget of `page_tready` (design review R17): it reaches its port 733.9 to 739.5 ps
  after the clock edge at the pin against 534 ps. The lane clocks its `page_tready` flop with the rest of
  its tree at about 529 ps, and the path from the flop to the port takes about 210 ps. The planned early
  branch for the page port registers would break sign-off's rule that registers on port paths stay within
  5% of the period of the mean clock arrival, and would still leave about 590 ps. Sign-off's port budgets,
  counted from the mean clock arrival, pass: `page*_tready` has 305.5 to 311.1 ps of setup to spare against
  them at SS in flat timing of top sign-off 25's layout (the same as 26's; an OpenSTA session of both
  netlists with their sign-off SPEF and the top's SDC, not sign-off's own figure).
* Static drop: sign-off loads each lane's whole current on one row of its pin stripes at the lane's centre,
  and reads 5.02% on VDD and 2.96% on VSS on those rows alone (`tool:` rows, tried again with signoff 1.6d in
  top sign-offs 12 to 27 and in four runs of the grid and ir checks alone, with the same result). The project's
  own check `make lane-feed-drop`, with the lanes' current spread along their stripes, stands in and passes
  at the lanes' pins (0.55% VDD, 0.92% VSS, on the layout and power of top sign-off 26).
  Every other node is within 1.5% since the ECO stage added M8 and M9 straps between the floorplan's,
  moved the register files' clock buffer onto or beside an M5 strap pair and the bump rows were staggered
  (top sign-offs 16 to 19, and the same on top route 14 in 25 to 27; `runs/top_route.rst`, "Top supply ECO"). The register files are judged at 5.16 mW each
  there (their Liberty view's 4.16 mW plus the 1 mW that the locked limits' `macro_mw` adds), five times
  the 1 mW a 64x64 macro that the specification's drop budget states.
* The views' earliest clock-to-output arcs are copies of the latest with `sdf_cond : "EARLIEST"`, since
  this OpenROAD's `write_timing_model` writes only the latest arrival. OpenSTA reads them as intended
  (setup from the later arc, hold from the earlier, checked by `make views-lane-check views-top-check`);
  another tool that merges arcs between the same pins, or reads `sdf_cond` as a condition, must be checked
  with them before it takes the views.
* The locked planned sizes (48,000 cells a lane, 32,000 at the top) are twice the specification's.
* Mutant survivors still without a test are listed below.

### The project's own checks

| Check | Target | Result |
|---|---|---|
| Scan shift simulation (`make scan-sim-lane`, `scan-sim-top`) | every chain shifts its pattern after exactly its traced length | final lane: 6 of 6 chains pass; final top of top sign-off 26's layout with four final lanes: 28 of 28 pass |
| Four-state simulation (`make xprop-rtl`, `xprop-gate`) | no control output unknown after reset | RTL: 93 signals known from the first cycle after reset; final top of top sign-off 26's layout with the final lanes: passes; the scan outputs, checked only while scan_en is 1, are not exercised there |
| Flat timing (`make flat-timing`) | slack in every mode and corner, insertion at most 595 ps, skew at most 100 ps, `page_tready` at its port within 534 ps of the pin's edge (func, slow) | top route 14's netlists and SPEF after the ECO stage (layout of top sign-off 26), every mode at both corners: setup +2.64 ps and hold +7.38 ps, insertion up to 541.6 ps, skew 84.5 ps; `page_tready` at 733.9 to 739.5 ps: fails on that alone |
| Cell list, Vt mix, flop masters (`make checks-final`) | approved cells, SLVT at most 35% | final lane passes (15.5% SLVT); final top of top sign-off 26's layout passes (25.4% SLVT) |
| Floorplan and chains (`scripts/check_floorplan.tcl`) | utilization, outline, channels, pin sides, orientation, layers, chains | final lane and final top pass |
| Each level's views against its routed layout (`make views-lane-check`, `views-top-check`) | worst setup and hold slack of every port within 2 ps of the routed level's, same port constraints, slow and fast | views of the flow of commit fbc045c, written in `make signoff` from a clean checkout: lane (final layout, 1,028 ports) within 0.69 ps, top (top route 14 after the ECO, 525 ports) within 0.88 ps: pass; the views of commit aaa98b9 failed by 38.4 ps (lane) and 28.2 ps (top) |
| Drop to the lanes' pins (`make lane-feed-drop`) | at most 1.5% per rail from the bump feeds, each lane's current spread along its M5 pin stripes | layout of top sign-off 26 with its power: 0.55% VDD, 0.92% VSS at the lanes' pins: passes; it also reports the top's own instances (1.19% VDD at the east register file, 0.94% VSS at a `dma_clk` buffer), which it does not judge |

Each check is seen to fail on its bad cases (`make check-selftest scan-sim-selftest xprop-selftest
flat-selftest lane-feed-selftest view-derates-selftest view-min-arcs-selftest`, the last two for the views'
derated input constraints and their earliest output arcs; `make eco-list-selftest` for the merge of flat
timing's ECO list, on a line with two names,
and on the routed top `make grid-eco-selftest rail-eco-selftest` for the grid ECO's comparison of the grid,
the rail ECO's check that some filler-only stretch within one buffer width of one of the three nearest
strap pairs is left, its
placement check after the fill, on a cell moved half a site off its row, and its check that no routing
violation is left, on a route stopped after the router's first pass: 10 violations, and `make
views-top-check-selftest` for the views check, on the top's views without their earliest arcs: 27.2 ps).

Mutants: the top's first draw (top sign-offs 13 and 15 to 26) catches 30 of 30 and 19 of 20 in control logic, and the
lane's first draw (lane sign-offs 7 and 8) 27 of 30 and 19 of 20, all above the bars. Tests added for earlier survivors check that a
head below a held lane's low bound leaves without it, that an end beat waiting on the port at a DMA reset is
sent again for every partition, that a skipped page running past 16 KiB counts one error, and that pages with
one to four good records ahead of a cut value send exactly the good ones. The refill run checks that a
partition whose entries are all queued is passed by at most 12 (P - 1) beats of other partitions while match
writes compete for the queue memory, which catches `last_read` updated without a read (241 to 283 beats
against 5). These survivors remain, with the reason that no test was written:

| Survivor | Why no test |
|---|---|
| lane 3's `page_tready` register without its reset, and lane 3's reset register stuck at 1 where the unpacker clears `page_ready` | `page_tready` then falls at the fifth edge of reset, which the interface specification allows |
| `token_config` without its reset | every reader qualifies it with `token_valid`, which keeps its reset; the ports were identical in all 20 bench runs |
| `dma_released` ignoring `dma_reset` | every consumer in the one `dma_clk` cycle of difference is held by `dma_reset` itself; the ports were identical |
| lane 3's `next_valid[0]` stuck at 1 in the head load | it changes `head_entry` only while `head_valid` is 0, which the interface leaves undefined |
| the locator memory's write enable stuck at 1 (lane draw) | it writes the match bus into the word being read, which is freed and rewritten before any read |
| `s1_bucket[3]` inverted at its register (lane draw) | every user of the bucket passes that register, so the table is consistently renamed |
| bit 1 of the queue's grant index inverted (lane draw) | it acts only when the two partitions after `last_read` request no refill, and then changes which requester is read first; every requester still waits at most P - 1 reads, and the order of beats between partitions is free (interface specification, Merge). The refill run reads 5 beats on it, as on the design |
| the unpacker's token wait in every state (lane draw) | equivalent: outside `RECORDS` the token is always free, so the added term never holds a pop. A k-induction proof of that (SymbiYosys with yices, on a copy of the unpacker with the assertion added) passed once; the proof is not in the repository |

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
| views of the lane, for the top's flow and for sign-off (one session a corner) | `make abstract-lane LANE_VIEW_SOURCE=final` | |
| clock tree and repair, global route, detailed route (ORFS stages) | `make cts-lane grt-lane route-lane` | `make cts-top grt-top route-top` |
| fill, final report, SPEF, netlist, GDS | `make final-lane` | `make final-top` |
| ECO on the routed top (threshold swaps, a slower leaf clock buffer for the top's flops that end flat timing's last failing paths, the register files' clock buffer onto an M5 strap pair, M8 and M9 straps), its final report and GDS | | `make eco-top` |
| hand-off LEF and Liberty of the top (one session a corner) | | `make views-top` |
| each level's views timed against its routed layout | `make views-lane-check` | `make views-top-check` |

At the top, the clock-tree stage buffers the static `test_mode` net (`flow/kvs_top/test_mode.tcl`),
builds the project's own `core_clk` trunk around the tree builder's register branch
(`flow/kvs_top/clock_trunk.tcl`) and then fixes the clock network in place, the
global route is resistance-aware and repairs in its own hook with bounded incremental routes
(`flow/kvs_top/post_grt.tcl`), and the detailed route first cuts the grid's M5 stripe ends back from
the lanes' pins (`flow/kvs_top/pre_drt.tcl`). The ECO stage writes `build/kvs_top/eco/final.*`, which
the top's sign-off configuration and the project's own checks read. `make pictures-backend` copies
the final report's pictures of both levels into `doc/images/`.

`make signoff` builds both levels to GDS and their views from a clean checkout, runs `signoff run` at the
lane and then at the top, and then the project's own checks (`make own-checks`). It takes hours and runs outside CI:
from a clean checkout of commit fbc045c, in an empty build folder with 8 threads, it took about 3 hours to
lane sign-off 8, top sign-off 26 and the own checks, and ended with an error only because flat timing fails
on the `page_tready` budget (pending). The top's flat-timing ECO list (`flow/kvs_top/eco_flat_cells.txt`)
names the cells of the route that the committed flow makes; a flow change upstream of the route needs
new list rounds: `make eco-top ECO_FLAT_LIST=`, a top sign-off run, `make flat-eco-cells FLAT_ECO_FIRST=1`,
then `make eco-top`, a sign-off run and `make flat-eco-cells` again until flat timing meets setup
(flat timing reads the sign-off run's netlist and SPEF).
`make bumps-top` writes `signoff/kvs_top_bumps.toml`, the top's bump feeds for the drop analysis, from the ECO stage's
power grid.

## Hand-off

`make handoff` collects what chip integration takes of each level into `build/handoff/LEVEL/`, from the
layouts of record: the final lane and the top after its ECO stage. The top is not signed off (Status).
As in `make signoff`, the lane is routed first and the rest is built with `LANE_VIEW_SOURCE=final`, and
from an empty build folder the target runs the whole flow. `build/handoff/MANIFEST.tsv` gives each file's
view, the stage and make target that made it, the commit (`-dirty` with local changes), whether it is an
estimate, and its SHA-256. `scripts/handoff_manifest.py` writes it and stops on a missing, empty or
unexpected file (`make handoff-selftest`, in CI).

| View | File | Made by | Estimate |
|---|---|---|---|
| GDS | `LEVEL.gds` | `make final-lane`, `make eco-top` | no (the memories are empty cells, since the kit has no layout for them) |
| LEF | `LEVEL.lef` | `make abstract-lane LANE_VIEW_SOURCE=final`, `make views-top` | no |
| Liberty at the slow, typical and fast corners | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | as the LEF | yes: typical-only memory models, and the lanes' views at the top |
| Routed netlist, physical cells and supply pins included | `LEVEL_routed.v` | `make handoff` | no |
| Netlist for simulation, without taps, fillers and decaps | `LEVEL.v` | the final stage (`final-lane`, `eco-top`) | no |
| SPEF | `LEVEL.spef` | the final stage | at the top: the lanes are abstracts there |
| SDC of `func`, `shift` and `capture` | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_capture.sdc` | `make handoff` | no |
| Cell-list and Vt-mix reports | `LEVEL_cells.txt`, `LEVEL_vt.txt` | `make checks-final` | no |

Each level has one SPEF, which serves every corner, because the kit has one extraction rule set. The committed
constraints count port delays from the register nearest the clock's mean arrival, using procedures of the
sign-off command. OpenROAD writes each mode out on the final layout with that register as
`-reference_pin`, so the delivered SDC reads without them. On a copy of the build folder of top sign-off 26,
where the flow upstream was current and did not run, `make handoff` took 3.3 minutes, and the top's written
`func` SDC timed the layout to the same worst setup and hold slack as the committed constraints. It has not
been run from an empty build folder.
