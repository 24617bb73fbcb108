# Shufflet-KVS

Shufflet-KVS is the hash-partitioned key-value scan accelerator of a key-value SSD controller. Four
hardened scan lanes unpack key-sorted flash pages from 64-bit AXI4-Stream inputs, hash each key with
CRC32C to pick an output partition, drop records outside the scan's key range or superseded in a
live-version table, and queue the matches by partition. The top merges the lanes' queue heads for each
partition in key order and sends the entries through a two-clock FIFO onto a 192-bit AXI4-Stream for the
host DMA engine. It is built for ASAP7 at 1,067 MHz (`core_clk`) and 800 MHz (`dma_clk`), with 19 SRAM
macros and four partitions.

<img src="doc/images/kvs_top_route.png" width="560" alt="Routed top: the four lanes along the south edge, the strip with the merges and the FIFO's register files at the east end, the head buses rising from the lanes' north edges">

The routed top of top route 16 after its ECO stage. It is the last layout whose two levels were both
signed off in one build, and it predates the two RTL mends of HEAD (below).

## Status

The design is **not signed off**. HEAD mends two RTL bugs: a DMA reset alone no longer drops the open
partitions or a core reset's aborted end-of-scan beats (commit c34771f, `kvs_out_stream` and
`kvs_reset_ctrl`), and a lane's progress key rises to a record's key only once the record has closed
well-formed (c34771f and 1142695, `kvs_lane` and `kvs_match_buffer`). The testbench runs
`reset_sequence`, `malformed_progress` and `progress_rise` fail on the RTL before the mends and pass on
HEAD. No build of both levels at HEAD has reached sign-off.

- **Lane of HEAD: signed off.** The lane of commit 1142695 (HEAD's lane RTL and flow) gives SIGNOFF PASS
  in lane sign-off 18 (`runs/lane_signoff_18.txt`): `make final-lane THREADS=6 NUM_CORES=6` from a clean
  checkout of 1142695 in a build folder of its own, so not with the 8 threads of `make signoff`.
- **Top of HEAD: not routed.** Top route 19, `make signoff` from a clean checkout of c34771f (the
  checkout moved to 9e184f3 before the top's stages, which changes only the ECO stage's sizing step, the
  testbench and the top's sign-off configuration), built the lane of c34771f, which fails lane sign-off
  16 (setup -17.3 ps and static drop 0.578%, both mended by 1142695), and a top on it: -37.7 ps of setup
  after the tree on the merges' loop through the lanes' heads, no overflow only after the 30th round of
  global routing (863,447 um of wire), +27.4 ps after the repair there, and a detailed route that did not
  converge (14,815 violations after three rounds), where it was stopped. Top route 20 (the lane of
  1142695 and the trunk of db370f9, a top of its own up to global routing) read -25.3 ps after the tree on
  the same loop, and +5.7 ps after the repair at global routing (no overflow after 23 rounds).
- **Layout of record: top route 16** (RTL de06121, `make signoff` from a clean checkout of ba72ffd, the
  ECO stage of e53e81e and 0afc907, 8 threads): lane sign-off 14 PASS, top sign-off 33 OPEN with only the
  two drop rows, which are faults of the analysis. Its flat timing and gate-level four-state run fail.
  Its figures below are of that RTL.

| Level | Run | Result |
|---|---|---|
| `kvs_lane` of HEAD | lane sign-off 18 (lane of 1142695, 6 threads) | SIGNOFF PASS (setup +20.6 ps, hold +4.8 ps, drop 0.20% and 0.24%) |
| `kvs_lane` of c34771f | lane sign-off 16 (top route 19's build) | SIGNOFF FAIL (setup -17.3 ps, drop 0.578% and 0.514%) |
| `kvs_lane` of de06121 | lane sign-off 14 (top route 16's build) | SIGNOFF PASS (setup +19.0 ps, hold +1.1 ps) |
| `kvs_top` of de06121 | top sign-off 33 (top route 16) | SIGNOFF OPEN: 29 checks pass, the drop rows open (setup +4.5 ps, hold +3.3 ps) |
| Own checks of de06121 | `make own-checks` (top route 16) | scan shift, cell list, Vt mix, floorplan, drop at the lanes' pins, views, RTL four-state and the reset proof pass; flat timing and the gate-level four-state run fail |

Each open item stands in `signoff/pending` with its figure:

| Pending row | Figure | Limit |
|---|---|---|
| `kvs_top:ir:drop/VDD` | 5.01% at `u_lane1`, on the row where the analysis lumps each lane's 39.35 mA (a fault of the tool); 1.25% at worst elsewhere (top route 16) | 1.5% |
| `kvs_top:ir:drop/VSS` | 2.96% at `u_lane2`, on the same lumped row; 0.97% at worst elsewhere (top route 16) | 1.5% |
| `flat_timing` | top route 16: setup -5.21 ps (6 endpoints, `page2_tvalid` and `page3_tvalid` into the lanes), test-mode hold -16.50 ps at `page*_tready`; skew 91.1 ps, insertion 552.0 ps and func hold met. No flat timing of HEAD | 0, 0 |
| `xprop_gate` | top route 16: the gate-level four-state run turns X 11 cycles after the pages start, through the cell models' pessimism at one register, whose reset `make xprop-gate-resets` proves. No final netlist of HEAD has been run | no X |
| `page_tready_reference` | the top's sign-off judges `page*_tready` in shift and capture from the mean arrival, while the constraints count it from the `core_clk` pin in every mode | from the pin |

`make lane-feed-drop`, the project's drop analysis with each lane's current spread along its stripes,
stands in for the lumped rows and passes on top route 16 (0.545% on VDD and 0.919% on VSS at the lanes'
pins).

### Open items

- No full build of HEAD. Next: `make signoff` from a clean checkout (about 3.5 hours at 8 threads).
- The merges' loop through the lanes' heads binds the top: a lane's `head_valid` into a merge's
  `lower_first` register, and `lower_first` into a lane's head clock gate. After the tree it read
  -37.7 ps in top route 19 and -25.3 ps in top route 20 (+13.9 ps in top route 18); from the lane's port
  the top's head-bus buffering and compares took 657 to 688 ps. The lane of 1142695 puts `head_valid`
  454 to 517 ps after its clock pin (slow view). A budget of a quarter of the period for that port
  (commit d42978b, lane sign-off 19) brought it to 398 to 413 ps but pulled the head registers onto a
  shorter branch of the lane's tree, and the port-register skew failed (53.1 ps against 46.85), so
  86b662d took it back. A top on that lane (top route 21, up to the clock tree) read +40.0 ps after the
  tree, so the budget is the lever. Next: keep it and hold the head registers' clock to the port
  registers' mean in the lane's tree.
- The sizing step's new session after DRT-1231 (dbfea85) has not run: no top of this build reached the
  ECO stage.
- `page*_tready` in shift and capture: an entry of the top's sign-off configuration with
  `against = "pin"` for those modes fails sign-off's lock check ("files that are not locked set
  timing.port.against, which moves the locked budgets"), and the locked limits bind the pin in `func`
  only. The row `page_tready_reference` stands for it.
- The gate-level four-state run and flat timing have no result on HEAD's netlists.
- Hold inside the lane stays thin: +4.8 ps at FF in lane sign-off 18.

The run records are in `runs/`: "Lane clock tree, routing and sign-off" (lane sign-offs 14 to 19),
"Top placement, clock tree and routing" (top routes 16 to 21) and "Testbench, coverage and mutants".

## Targets and results

Lane figures are those of lane sign-off 18 (the lane of HEAD). Top and flat figures are those of top route
16, the layout of record, whose RTL predates HEAD's mends.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +20.6 ps, hold +4.8 ps | lane sign-off 18 | met |
| `core_clk` period, top | 937 ps | setup +4.5 ps, hold +3.3 ps; flat timing -5.21 ps setup, -16.50 ps hold (test modes) | top sign-off 33, flat | met in sign-off, missed in flat timing |
| `dma_clk` period | 1,250 ps | met, +173.6 ps in flat timing at SS | top sign-off 33, flat | met |
| `page_tready` from the clock pin | 534 ps | setup +18.2 to +23.2 ps | top sign-off 33 | met |
| Page and output stream delays from the mean arrival | 375 ps, 560 ps | port budgets pass (`page*_tready` in the test modes +7.5 ps of hold) | top sign-off 33 | met |
| Core insertion delay | at most 595 ps | 552.0 ps in the lanes, 518.8 ps at the top (SS) | flat | met |
| Core skew, lanes and top | at most 100 ps | 91.1 ps (SS) with the four port registers left out, 168.8 ps with them | flat | met |
| Port-register skew | 5% of the period | lane 19.6 ps (limit 46.9) | lane sign-off 18 | met |
| Clock-pin slew at TT | at most 60 ps | lane 41.9 ps | lane sign-off 18 | met |
| Slew, capacitance | Liberty's and the SDC's | clean at both levels | lane sign-off 18, top sign-off 33 | met |
| SLVT share | at most 35% per level | lane 15.1%, top 25.7% | `make checks-final` (top route 16) | met |
| Approved cell list | no barred master | both final netlists pass | `make checks-final` (top route 16) | met |
| Outline | lane 12,564 um2, top 95,188 um2 | 85.536 x 146.880 um, 436.320 x 218.160 um | lane sign-off 18, top sign-off 33 | met |
| Routing layers | lanes to M5, top to M7, M8 and M9 power | no lane net above M5, no top signal net above M7 | lane sign-off 18, top sign-off 33 | met |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.20% and 0.24%; top 5.01% and 2.96% on the lumped rows | lane sign-off 18, top sign-off 33 | lane met, top open (tool) |
| DRC, LVS | no class beyond a stock block's | clean at both levels | lane sign-off 18, top sign-off 33 | met |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 720 and 721, top 28 chains, shift simulation passes | `make scan-sim` (top route 16) | met |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload (lane sign-off 18) | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate (lane sign-off 18) | met |
| Power | none set | lane 27.7 mW at TT on the workload; top 133.6 mW | lane sign-off 18, top sign-off 33 | measured |
| Cells | about 112,000 | 113,021 after synthesis at HEAD (4 x 21,629 + 26,505) | synthesis (lane sign-off 18, top route 20) | see the specification |

## Release 1.0

Release 1.0 is commit 8f8adb6. Its layouts are those that `make signoff` built from a clean checkout of
commit 3318054, which differs from 8f8adb6 only in comments, documents, recorded figures and the top's
sign-off configuration. The top is **not signed off**.

| Level | Release run | Verdict | Open |
|---|---|---|---|
| `kvs_lane` | lane sign-off 11 (`signoff run --release`), excerpt `runs/lane_signoff_11_release.txt` | SIGNOFF PASS, 29 checks | none |
| `kvs_top` | top sign-off 30 (`signoff run --release`), excerpt `runs/top_signoff_30_release.txt` | fails | slack (-2.4 ps setup, -1.6 ps hold) and the drop (5.01%, 2.96% on the lumped rows) |

Closed in this release: the lane, the `page_tready` budget from the clock pin (483.5 to 487.3 ps against
534), the outlines, the cell list and Vt mix, DRC, LVS, routing layers, scan and the stream rates. Open:
every row of the pending table under Status, each with its figure. The hand-off views of this release
come from `make handoff` on the same build.

## Tools

The project needs these tools: the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, Python 3 with pytest, GNU make and perl. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Building and testing

`build/` should be a link to a folder outside the checkout. The test command, which `.ci/run` calls
after installing pytest:

    make function
    make ci floorplan-check-lane

`eco/top_route_16/` holds the ECO stage's sizing and hold step and its constraints for `page*_tready`
as they made top route 16, the layout of record. They run at commit 0afc907, where they stood at
`flow/kvs_top/size_eco.tcl` and `constraints/kvs_top/eco.sdc`. The flow of HEAD no longer needs them,
since `page*_tready` counts from the pin in every mode, and neither the build nor CI reads them.

`make signoff` builds both levels to GDS from a clean checkout, runs `signoff run` at the lane and then
at the top, and then the project's own checks. It takes about 3 hours and runs outside CI. The stages,
the own checks and their self-tests are described in the Shufflet-KVS build flow.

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
`-reference_pin`, so the delivered SDC reads without them. For release 1.0, `make handoff` ran in the
fresh clone of commit 3318054 right after its `make signoff` had built everything from an empty build
folder. It took 2 minutes and wrote 26 files, 7 of them estimates. The manifest names the commit as
3318054-dirty, because that checkout's `runs/signoff.csv` held the lane's figures recorded by lane
sign-off 10. A copy of it is `runs/handoff_manifest_1.0.tsv`.
