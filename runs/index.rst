Runs
====

Every run is at the slow corner (SS) with 5% derates, 28 ps of setup uncertainty on ``core_clk`` and
38 ps on ``dma_clk``. Runs up to placement have ideal clocks and no hold figure. Runs after the clock
tree give the flow's own figures with placement parasitics, and sign-off runs the sign-off command's,
with extracted parasitics and hold at the worst corner. Area is the standard-cell area of the level
without its macros or lanes.

The RTL was frozen at commit 8fe0e84. One change followed, at commit de06121: a port copy of the
lanes' ``page_ready`` register drives ``page_tready`` from an early branch of the lane's tree, since
flat timing of top route 14 read ``page_tready`` at its port 733.9 to 739.5 ps after the clock edge at the
pin against the 534 ps of design review R17, and no balanced register could meet it. The top's congestion
was closed by the floorplan and the router's layer settings (0 overflows after the tree), not by the lanes'
interface. An RTL change needs a reason from a report, a review or a failing test. Three bug mends
followed, each with a testbench run that fails before it: commit c34771f keeps the out stream's open
partitions and a core reset's aborted-beat duty through a DMA reset alone, and makes the lane's progress
key rise to a record's key only once the record has closed well-formed; commit 1142695 puts
``drain_done`` last in the progress key's clock-gate enable, after lane sign-off 16 failed on that path;
commit ce5550f makes the out stream's open flags follow a beat taken at the edge at which a DMA reset
takes hold.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - lane placement 1
     - d8e5c8f (lane units uncommitted)
     - placement
     - +95.2
     - 0
     - not run
     - not run
     - not run
     - 2,795
   * - lane placement 2
     - 8fe0e84
     - placement
     - +22.5
     - 0
     - not run
     - not run
     - not run
     - 2,781
   * - top placement
     - 8fe0e84
     - placement
     - -36.0 (``core_clk``), +232.4 (``dma_clk``)
     - -105.2
     - not run
     - not run
     - not run
     - 3,857
   * - top global route 1
     - 8fe0e84
     - stopped in global route after 50 minutes
     - not reached
     - not reached
     - not run
     - not reported
     - not run
     - 3,857
   * - top global route 2
     - 8fe0e84
     - global route, with congestion
     - -163.3
     - -3,020
     - not run
     - 82,644
     - not run
     - 3,857

   * - lane clock tree to sign-off 1
     - 8fe0e84
     - whole sign-off run
     - -3.3 (sign-off, SS)
     - -6.4
     - +3.8
     - 0
     - clean
     - 3,428
   * - lane sign-off 3
     - 8fe0e84
     - SIGNOFF PASS
     - +11.9 (sign-off, SS)
     - 0
     - +6.4
     - 0
     - clean
     - 3,678
   * - lane sign-off 7 (the layout of lane sign-off 3, with the testbench's refill run)
     - 8fe0e84
     - SIGNOFF PASS, mutants 27 of 30 and 19 of 20
     - +11.9 (sign-off, SS)
     - 0
     - +6.4
     - 0
     - clean
     - 3,678
   * - top placement (40% density, 36.72 um strip)
     - 8fe0e84
     - placement
     - -112.2 (``core_clk``), +189.8 (``dma_clk``)
     - -347.7
     - not run
     - not run
     - not run
     - not measured
   * - top clock tree (36.72 um strip)
     - 8fe0e84
     - clock tree and repair
     - +5.9
     - 0
     - +14.8
     - not run
     - not run
     - not measured
   * - top global route 3 (36.72 um strip)
     - 8fe0e84
     - global route, congestion allowed, stopped in repair
     - not reported
     - not reported
     - not run
     - 98,137
     - not run
     - not measured

   * - top global route 4 (36.72 um strip)
     - 8fe0e84
     - global route before the tree, ten rounds
     - -112.2 (placement)
     - -347.7 (placement)
     - not run
     - 94,115
     - not run
     - not measured
   * - top global route 5 (58.32 um strip)
     - 8fe0e84
     - global route before the tree, ten rounds
     - +31.5 (placement)
     - 0 (placement)
     - not run
     - 2,223
     - not run
     - not measured
   * - top clock tree (58.32 um strip)
     - 8fe0e84
     - clock tree and repair
     - -83.4
     - -141.0
     - +14.2
     - not run
     - not run
     - not measured
   * - top global route 6 to 8 (channel blockages, adjustments, 64.8 um strip)
     - 8fe0e84
     - global route before the tree, ten rounds (run record of the top)
     - -0.8 to +19.8 (placement)
     - 0 (placement)
     - not run
     - 2,419 / 627 / 20
     - not run
     - not measured
   * - top route 1 (64.8 um strip, own trunk)
     - 8fe0e84
     - clock tree, global route (0 overflows after 30 rounds), detailed route
     - -22.5 after the tree; -122.4 after global routing (its parasitics)
     - -62.9; -1,096.6
     - +15.0; -47.5
     - 0
     - 53 to 61 after 30 rounds, at the lanes' north edges
     - not measured
   * - top sign-off 1 (layout of top route 1, flow of commit 20cdc05)
     - 8fe0e84
     - GDS, whole sign-off run (fails)
     - -131.5 (SS); flat timing -98.2
     - -1,633; flat timing -6,598
     - -22.7 (FF)
     - 0
     - 37 routing violations, 1 short
     - not measured
   * - top route 2 (grid, margins; flow of commit e8d9dc6)
     - 8fe0e84
     - clock tree; global route stopped by the stock stage's incremental route (GRT-0116)
     - +18.8 after the tree
     - 0 after the tree
     - +15.0
     - 8 after 30 rounds
     - not reached
     - not measured
   * - top route 3 and top sign-off 2 (flow of commit a3e52f3)
     - 8fe0e84
     - GDS, whole sign-off run (fails)
     - -175.1 (SS); -255.3 after global route; flat timing -184.0
     - -4,638; flat timing -198,870
     - -81.9 (FF)
     - 0 after 30 rounds
     - 0 routing violations; DRC M6.W.2 63
     - not measured
   * - top routes 4 to 6, ECO, top sign-offs 3 to 5 (flow of commit 982df5e)
     - 8fe0e84
     - GDS, whole sign-off runs (fail); top route 4 stopped in detailed routing
     - -3.4 (SS, top sign-off 5, after the ECO); -35.3 before it; +40.1 after global route; flat timing -40.7
     - -3.4; flat timing -165.5
     - met (FF)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,980
   * - top route 7, top sign-offs 6 and 7 (flow of commit 859bd4b)
     - 8fe0e84
     - GDS, whole sign-off runs (fail)
     - -25.8 (SS, top sign-off 7, after the ECO); -39.0 before it; +40.1 after global route; flat timing -56.0
     - -68.1; flat timing -192.4
     - met (+8.3)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,972
   * - top route 8, top sign-offs 8 and 9 (flow of the commit that adds this row)
     - 8fe0e84
     - GDS, whole sign-off runs (open: static drop)
     - +1.8 (SS, top sign-off 8, after the ECO); -28.0 before it; +40.2 after global route; flat timing -2.0
     - 0; flat timing -2.0
     - met (+6.9)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,958
   * - top route 9, top sign-offs 10 and 11 (flow of the commit that adds this row)
     - 8fe0e84
     - GDS, whole sign-off runs (open: setup, static drop)
     - -5.1 (SS, top sign-off 11, after the ECO); -31.5 before it; +40.1 after global route; flat timing +17.2
     - -5.1; flat timing 0
     - met (+3.2, FF)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,963
   * - top route 9, ECO of commit 0ac270e, top sign-offs 12 and 13
     - 8fe0e84
     - GDS, whole sign-off runs (open: static drop)
     - +5.2 (SS, top sign-off 13); flat timing +6.1
     - 0; flat timing 0
     - met (+3.9, FF)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,963
   * - top route 10 (flow of commit 19ffe1d, M8 and M9 every 6.25 um)
     - 8fe0e84
     - global route; stopped in the repair after it
     - +40.0 after the tree
     - 0 after the tree
     - met (+14.9, tree)
     - 7 (M6) after 30 rounds
     - not run
     - not measured
   * - top route 11 (M8 and M9 every 6.25 um, the lanes' own M8 every 12.5 um, a grid that the committed flow does not hold; its run record lists it), top sign-off 14
     - 8fe0e84
     - GDS, whole sign-off run (failed: setup, shorts at the lanes' south edges, one capacitance); not adopted
     - -28.9 (SS, top sign-off 14, after the ECO); -4.6 with the ECO's list first; -26.8 before it; +40.0 after global route
     - -42.9 (top sign-off 14)
     - met (+4.6, FF)
     - 0 after 28 extra rounds
     - 5 left by the detailed route; 3 shorts in sign-off
     - 3,972
   * - top route 9, ECO stage of the commit that adds this row (threshold swaps, the register files' clock buffer onto an M5 strap pair, M8 and M9 straps between the floorplan's), staggered bump feeds, top sign-off 15
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +5.3 (SS, top sign-off 15); flat timing not run
     - 0
     - met (+0.7, FF)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,963
   * - top route 9, ECO stage of the commit that adds this row (as above, with the register files' clock buffer in its SLVT flavor), top sign-off 16
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +5.3 (SS, top sign-off 16); flat timing +7.6
     - 0; flat timing 0
     - met (+4.4, FF)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,963
   * - top route 9, the same layout, timed with the lanes' sign-off views (the SDC's input drivers left out), top sign-off 17
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +7.6 (SS, top sign-off 17); flat timing +7.6
     - 0; flat timing 0
     - met (+4.4, FF)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,963
   * - top route 9, the same layout, with the testbench's refill run, top sign-off 18
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +7.6 (SS, top sign-off 18); flat timing +7.6
     - 0; flat timing 0
     - met (+4.4, FF)
     - 0 after 30 rounds
     - DRC, LVS and routing clean
     - 3,963
   * - top route 12 (top route 9's grid, scan and settings, placed and routed on the lanes' sign-off views; build folder of its own)
     - 8fe0e84
     - ECO stage, stopped in the rail ECO (a logic cell at the buffer's target)
     - -26.6 routed; +5.2 after 135 threshold swaps (flow's figures)
     - -113.2 routed; 0 after the swaps
     - +5.0 after the swaps (flow's figure)
     - 0 after 27 rounds
     - clean after the detailed route
     - not measured
   * - top route 12, ECO stage of the commit that adds this row (threshold swaps with flat timing's list of data-path cells, the register files' clock buffer beside the M5 strap pair, M8 and M9 straps); layout of record, top sign-off 19
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +5.7 (SS, top sign-off 19); flat timing +10.8
     - 0; flat timing 0
     - met (+7.7, FF; flat timing +7.4)
     - 0 after 27 rounds
     - DRC, LVS and routing clean
     - 3,975
   * - top route 12, the same layout, timed with the lane views whose input constraints carry the lane's derates, top sign-off 20
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +5.7 (SS, top sign-off 20); flat timing +10.8
     - 0; flat timing 0
     - met (+2.6, FF, a scan input into lane 0; flat timing +7.4)
     - 0 after 27 rounds
     - DRC, LVS and routing clean
     - 3,975
   * - top route 12, the same layout, timed with lane views written without the SDC's output load, top sign-off 21
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +16.4 (SS, top sign-off 21); flat timing +10.8
     - 0; flat timing 0
     - met (+2.6, FF, a scan input into lane 0; flat timing +7.4)
     - 0 after 27 rounds
     - DRC, LVS and routing clean
     - 3,975
   * - top route 12, the same layout, timed with lane views that also carry an earliest clock-to-output arc on every output, top sign-off 22
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +16.4 (SS, top sign-off 22); flat timing +10.8
     - 0; flat timing 0
     - met (+2.6, FF, a scan input into lane 0; flat timing +7.4); from the lanes' outputs +50.8 (FF), against +67.5 through the earlier views
     - 0 after 27 rounds
     - DRC, LVS and routing clean
     - 3,975

   * - top route 13 (the flow of commit cb6c8d6 from the top's placement on the current lane views; build folder of its own)
     - 8fe0e84
     - global route, stopped there (hold not repaired on four page inputs)
     - +40.0 (flow's figure)
     - 0
     - -0.4 (flow's figure, ``page_tvalid`` of the lanes, RSZ-0064)
     - 0
     - not run
     - not measured
   * - top route 14 (top route 13's placement, the flow of commit f63ea2d: second hold repair, rail ECO over three strap pairs; build folder of its own), top sign-off 23
     - 8fe0e84
     - GDS after the ECO stage without a flat-timing list, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +3.1 (SS, top sign-off 23); flat timing -23.0 at the page inputs
     - 0; flat timing -1,958.6
     - met (+2.2, FF; flat timing +7.4)
     - 0
     - DRC, LVS and routing clean
     - 3,989

   * - top route 14, second ECO round with flat timing's list of its first (30 cells), top sign-off 24
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +3.1 (SS, top sign-off 24); flat timing -1.43 on one endpoint
     - 0; flat timing -1.43
     - met (+2.2, FF; flat timing +7.4)
     - 0
     - DRC, LVS and routing clean
     - 3,989
   * - top route 14, fourth ECO round (the flow of commit fbc045c: the list of its first two rounds, with merge 2's ``lower_first[1]`` as a capture flop, whose leaf went from LVT to RVT), top sign-off 25
     - 8fe0e84
     - GDS, whole sign-off run (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +7.3 (SS, top sign-off 25); flat timing +2.64
     - 0; flat timing 0
     - met (+2.3, FF; flat timing +7.4)
     - 0
     - DRC, LVS and routing clean
     - 3,989
   * - top route 12 again, the grid and drop checks alone (``--only grid,ir``), signoff 1.6d
     - 8fe0e84
     - drop analysis only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - lane sign-off 8 (``make signoff`` from a clean checkout of commit fbc045c: the same final lane as lane sign-off 3's, byte for byte)
     - 8fe0e84
     - SIGNOFF PASS, mutants 27 of 30 and 19 of 20
     - +11.9 (sign-off, SS)
     - 0
     - +6.4
     - 0
     - clean
     - 3,678
   * - top route 14 rebuilt by ``make signoff`` from a clean checkout of commit fbc045c (the same netlist and ECO swaps as top sign-off 25's), top sign-off 26, and top sign-off 27 on the same layout with ``--record``; the layout of record
     - 8fe0e84
     - GDS, whole sign-off runs (SIGNOFF OPEN, only the drop on the lumped lane rows)
     - +7.3 (SS, top sign-off 26); flat timing +2.64
     - 0; flat timing 0
     - met (+2.3, FF; flat timing +7.38)
     - 0
     - DRC, LVS and routing clean
     - 3,989
   * - style rebuild (commit 2f7771d, comments only): the lane to GDS and the top to placement, compared
       byte for byte with the build of the layout of record
     - 8fe0e84
     - lane GDS, top placement; the same databases as the build of record (the style rebuild record)
     - +67.7 (lane placement); +30.8 (``core_clk``), +205.4 (``dma_clk``) (top placement)
     - 0
     - not run
     - 0 (lane)
     - 0 routing violations (lane)
     - not measured
   * - lane sign-off 9 (the lane with the ``page_tready`` port copy, a build folder of its own)
     - de06121
     - every check passes but ``record``, which held the wire length of the lane before the change
     - +19.0 (sign-off, SS)
     - 0
     - +1.1
     - 0
     - clean
     - 3,619
   * - lane sign-off 10 (``--record``) and lane sign-off 11 (``--release``) on the same lane
     - de06121
     - SIGNOFF PASS, and SIGNOFF PASS with the release bars
     - +19.0
     - 0
     - +1.1
     - 0
     - clean
     - 3,619
   * - top route 15 and lane sign-off 12, top sign-off 28, by ``make signoff`` from a clean checkout of commit 3318054 (the lane byte for byte lane sign-off 9's)
     - de06121
     - GDS; lane SIGNOFF PASS; top SIGNOFF FAIL (slack, and the clocks check stopped on a ``timing.offset`` entry that matched no register), drop rows open
     - top -2.4 (1 endpoint); flat timing -35.23
     - -2.4; flat timing -1,445.21
     - -1.6 (FF, 4 endpoints); flat timing -1.60
     - 0
     - DRC, LVS and routing clean
     - 4,049
   * - top sign-off 29 (the same layout, the configuration of commit 8f8adb6) and top sign-off 30 (``--release``)
     - de06121
     - SIGNOFF FAIL on slack alone, the drop rows open (29); the release run fails slack and the drop
     - -2.4
     - -2.4
     - -1.6
     - 0
     - DRC, LVS and routing clean
     - 4,049
   * - top route 16 and lane sign-off 13, top sign-off 32, by ``make signoff`` from a clean checkout of commit ba72ffd, the ECO stage and later of commit 044b4a3 (the lane byte for byte lane sign-off 12's)
     - de06121
     - GDS; lane SIGNOFF PASS; top SIGNOFF FAIL on ``page*_tready`` hold in the test modes, drop rows open
     - top +4.5; flat timing -5.21
     - 0; flat timing -14.70
     - -13.6 (SS, test modes, 4 ports); func met; flat timing -37.59 (test modes)
     - 0
     - DRC, LVS and routing clean
     - 3,991
   * - top sign-off 33 and lane sign-off 14: top route 16 with the ECO stage's hold buffers at ``page*_tready`` (commits e53e81e and 0afc907, the same build folder), the layout of record
     - de06121
     - GDS; lane SIGNOFF PASS; top SIGNOFF OPEN with only the drop rows open
     - +4.5; flat timing -5.21
     - 0; flat timing -14.70
     - +3.3 (FF); flat timing -16.50 (test modes)
     - 0
     - DRC, LVS and routing clean
     - 3,992
   * - top route 17: the trunk aimed at the lanes' mean late insertion (commit c8b4ba4), from the clock tree of top route 16's build
     - de06121
     - global route, stopped in its repair: 3 overflows after 30 rounds
     - -54.1 (repair at global route, from -228.7)
     - -951.1
     - +13.8 after the tree
     - 3
     - not routed
     - not measured
   * - lane sign-off 15 and top route 18, ``make signoff`` from a clean checkout of commit 7c938e9 (the lanes' reset gates); the top from its global route at 769516d (0.10 of adjustment on M4 to M7)
     - de06121
     - lane: SIGNOFF FAIL (slew at FF, 17 pins); top: routed, ECO stage stopped by DRT-1231
     - lane +14.6; top +36.7 after the repair at global route; flat -8.52 after the flat rounds
     - top 0 at global route; flat -16.55
     - lane +6.5; top +15.1 at global route
     - 0 (13 rounds of 30)
     - 0 after detailed route
     - lane 3,585
   * - lane of commit 8fda69b (the lane's repair margins), 6 threads, a build folder of its own
     - de06121
     - lane sign-off: SIGNOFF PASS
     - +19.9
     - 0
     - +6.3
     - 0
     - DRC, LVS and routing clean
     - 3,586
   * - lane sign-off 16 and top route 19, ``make signoff`` from a clean checkout of commit c34771f (the two mends), moved to 9e184f3 before the top's stages
     - c34771f
     - lane: SIGNOFF FAIL (setup, static drop, record); top: stopped in detailed routing
     - lane -17.3; top -37.7 after the tree, +27.4 after the repair at global route
     - top -859.4 after the tree
     - lane +8.6; top +15.0 after the tree and after global route
     - 0 after 30 extra rounds (863,447 um)
     - 14,815 after three rounds of detailed route
     - lane 3,794
   * - lane sign-offs 17 and 18, the lane of commit 1142695, 6 threads, a build folder of its own
     - 1142695
     - lane sign-off 18: SIGNOFF PASS (17 failed only the record)
     - +20.6
     - 0
     - +4.8
     - 0
     - DRC, LVS and routing clean
     - 3,821
   * - top route 20, on the lane of 1142695 with the trunk of db370f9; routed later from its global route at d3d542c, stopped in the ECO stage
     - 1142695
     - ECO stage (no top sign-off)
     - -25.3 after the tree, +5.7 after the repair at global route, -14.8 after the ECO's sizing (flat -19.43)
     - not measured
     - +15.0 after the tree and after global route
     - 0 after 23 extra rounds (856,544 um)
     - 1 metal spacing violation after 30 rounds of detailed route; 0 after the sizing step's route
     - not measured
   * - lane sign-off 19, the lane of commit d42978b (``head_valid`` within a quarter of the period), 6 threads, a build folder of its own; taken back by 86b662d
     - 1142695
     - lane sign-off: SIGNOFF FAIL (port-register skew 53.1 ps against 46.85)
     - +17.0
     - 0
     - +10.9
     - 0
     - DRC, LVS and routing clean
     - 3,849
   * - top route 21, on the lane of d42978b (lane sign-off 19), up to the clock tree
     - 1142695
     - clock tree
     - +40.0 after the tree
     - not measured
     - +12.9 after the tree
     - not routed
     - not routed
     - not measured
   * - lane sign-offs 20 and 21, the lane of commit 3ef42c4 (the budget of d42978b and the clock gates' subtrees held to the mean), 6 threads from the tree on
     - 1142695
     - lane sign-offs 20 and 21: SIGNOFF PASS
     - +18.5
     - 0
     - +10.5
     - 0
     - DRC, LVS and routing clean
     - 3,844
   * - top route 22, ``make signoff THREADS=8`` at 3ef42c4 on that lane, then the ECO stage and later again at dfb105e
     - 1142695
     - top sign-off 34: SIGNOFF FAIL (slew, test-mode ``page*_tready``, record); top sign-off 35: SIGNOFF OPEN (drop rows and test-mode ``page*_tready`` rows)
     - +39.9 after the tree, +40.1 after the repair at global route; sign-off +4.8; flat +0.02
     - 0
     - +7.6 at FF in sign-off
     - 0 after 23 extra rounds (833,652 um)
     - 0 after 29 rounds of detailed route; DRC, LVS and routing clean in sign-off
     - 3,976
   * - lane sign-off 22, the lane of record (commit 3ef42c4) in ``make signoff`` at ce5550f, up to date
     - 1142695
     - lane sign-off 22: SIGNOFF PASS, record check passes
     - +18.5
     - 0
     - +10.5
     - 0
     - DRC, LVS and routing clean
     - 3,844
   * - top route 23, ``make signoff THREADS=8`` at ce5550f on that lane (the layout of record)
     - ce5550f
     - top sign-off 36: SIGNOFF FAIL (pending rows to remove, record); top sign-off 37: SIGNOFF OPEN (drop rows)
     - +40.1 after the tree, +40.1 after the repair at global route; sign-off +4.8; flat +0.21
     - 0
     - +7.3 at FF in sign-off
     - 0 after 14 extra rounds (790,498 um)
     - 0 after 9 rounds of detailed route; DRC, LVS and routing clean in sign-off
     - 3,913

.. toctree::

   lane_place
   top_place
   lane_route
   top_route
   bench
   style_rebuild
