# Shufflet-KVS

Shufflet-KVS is the hash-partitioned key-value scan accelerator of a key-value SSD controller. Four
hardened scan lanes unpack key-sorted flash pages from 64-bit AXI4-Stream inputs, hash each key with
CRC32C to pick an output partition, drop records outside the scan's key range or superseded in a
live-version table, and queue the matches by partition. The top merges the lanes' queue heads for each
partition in key order and sends the entries through a two-clock FIFO onto a 192-bit AXI4-Stream for the
host DMA engine. It is built for ASAP7 at 1,067 MHz (`core_clk`) and 800 MHz (`dma_clk`), with 19 SRAM
macros and four partitions.

<img src="doc/images/kvs_top_route.png" width="560" alt="Routed top: the four lanes along the south edge, the strip with the merges and the FIFO's register files at the east end, the head buses rising from the lanes' north edges">

The routed top of top route 16 after its ECO stage, the layout of record.

## Status

The design is **not signed off**: the top's sign-off is OPEN, not PASS. The lane is signed off. The top
passes every check of its sign-off but the static drop, whose two rows stand open as faults of the
analysis, which lumps each lane's current on one row. On that layout the project's flat timing fails on two page inputs
and on `page*_tready` in the test modes, and the gate-level four-state run fails through the cell
models' pessimism.

Figures come from top route 16, the layout of record: `make signoff` on a clean checkout of commit ba72ffd
(8 threads, empty build folder) built the lane byte for byte as the lane of record and the top up to its
ECO stage. The checkout then moved to commit e53e81e and to 0afc907, which change only the ECO stage
(sizing and hold buffers), the own checks and `signoff/pending`, and `make signoff` went on in the same
build folder from the ECO stage on.

The flow at HEAD differs from the one that built the layout of record (commits c8b4ba4 to 8fda69b): the
trunk aims the top's registers at the lanes' mean late insertion, `page*_tready` counts from the clock at
the pin in every mode, the lane's synthesis puts a library reset gate in front of each register whose reset
has priority, the top's global route keeps 0.10 of adjustment on M4 to M7, the lane's repair after global
routing keeps 20% margins. Top route 18
(`make signoff` from a clean checkout of 7c938e9, the top from global route on at 769516d) routed the top
with no overflow and no routing violation, and its lane and top netlists pass the gate-level four-state
run; its lane failed sign-off on slew at FF (mended by 8fda69b, whose lane alone signs off), and its ECO
stage stopped in the sizing step's incremental detailed route with DRT-1231 at a flop's pin by the east
edge, far from any changed cell. Routing that pin's net again as well cured it in a separate session; the
sizing step now retries so after the error, which in one session began a much larger route (23,169
violations in its first round against 595), and the ECO stage has not been run with it. No full build of HEAD has
run.

| Level | Run | Result |
|---|---|---|
| `kvs_lane` | lane sign-off 14 (`make signoff`, top route 16's build) | SIGNOFF PASS (setup +19.0 ps, hold +1.1 ps) |
| `kvs_top` | top sign-off 33 | SIGNOFF OPEN: 29 checks pass, the drop rows open (setup +4.5 ps, hold +3.3 ps) |
| Own checks | `make own-checks` | scan shift, cell list, Vt mix, floorplan, drop at the lanes' pins, views, RTL four-state and the reset proof pass; flat timing and the gate-level four-state run fail |

Each open item stands in `signoff/pending` with its figure:

| Pending row | Figure | Limit |
|---|---|---|
| `kvs_top:ir:drop/VDD` | 5.01% at `u_lane1`, on the row where the analysis lumps each lane's 39.35 mA (a fault of the tool); 1.25% at worst elsewhere | 1.5% |
| `kvs_top:ir:drop/VSS` | 2.96% at `u_lane2`, on the same lumped row; 0.97% at worst elsewhere | 1.5% |
| `flat_timing` | setup -5.21 ps (6 endpoints, `page2_tvalid` and `page3_tvalid` into the lanes), test-mode hold -16.50 ps at `page*_tready`; skew 91.1 ps, insertion 552.0 ps and func hold met | 0, 0 |
| `xprop_gate` | the gate-level four-state run turns X 11 cycles after the pages start; the cause is the cell models' pessimism at one register, whose reset `make xprop-gate-resets` proves | no X |

`make lane-feed-drop`, the project's drop analysis with each lane's current spread along its stripes,
stands in for the lumped rows and passes (0.545% on VDD and 0.919% on VSS at the lanes' pins).

### Open items

- No full build of HEAD. Top route 18 ran every change of HEAD but the lane's repair margins and the
  sizing step's retry after DRT-1231 (no access point at `u_out_stream.out_tdata[161]`'s SE pin, which the
  step does not touch; its cause is not found). Next: `make signoff` from a clean checkout.
- Flat timing of the layout of record fails on two page inputs (-5.21 ps) and on `page*_tready` in the
  test modes (-16.50 ps). Both came from the trunk, which put the top's registers 27.4 ps before the
  lanes' at SS (design review, R29), and from the test modes' reference of `page*_tready` (R22); HEAD
  changes both. On top route 18 the page inputs are no longer among the flat failures, but the ECO stage's
  flat rounds end at -8.52 ps on the merges' loop through the lanes' heads (a lane's head-valid register
  into a merge's compare register, and a compare register into a lane's head clock gate), before the
  sizing step; that loop now binds.
- The gate-level four-state run of the layout of record fails through the cell models' pessimism at one
  register (proven by the reset proof). With the lanes' reset gates (HEAD) it passes on top route 18's
  routed netlists (the top before its ECO stage), but no final netlist of HEAD has been run.
- Hold inside the lane is thin: +1.1 ps at FF into a table memory (lane sign-off 14); +6.3 ps on the lane
  of HEAD (a 6-thread build).

The run records are in `runs/`: "Lane clock tree, routing and sign-off" (lane sign-offs 14 and 15) and
"Top placement, clock tree and routing" (top routes 16, 17 and 18).

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +19.0 ps, hold +1.1 ps | lane sign-off 14 | met |
| `core_clk` period, top | 937 ps | setup +4.5 ps, hold +3.3 ps; flat timing -5.21 ps setup, -16.50 ps hold (test modes) | top sign-off 33, flat | met in sign-off, missed in flat timing |
| `dma_clk` period | 1,250 ps | met, +173.6 ps in flat timing at SS | top sign-off 33, flat | met |
| `page_tready` from the clock pin | 534 ps | setup +18.2 to +23.2 ps | top sign-off 33 | met |
| Page and output stream delays from the mean arrival | 375 ps, 560 ps | port budgets pass (`page*_tready` in the test modes +7.5 ps of hold) | top sign-off 33 | met |
| Core insertion delay | at most 595 ps | 552.0 ps in the lanes, 518.8 ps at the top (SS) | flat | met |
| Core skew, lanes and top | at most 100 ps | 91.1 ps (SS) with the four port registers left out, 168.8 ps with them | flat | met |
| Port-register skew | 5% of the period | lane 29.9 ps (limit 46.9) | lane sign-off 14 | met |
| Clock-pin slew at TT | at most 60 ps | lane 30.8 ps | lane sign-off 14 | met |
| Slew, capacitance | Liberty's and the SDC's | clean at both levels | lane sign-off 14, top sign-off 33 | met |
| SLVT share | at most 35% per level | lane 15.1%, top 25.7% | `make checks-final` | met |
| Approved cell list | no barred master | both final netlists pass | `make checks-final` | met |
| Outline | lane 12,564 um2, top 95,188 um2 | 85.536 x 146.880 um, 436.320 x 218.160 um | lane sign-off 14, top sign-off 33 | met |
| Routing layers | lanes to M5, top to M7, M8 and M9 power | no lane net above M5, no top signal net above M7 | lane sign-off 14, top sign-off 33 | met |
| Static IR drop | 0.5% lane, 1.5% top | top 5.01% and 2.96% on the lumped rows | top sign-off 33 | open (tool) |
| DRC, LVS | no class beyond a stock block's | clean at both levels | lane sign-off 14, top sign-off 33 | met |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 720 and 721, top 28 chains, shift simulation passes | `make scan-sim` | met |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate | met |
| Power | none set | 133.6 mW at TT on the workload | top sign-off 33 | measured |
| Cells | about 112,000 | 109,223 after synthesis (4 x 20,681 + 26,499) | synthesis | see the specification |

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
