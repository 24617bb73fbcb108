# Shufflet-KVS

Shufflet-KVS is the hash-partitioned key-value scan accelerator of a key-value SSD controller. Four
hardened scan lanes unpack key-sorted flash pages from 64-bit AXI4-Stream inputs, hash each key with
CRC32C to pick an output partition, drop records outside the scan's key range or superseded in a
live-version table, and queue the matches by partition. The top merges the lanes' queue heads for each
partition in key order and sends the entries through a two-clock FIFO onto a 192-bit AXI4-Stream for the
host DMA engine. It is built for ASAP7 at 1,067 MHz (`core_clk`) and 800 MHz (`dma_clk`), with 19 SRAM
macros and four partitions.

<img src="doc/images/kvs_top_route.png" width="560" alt="Routed top: the four lanes along the south edge, the strip with the merges and the FIFO's register files at the east end, the head buses rising from the lanes' north edges">

The routed top of top route 15 after its ECO stage; top route 16 has the same floorplan and has not been drawn yet.

## Status

The design is **not signed off**. The lane is signed off. On top route 16 the top meets setup and hold in
func; its sign-off fails only the hold of `page*_tready` in the test modes, besides the static drop rows
that the analysis lumps, and the project's flat timing fails on the page inputs and the same ports.

Figures come from `make signoff` on a clean checkout of commit ba72ffd (8 threads), which built the lane
byte for byte as the lane of record and top route 16 up to its ECO stage; the checkout then moved to
commit 044b4a3 (the ECO stage's sizing step and the reset proof, no earlier stage changed) and `make
signoff` went on in the same build folder. Commit e53e81e adds hold buffers at `page*_tready` to the ECO
stage; its run is under way and not yet recorded here.

| Level | Run | Result |
|---|---|---|
| `kvs_lane` | lane sign-off 13 (`make signoff`, top route 16's build) | SIGNOFF PASS (setup +19.0 ps, hold +1.1 ps) |
| `kvs_top` | top sign-off 32 | SIGNOFF FAIL on `page*_tready` hold in shift and capture (-13.6 ps at SS, -3.3 ps at TT); setup +4.5 ps and func hold met; the drop rows open |
| Own checks | `make own-checks` | scan shift, cell list, Vt mix, floorplan, drop at the lanes' pins, views, RTL four-state and the reset proof pass; flat timing and the gate-level four-state run fail |

Each open item stands in `signoff/pending` with its figure:

| Pending row | Figure | Limit |
|---|---|---|
| `kvs_top:ir:drop/VDD` | 5.01% at `u_lane1`, on the row where the analysis lumps each lane's 39.35 mA (a fault of the tool) | 1.5% |
| `kvs_top:ir:drop/VSS` | 2.96% at `u_lane2`, on the same lumped row | 1.5% |
| `flat_timing` | setup -5.21 ps (6 endpoints, `page2_tvalid` and `page3_tvalid` into the lanes), test-mode hold -37.59 ps at `page*_tready`; skew 91.1 ps and insertion 552.0 ps met | 0, 0 |
| `xprop_gate` | the gate-level four-state run turns X 11 cycles after the pages start; the cause is the cell models' pessimism at one register, whose reset `make xprop-gate-resets` proves | no X |

### Open items

- `page*_tready` in the test modes: those modes count the port from the mean clock arrival, which the
  trunk now balances 43 ps later, while the lanes clock its register on their early branch. The flow's
  constraints time func only. The ECO stage now adds a delay buffer in front of each port (e53e81e).
- The page inputs miss flat setup by up to 5.21 ps: sign-off's hold at FF, which counts them from the
  top's own registers (about 30 ps before the lanes' at FF), needs two hold buffers on each, and the
  lane's budget of 30 ps for the top's path does not cover them. Balancing the trunk at FF as well would
  relieve that hold; it has not been tried.
- The gate-level four-state run fails through pessimism of the cell models, proven for the one register
  concerned; the run itself is unchanged and still fails.
- Hold inside the lane is thin: +1.1 ps at FF into a table memory (lane sign-offs 12 and 13).

The run records are in `runs/`: "Lane clock tree, routing and sign-off" and "Top placement, clock tree and
routing" (top route 16).

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +19.0 ps, hold +1.1 ps | lane sign-off 13 | met |
| `core_clk` period, top | 937 ps | setup +4.5 ps, func hold met, `page*_tready` hold in the test modes -13.6 ps; flat timing -5.21 ps setup, -37.59 ps hold | top sign-off 32, flat | missed |
| `dma_clk` period | 1,250 ps | met, +173.6 ps in flat timing at SS | top sign-off 32, flat | met |
| `page_tready` from the clock pin | 534 ps | setup +46.1 to +51.1 ps | top sign-off 32 | met |
| Page and output stream delays from the mean arrival | 375 ps, 560 ps | port budgets pass, but for `page*_tready`'s hold in the test modes | top sign-off 32 | missed |
| Core insertion delay | at most 595 ps | 552.0 ps in the lanes, 518.8 ps at the top (SS) | flat | met |
| Core skew, lanes and top | at most 100 ps | 91.1 ps (SS) with the four port registers left out, 168.8 ps with them | flat | met |
| Port-register skew | 5% of the period | lane 29.9 ps (limit 46.9) | lane sign-off 13 | met |
| Clock-pin slew at TT | at most 60 ps | lane 30.8 ps | lane sign-off 13 | met |
| Slew, capacitance | Liberty's and the SDC's | clean at both levels | lane sign-off 13, top sign-off 32 | met |
| SLVT share | at most 35% per level | lane 15.1%, top 25.7% | `make checks-final` | met |
| Approved cell list | no barred master | both final netlists pass | `make checks-final` | met |
| Outline | lane 12,564 um2, top 95,188 um2 | 85.536 x 146.880 um, 436.320 x 218.160 um | lane sign-off 13, top sign-off 32 | met |
| Routing layers | lanes to M5, top to M7, M8 and M9 power | no lane net above M5, no top signal net above M7 | lane sign-off 13, top sign-off 32 | met |
| Static IR drop | 0.5% lane, 1.5% top | top 5.01% and 2.96% on the lumped rows | top sign-off 32 | open (tool) |
| DRC, LVS | no class beyond a stock block's | clean at both levels | lane sign-off 13, top sign-off 32 | met |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 720 and 721, top 28 chains, shift simulation passes | `make scan-sim` | met |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate | met |
| Power | none set | 133.6 mW at TT on the workload | top sign-off 32 | measured |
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
