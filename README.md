# Shufflet-KVS

Shufflet-KVS is the hash-partitioned key-value scan accelerator of a key-value SSD controller. Four
hardened scan lanes unpack key-sorted flash pages from 64-bit AXI4-Stream inputs, hash each key with
CRC32C to pick an output partition, drop records outside the scan's key range or superseded in a
live-version table, and queue the matches by partition. The top merges the lanes' queue heads for each
partition in key order and sends the entries through a two-clock FIFO onto a 192-bit AXI4-Stream for the
host DMA engine. It is built for ASAP7 at 1,067 MHz (`core_clk`) and 800 MHz (`dma_clk`), with 19 SRAM
macros and four partitions.

<img src="doc/images/kvs_top_route.png" width="560" alt="Routed top: the four lanes along the south edge, the strip with the merges and the FIFO's register files at the east end, the head buses rising from the lanes' north edges">

The routed top of top route 14 after its ECO stage, the layout of record.

## Status

The design is **not signed off**. The lane is signed off. The top's sign-off is open on the static drop
alone, and the project's flat timing misses the `page_tready` budget.
Every figure here comes from `make signoff` on a clean checkout of commit fbc045c (RTL frozen at
8fe0e84), which rebuilt top route 14 and ran the sign-offs below and the project's own checks.
`runs/signoff.csv` holds the top's figures as recorded from the same layout (top sign-off 27).

| Level | Run | Result |
|---|---|---|
| `kvs_lane` | lane sign-off 8 | SIGNOFF PASS |
| `kvs_top` | top sign-off 26 | SIGNOFF OPEN, 29 checks passed, only the static drop open |
| Own checks | `make own-checks` | pass, except flat timing, which fails on the `page_tready` budget alone |

Each miss stands in `signoff/pending` with its figure:

| Pending row | Figure | Limit |
|---|---|---|
| `kvs_top:ir:drop/VDD` | 5.02% at `u_lane1`, on the row where the analysis lumps each lane's 39.35 mA (a fault of the tool). Every other node at most 1.25%, and 0.55% at the lanes' pins in `make lane-feed-drop` | 1.5% |
| `kvs_top:ir:drop/VSS` | 2.96% at `u_lane2`, on the same lumped row. Every other node at most 0.97%, and 0.92% at the lanes' pins | 1.5% |
| `page_tready_budget` | `page_tready` reaches its port 733.9 to 739.5 ps after the clock edge at the pin (flat timing of top route 14) | 534 ps |
| `lock_cells_limit` | locked planned sizes of 48,000 cells a lane and 32,000 at the top | 24,000 and 16,000 |

The runs and their records are in `runs/`. The top's open items, the results of the own checks and the
pictures of the layout of record are in the record "Top placement, clock tree and routing", section "Top
route 14 from a clean checkout".

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` period, lane | 937 ps | setup +11.9 ps, hold +6.4 ps | lane sign-off 8 | met |
| `core_clk` period, top | 937 ps | setup +7.3 ps, hold +2.3 ps, and in flat timing +2.64 ps setup, +7.38 ps hold | top sign-off 26 | met |
| `dma_clk` period | 1,250 ps | setup met, +176.0 ps in flat timing at SS | top sign-off 26 | met |
| Page and output stream delays | 375 ps, 560 ps | port budgets pass from the mean clock arrival, `page_tready` from the pin at 733.9 to 739.5 ps against 534 ps | top sign-off 26, flat | met from the mean arrival, missed from the pin |
| Core insertion delay | at most 595 ps | 541.6 ps in the lanes, 506.8 ps at the top (SS) | top sign-off 26, flat | met |
| Core skew, lanes and top | at most 100 ps | 84.5 ps (SS), 67.1 ps (FF) | top sign-off 26, flat | met |
| Port-register skew | 5% of the period | lane 35.3 ps (limit 46.9), top 8.3 ps on `core_clk` and 14.7 ps on `dma_clk` | lane sign-off 8, top sign-off 26 | met |
| Clock-pin slew at TT | at most 60 ps | within it at both levels, top at most 35.2 ps | lane sign-off 8, top sign-off 26 | met |
| Slew, capacitance | Liberty's and the SDC's | clean at both levels | lane sign-off 8, top sign-off 26 | met |
| SLVT share | at most 35% per level | lane 15.5%, top 25.4% | `make checks-final` | met |
| Approved cell list | no barred master | both final netlists pass | `make checks-final` | met |
| Lane starting utilization | 53% | 52.1% | floorplan check | met |
| Outline, channels | 2:1, at most 12 um | 436.320 x 218.160 um, 8.208 um | floorplan check | met |
| Routing layers | lanes to M5, top to M7, M8 and M9 power | 0 lane nets above M5, 0 top signal nets above M7 | lane sign-off 8, top sign-off 26 | met |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.36% VDD, 0.41% VSS. Top 1.25% VDD, 0.97% VSS, but 5.02% and 2.96% on the lumped rows, and 0.55% and 0.92% at the lanes' pins | lane sign-off 8, top sign-off 26, `make lane-feed-drop` | lane met, top open |
| DRC, LVS | no class beyond a stock block's | clean at both levels | lane sign-off 8, top sign-off 26 | met |
| Scan chains | at most 800 flops, none crossing a partition | lane 6 chains of 719 to 721, top 28 chains, shift simulation passes | floorplan check, `make scan-sim` | met |
| Lane throughput | at least 1.0 beat a cycle | 1.000 | testbench run workload | met |
| Merge rate | at most 2.0 cycles an entry | 2.00 | testbench run merge_rate | met |
| Coverage | 90% of lines and branches | lane 100% and 99.4%, top 100% and 98.5% | lane sign-off 8, top sign-off 26 | met |
| Power | none set | 133.8 mW at TT on the workload | top sign-off 26 | measured |
| Cells | about 112,000 | 109,154 after synthesis (4 x 20,662 + 26,506), 26,372 instances in the routed lane without fill | synthesis, lane sign-off 8 | see the specification |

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
`-reference_pin`, so the delivered SDC reads without them. On a copy of the build folder of top sign-off 26,
where the flow upstream was current and did not run, `make handoff` took 3.3 minutes, and the top's written
`func` SDC timed the layout to the same worst setup and hold slack as the committed constraints. It has not
been run from an empty build folder.
