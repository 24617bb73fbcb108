# Shufflet-KVS

Shufflet-KVS is the hash-partitioned key-value scan accelerator of a key-value SSD controller. Four
hardened scan lanes unpack key-sorted flash pages from 64-bit AXI4-Stream inputs, hash each key with
CRC32C to pick an output partition, drop records outside the scan's key range or superseded in a
live-version table, and queue the matches by partition. The top merges the lanes' queue heads for each
partition in key order and sends the entries through a two-clock FIFO onto a 192-bit AXI4-Stream for the
host DMA engine. It is built for ASAP7 at 1,067 MHz (`core_clk`) and 800 MHz (`dma_clk`), with 19 SRAM
macros and four partitions.

<img src="doc/images/kvs_top_route.png" width="560" alt="Routed top: the four lanes along the south edge, the strip with the merges and the FIFO's register files at the east end, the head buses rising from the lanes' north edges">

The routed top of top route 23, the layout of record, from the ECO stage's final report.

## Status

The lane is **signed off**; the top is **not signed off**: its sign-off gives SIGNOFF OPEN, and the only
open check is the static drop, whose two rows are a fault of the tool. Both levels of the layout of
record carry HEAD's RTL. Its mends since the RTL freeze each came with a testbench run that fails on the
RTL before the mend and passes on HEAD:

| Mend | Commits | Units | Testbench runs |
|---|---|---|---|
| A DMA reset alone keeps the open partitions and a core reset's aborted end-of-scan beats | c34771f | `kvs_out_stream`, `kvs_reset_ctrl` | `reset_sequence` |
| A lane's progress key rises to a record's key only once the record has closed well-formed | c34771f, 1142695 | `kvs_lane`, `kvs_match_buffer` | `malformed_progress`, `progress_rise` |
| A beat taken at the edge at which a DMA reset takes hold counts for the open partitions | ce5550f | `kvs_out_stream` | `reset_edge` |

**Layout of record: top route 23.** Its flow, constraints and RTL are HEAD's. It was built in two steps:

1. The lane: `make final-lane THREADS=6 NUM_CORES=6` at commit 3ef42c4, from the tree on; its stages up to
   placement are lane sign-off 19's (a clean checkout of d42978b, whose lane RTL, constraints and flow up
   to placement are HEAD's). No lane input has changed since 3ef42c4. A `make signoff` from a clean
   checkout builds the lane with 8 threads, which gives another lane.
2. The top: `make signoff THREADS=8` at ce5550f in a copy of that lane's build folder, where make found
   the lane up to date and built the top from its synthesis to its own checks. The checkout moved to
   5c2f071 before the sign-off runs (a testbench change that no stage reads). Top sign-off 37 then ran
   with `--record` at 7426c89, after the pending rows that top sign-off 36 asked to remove were removed,
   and top sign-off 38 compared the layout with that record.

| Level | Run | Result |
|---|---|---|
| `kvs_lane` | lane sign-off 22 (`make signoff`'s lane run), excerpt `runs/lane_signoff_22.txt` | SIGNOFF PASS, 29 checks, record check passes (setup +18.5 ps, hold +10.5 ps, port-register skew 18.5 ps, drop 0.359% and 0.476%) |
| `kvs_top` | top sign-off 38, excerpt `runs/top_signoff_38.txt` | SIGNOFF OPEN: 29 checks pass, the record check included; open only the drop rows (tool); setup +4.8 ps, hold +7.3 ps |
| `kvs_top` | top sign-off 37 (`--record`), excerpt `runs/top_signoff_37.txt` | SIGNOFF OPEN with the same figures: 28 checks pass; its record check was not applicable, since this run wrote the record |
| `kvs_top` | top sign-off 36 (`make signoff`'s top run), excerpt `runs/top_signoff_36.txt` | SIGNOFF FAIL: the sdc check asked for the removal of the `page*_tready` test-mode pending rows, which nothing failed under, and the record moved with the new layout |
| Own checks | `make -k own-checks`, part of the same `make signoff` | all pass: flat timing (setup +0.21 ps at SS, hold +7.3 ps at FF, insertion 556.7 ps, skew 62.2 ps), the RTL and gate-level four-state runs, the reset proof and its self-test, scan shift at both levels, cell list, Vt mix and flop masters, floorplan, drop at the lanes' pins, views of both levels |

Each open item stands in `signoff/pending` with its figure:

| Pending row | Figure | Limit |
|---|---|---|
| `kvs_top:ir:drop/VDD` | 5.07% at `u_lane1`, on the row where the analysis lumps each lane's 39.35 mA (a fault of the tool); `make lane-feed-drop` stands in and passes | 1.5% |
| `kvs_top:ir:drop/VSS` | 2.99% at `u_lane2`, on the same lumped row; `make lane-feed-drop` stands in and passes | 1.5% |

`make lane-feed-drop`, the project's drop analysis with each lane's current spread along its stripes,
stands in for the lumped rows and passes on the layout of record: 0.550% on VDD and 0.928% on VSS at the
lanes' pins, 1.185% and 1.098% at worst among the top's own instances.

### Open items

- The top's drop rows: the tool lumps each lane's current on one row (above).
- Thin figures: flat setup +0.21 ps at SS (the merges' loop, `u_lane3`'s `progress_key[3]` into merge 3's
  `lower_first[4]`; sign-off's own timing +4.8 ps on the same path); the top's
  worst slew 318.4 ps against 320; the top's hold +7.3 ps at FF; the lane's drop on VSS 0.476% against
  0.5%, at a delay buffer of the lane's tree.
- `make signoff` from a clean checkout of HEAD has not run: the layout of record was built in the two
  steps above, and its lane with 6 threads.

The run records are in `runs/`: "Lane clock tree, routing and sign-off" (lane sign-offs 14 to 21; lane sign-off 22 is recorded with top route 23),
"Top placement, clock tree and routing" (top routes 16 to 23) and "Testbench, coverage and mutants".

## Targets and results

Figures are those of the layout of record, top route 23: the lane from lane sign-off 22, the top from top
sign-off 37 and flat timing of the same layout.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +18.5 ps, hold +10.5 ps | lane sign-off 22 | met |
| `core_clk` period, top | 937 ps | setup +4.8 ps, hold +7.3 ps; flat timing setup +0.21 ps, hold +7.3 ps | top sign-off 37, flat | met |
| `dma_clk` period | 1,250 ps | met, +143.9 ps in flat timing at SS | top sign-off 37, flat | met |
| `page_tready` from the clock pin | 534 ps | setup +51.8 ps at SS in func; output delay judged from the pin in func, shift and capture | top sign-off 37 | met |
| Page and output stream delays from the mean arrival | 375 ps, 560 ps | port budgets met in every mode | top sign-off 37 | met |
| Core insertion delay | at most 595 ps | 545.5 in the lanes, 556.7 at the top ps (SS) | flat | met |
| Core skew, lanes and top | at most 100 ps | 62.2 ps (SS) with the four port registers left out | flat | met |
| Port-register skew | 5% of the period | lane 18.5 ps, top 21.0 ps (limit 46.9) | lane sign-off 22, top sign-off 37 | met |
| Clock-pin slew at TT | at most 60 ps | lane 34.5 ps, top 33.8 ps | lane sign-off 22, top sign-off 37 | met |
| Slew, capacitance | Liberty's and the SDC's | clean at both levels (top: worst slew 318.4 ps against 320 at SS) | lane sign-off 22, top sign-off 37 | met |
| SLVT share | at most 35% per level | lane 14.4%, top 16.1% | `make checks-final` | met |
| Approved cell list | no barred master | both final netlists pass | `make checks-final` | met |
| Outline | lane 12,564 um2, top 95,188 um2 | 85.536 x 146.880 um, 436.320 x 218.160 um | lane sign-off 22, top sign-off 37 | met |
| Routing layers | lanes to M5, top to M7, M8 and M9 power | no lane net above M5, no top signal net above M7 | lane sign-off 22, top sign-off 37 | met |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.359% and 0.476%; top 5.07% and 2.99% on the lumped rows | lane sign-off 22, top sign-off 37 | lane met, top open (tool) |
| DRC, LVS | no class beyond a stock block's | clean at both levels | lane sign-off 22, top sign-off 37 | met |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 743, top 28 chains, shift simulation passes | `make scan-sim` | met |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload (lane sign-off 22) | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate (lane sign-off 22) | met |
| Power | none set | lane 27.8 mW at TT on the workload; top 134.6 mW | lane sign-off 22, top sign-off 37 | measured |
| Cells | about 112,000 | 112,756 after synthesis (4 x 21,629 + 26,240) | lane sign-off 22, top sign-off 37 | within 1% of the estimate |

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
as they made top route 16. They run at commit 0afc907, where they stood at
`flow/kvs_top/size_eco.tcl` and `constraints/kvs_top/eco.sdc`. The flow of HEAD no longer needs them,
since `page*_tready` counts from the pin in every mode, and neither the build nor CI reads them.

`make signoff` builds both levels to GDS from a clean checkout, runs `signoff run` at the lane and then
at the top, and then the project's own checks. It takes about 3 to 4 hours with 8 threads and runs outside CI. The stages,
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
