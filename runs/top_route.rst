Top placement, clock tree and routing
=====================================

The top reads the lane through its abstract (LEF) and its timing views. The LEF written from the lane
after its clock tree and the one written from the routed lane are identical (compared with ``diff``), so
the top's floorplan was not redone when the routed lane's views replaced the earlier ones. Its placement
read the views of the first routed lane, and the later stages those of the signed-off lane. All runs are
on the RTL of commit 8fe0e84.

Placement
---------

The first global route (previous record) overflowed where the placer had gathered the four merges. Four
placements followed:

.. list-table::
   :header-rows: 1

   * - Placement
     - Change
     - Result
   * - regions 1
     - merge registers in regions that covered the whole strip
     - global placement kept every other cell out of the regions and pushed it into the channels, and
       legalization failed (DPL-0036, 268 cells)
   * - density
     - no regions, 40% target density, pin-band blockages released before legalization
     - -107 ps at placement, ideal clocks; global route at 47,110 overflows after five rounds and
       26,963 after ten
   * - regions 2
     - each merge's registers and their cones (4,763 to 6,000 cells) in a quarter of the strip
     - the timing-driven pass kept resizer buffers that joined no region; 13,083 wires over the length
       limit, then GPL-0305 (divergence) with the routability mode
   * - regions 3
     - as regions 2, no kept buffers, no routability mode
     - 7,520 wires over the length limit and a virtual slack of -2.2 ns: the head buses to the far lanes
       run up to 300 um. Stopped.

The density placement was kept, with port buffers added (``buffer_ports``, 299 inputs and 228
outputs). It closed at -112.2 ps on ``core_clk`` (lane 3's ``head_valid`` through the offer select of
134 bits into merge 2's compare register) and +189.8 ps on ``dma_clk``, with ideal clocks.

Clock tree
----------

ORFS's tree builder put the four lanes' clock pins and the register files on its macro tree and
balanced the top's registers against the lanes' insertion as their views give it (the
``max_clock_tree_path`` of the slow view). At the slow corner the lanes' clock pins are reached at 250
to 300 ps, and the top's registers at 650 to 776 ps, against 522 to 631 ps for the registers inside the
lanes (pin arrival plus the lane's own 227 to 336 ps). The top's registers therefore stand about 100 ps
after the lanes' on average, which gives the merge loop's first cycle (lane to merge) that much more time
and takes it from the second (merge to ``head_pop``). After repair at both corners the top had +5.9 ps
of setup and +14.8 ps of hold (2,197 hold buffers).

The top's insertion delay exceeds the 595 ps target and the spread across lanes and top exceeds 100 ps.
The trunk from the north-west clock pin to the lanes takes 250 to 300 ps of it. A trunk of the top's own
(upper layers, balanced taps over each lane) and balancing the top's registers to the lanes' mean rather
than their maximum insertion are the fixes not yet made.

Global route
------------

The global route at 40% target density reached 47,110 overflows after five rounds and 26,963 after
ten, and thirty rounds would have taken about 40 minutes. The route was then taken to its end with the
congestion allowed (``flow/kvs_top/backend.mk``). It restarted its rounds three times while it dropped
the clock nets' non-default rules a few at a time, so the rules are now dropped from all 47 such nets
before routing. Ten rounds then ended at::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2        622112   301705       48.50%     20,617
   M3        771441   310481       40.25%         95
   M4        594891   300544       50.52%     26,293
   M5        572115   165311       28.89%         99
   M6        847223   381756       45.06%     50,758
   M7       1295286   149435       11.54%        275
   Total    4703068  1609232       34.22%     98,137

The overflow is on the horizontal layers only. The congestion map (``doc/images/kvs_top_congestion.png``,
``make pictures-backend``) puts it in the strip from x = 80 to 240 um and over the north halves of lanes
1 and 2, where the head buses cross on M6, the only horizontal layer the top has over a lane. Binned by
40 um squares, 25,050 of the report's overflow lies in x = 80 to 240 um and none east of x = 280 um.

The repair after global routing then sat in its first incremental route for over ten minutes and was
stopped. The top has no detailed route, GDS or sign-off run in this session.

What limits the top
-------------------

The plan sized the strip for the crossing at 65% of the tracks across the die's middle. The placed
design needs more: the merges' buses and their own compare logic share M2 and M4 in the strip, and M6
over the lanes carries the rest. Two changes would attack the cause rather than the router: a taller
strip, which the 2:1 outline turns into a larger die, or lanes that present one offer per partition
(the head or the progress key, already selected), which removes the 134-bit select behind each
``head_valid`` and a third of the bus wires. The second changes the interface and needs the testbench
again.

Strip height
------------

The same global route (``flow/common/groute.tcl`` with ``GRT_ADJUSTMENT=0.25 GRT_ITERATIONS=10``, the
flow SDC, before the clock tree) was run on the placed top as built ("top global route 4", 36.72 um
strip) and on a top floorplanned with a taller strip (``STRIP_UM=60``, "top global route 5"), placed by
the same scripts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip 36.72 um
     - Strip 58.32 um
   * - Die (um)
     - 380.160 x 190.080
     - 423.360 x 211.680
   * - Worst setup slack at placement, ``core_clk`` (ps, ideal clocks)
     - -112.2
     - +31.5
   * - Worst setup slack at placement, ``dma_clk`` (ps)
     - +189.8
     - +279.3
   * - Global route overflow, M2 / M4 / M6
     - 19,516 / 24,868 / 49,285
     - 662 / 898 / 609
   * - Global route overflow, all layers
     - 94,115
     - 2,223
   * - Usage, all layers
     - 33.8%
     - 18.1%

The taller strip gives the merges room in both directions, so their cells no longer pile up over the
middle lanes, and the offer select and compares stay short (the worst placed path, lane 1 into merge 1's
compare register, now meets 937 ps with 31.5 ps to spare). The floorplan now uses the 60 um strip by
default. The lanes, their pins and the channels are unchanged. The die is 2:1 and 11% larger each way.

Clock tree and global route at 58.32 um
---------------------------------------

The placed top with the taller strip went through the same tree and repair. The lanes' clock pins are
reached at 350 to 400 ps and the top's registers at 700 to 850 ps (slow corner, placement parasitics),
so the trunk is 50 to 100 ps longer than in the smaller die and the insertion and skew targets are missed
by more. Repair left -83.4 ps on two endpoints, the input of the core reset synchronizer, whose path from
``core_rst_n`` is bounded by one period, and +14.2 ps of hold (2,077 hold buffers).

The flow's global route (``make grt-top``, ten rounds, congestion allowed) then ended at::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2       1101888   327186      29.69%        767
   M3       1375450   304871      22.17%         25
   M4       1059808   303157      28.60%      1,123
   M5       1017257   152395      14.98%          8
   M6       1150561   218337      18.98%        753
   M7       1602892    33639       2.10%         25
   Total    7307856  1339585      18.33%      2,701

The congestion map (``doc/images/kvs_top_congestion.png``) shows what is left: upright streaks in the
strip above lanes 1 and 2, where the merges now stand, and the mouth of the channel between those two
lanes, which the placer filled with cells. A soft blockage over the channels and a little more spreading
of the merges are the next changes. The repair after global routing inserted 319 buffers and then spent over 20 minutes in its
incremental route, and was stopped there, so the top's detailed route is the next run.

The cut in the strip's middle
-----------------------------

Binned by 20 um, the overflow left after the tree lay between x = 180 and 260 um (2,050 of the
2,701 in the strip, and most of the 595 over the lanes), through the strip's whole height. Counting
the nets whose pins lie on both sides of a line gives 1,276 nets across x = 150 um and 2,590 across
x = 215 um: every head bus reaches every merge, and the merges' outputs run east to the FIFO, so
the middle of the strip is a cut that all of them cross. The rest of the die is at 18% usage.
Four global routes before the tree (``flow/common/groute.tcl``, ten rounds) tested the causes, each
from the same floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow M2 / M4 / M6
     - Overflow, all layers
   * - top global route 5 (earlier)
     - 58.32 um strip, 40% density, 0.25 adjustment
     - 662 / 898 / 609
     - 2,223
   * - top global route 6
     - soft blockages over the three lane channels
     - 711 / 984 / 680
     - 2,419
   * - top global route 6b
     - as 6, 30% target density
     - 715 / 1,047 / 632
     - 2,432
   * - top global route 7
     - placement of 6, adjustment 0.15 on M4 to M7
     - 131 / 284 / 195
     - 627
   * - top global route 7b
     - placement of 6, adjustment 0.15 on every layer
     - 14 / 49 / 15
     - 81
   * - top global route 8
     - 64.8 um strip, channel blockages, 0.15 on M4 to M7
     - 6 / 9 / 5
     - 20

Neither the channel blockages nor more spreading changed the overflow, since neither changes what
crosses the cut. Capacity did: M4 to M7 carry no cell pins, so the margin that the platform's 0.25
keeps for pin access is not needed there, and 6.5 um more strip adds about 300 horizontal tracks
across the cut. The top now uses the 64.8 um strip (die 436.32 x 218.16 um, still 2:1), keeps 0.25
on M2 and M3 for pin access, and 0.15 above (``flow/kvs_top/pre_grt.tcl``). The channel blockages
stay, so that the cut's mouth over the middle channel keeps its tracks for routing.

The lane's views
----------------

The lane's timing views in the build folder were found to be from the lane after its clock tree, not
from the routed lane: their clock-tree path was 265 to 340 ps at the slow corner. Written again from
the routed lane with its SPEF (``make abstract-lane LANE_VIEW_SOURCE=final``, one session a corner),
it is 239 to 320 ps (slow) and 137 to 182 ps (fast). The LEF is unchanged. Every top run below
reads the views of the routed lane.

The top's own clock trunk
-------------------------

``flow/kvs_top/clock_trunk.tcl`` builds the plan's trunk. Before the tree, the lanes' clock pins are
taken off ``core_clk`` and the top's 887 registers and FIFO write clocks are put behind one root
buffer in the strip's middle, so that the stock tree builder builds and balances only that branch,
clock gates included. After the tree, whatever the builder put between the pin and that root is
removed, and the trunk goes in: a buffer at the pin, two SLVT stages down and east along y = 165.4 um
to the middle (at most 90 um a stage), an H to one driver for each half, and a tap 6 um above each
lane's clock pin. A delay chain runs from the H's middle to the register branch's root, and is
lengthened or shortened one stage at a time until the top's registers sit, on average, at the middle
of the lanes' inner insertion as their views give it.

A first attempt gave the tree builder only the register branch's nets (``-clk_nets``): the clock
gates' own nets then got no tree, and one gate drove 192 registers with 776 ps of slew. Without
taps, the H's drivers reached the lanes' pins with 100 ps of slew, which the lane's view (written for
a sharp edge) does not model; the taps cost about 7 ps.

Top route 1 (``make grt-top`` on the 64.8 um strip, views of the routed lane), slow corner,
placement parasitics, after the tree and balancing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (58.32 um strip)
     - Own trunk (64.8 um strip)
   * - Lanes' clock pins from the top's pin (ps)
     - 350 to 400
     - 239.1 to 240.0
   * - Lanes' registers (pin plus the view's 239 to 320 ps)
     - about 577 to 736
     - 478.3 to 559.7
   * - Top registers (ps)
     - 700 to 850
     - 486.7 to 547.1 (mean 509.6, target 519.1)
   * - Skew across lanes and top (ps)
     - about 270
     - 81.4
   * - Delay chain
     - 16 delay buffers of the tree builder
     - 1 stage
   * - Setup after repair (ps)
     - -83.4 (reset synchronizer input)
     - -22.5 on 23 endpoints (lane 3's head into merge 1's compare)
   * - Hold after repair (ps), hold buffers
     - +14.2, 2,077
     - +15.0, 1,935
   * - Global route after the tree, overflow
     - 2,701
     - 76 (M2 21, M4 38, M6 16)

The reset path that failed before now meets with 101 ps to spare: its input budget counts from the
mean clock arrival, which fell by about 250 ps.

Detailed route
--------------

Top route 1 took the global route (0 overflows after 30 rounds, then the top's own repair with
incremental routes of at most ten rounds) into detailed routing, bounded at 30 rounds. The router went
from 23,823 violations after its first round to 7,558, 7,011, and 61 after the seventh, and then stayed
between 53 and 61 for the remaining rounds. Every one of them lay on the lanes' north edges
(y = 153.36 to 153.52 um), 47 on M5 and 6 on M4, between a head-bus or progress pin's escape and the end
of one of the core grid's M5 stripes, which started 0.16 um above the lanes (below an M6 stripe that runs
along the lanes' edge). The lanes' pins sit on M5 at the edge, on the lane's own tracks, and the top's
stripes, on the top's pitch, fall beside some of them.

The rows start 1.08 um above the lanes, so those stripe ends connect to nothing but that M6 stripe. The
top's pre-route hook (``flow/kvs_top/pre_drt.tcl``) cuts the 123 stripe ends back to 1.02 um above the
lanes, with the 62 vias to that M6 stripe; the M6 stripe keeps its vias to M7. Top route 2 is the same
detailed route from the same global route with the cut grid.

A timing ECO on the routed database was tried on the routed lane as a test before the top's: it
extracted the lane (setup +0.4 ps and hold +7.4 ps, against sign-off's +11.9 and +6.4 from its own
extraction), and sizing and hold repair ran (10 cells resized, 6 hold buffers). The detailed route of the
changed nets then found 969 nets whose guides no longer reached their pins (the routed database keeps no
usable guides) and went on to reroute the whole lane. The resizer also asked the router for global
routes that the session did not have (RSZ-0074) and crashed in ``GlobalRouter::addDirtyNet`` until the
incremental router was started first. The stage was dropped; the top's timing is judged by sign-off on
the route as built.

Top sign-off 1
--------------

Top route 1 went through ORFS's final stage (fill, final report, SPEF, GDS) and ``signoff run
signoff/kvs_top.toml`` ran whole on it (layout built by the flow of commit 20cdc05, without the pre-route
cut of the grid; excerpt in ``runs/top_signoff_1.txt``). It fails. What it found, and the cause of each:

* Routing, DRC and LVS: 37 routing violations and one short (VDD to two head-bus nets of merge 0), all at
  the lanes' north edges, as in the detailed route's own report. The pre-route cut of the grid's stripe
  ends is the fix; it was committed after this run.
* Setup -131.5 ps at SS on 34 endpoints, TNS -1.633 ns: lane 3's head and progress outputs into the
  merges' compare registers, the far corner of the strip from lane 3. Hold -22.7 ps at FF on one scan
  shift path into ``g_merge[0].u_merge.offer_is_head[1]``, whose clock pin also has the only slow clock
  edge (120.3 ps at TT, limit 60): its leaf net holds registers of three merges.
* Slew: 544 pins over 320 ps at SS, worst 765 ps on a head-bus net behind one of the repair's BUFx24 wire
  buffers. The repair after global routing fixed 199 slew misses on global-route parasitics; the routed
  wires were longer.
* DRC beyond the lane edges: 54 markers of M6.W.2 (M6 at most 0.64 um across) and 2,992 of V6.S.1-2-3 (V6
  spacing), all in the grid's via stacks from the lanes' M5 stripes to the top's 1.6 um M8 stripes: their
  M6 pads are 0.714 um tall, and the lane connection (``add_pdn_connect -grid lanes -layers {M5 M8}``) has
  no cut pitch, unlike the core grid's M6 to M7 connection. The run took 26.5 minutes, 1,580 s of it in
  DRC.
* Static drop 15.25% on VDD and 9.71% on VSS at the FIFO's three register files, each 8.36 x 28 um and
  drawing 5.16 mW by their Liberty view (15.5 of the top's 20.9 mW without the lanes). They connect
  through their M4 pins and an M4 to M5 macro grid, with the core grid held back around them.
* Configuration: the top had no ``[[crossing]]`` entries (the command drafted six: the Gray pointers and
  reset handshake phases as synchronizers, the two reset pins and the in-reset flags as resets, the FIFO's
  per-entry destination and last flag, and the reset pins in capture mode), and ``out_tdest[2]`` is a
  constant output at four partitions. Both are now in ``signoff/kvs_top.toml`` with their reasons.
* Pending rows for antenna (ASAP7 has no antenna rules), parasitics, corners and power found nothing to
  fail and were removed.

It passes lock, placement, size, design, grid, equivalence, macros, bench, constrained, exceptions, sdc,
coverage, gatesim, mutants and rtl.

Flat timing (``make flat-timing`` on this run's netlists and SPEF, lanes and top together) at the slow
corner: setup -98.2 ps on 325 endpoints (TNS -6.598 ns), worst from merge 3's ``compare_valid`` into the
enable of lane 3's head clock gate, a path that the lane's view does not show; hold +6.6 ps; core
insertion 471.5 to 616.0 ps at the lanes' registers and 477.7 to 720.8 ps at the top's; skew 164.7 ps
early and 180.4 ps late. At the fast corner setup meets (+211.7 ps) and hold misses by 22.7 ps on the same
shift path. The lane's inner insertion reads up to about 375 ps at the top, against the 320 ps of its
view, and the trunk is slower on routed wires than on the M5 estimate that balanced it.

The grid after top sign-off 1
-----------------------------

The top's grid was rebuilt in a scratch folder from the same floorplan to test fixes for the DRC
classes above, judged by the via arrays that pdngen writes (no DRC run):

* ``-cut_pitch {0.08 0.08}`` on the lane connection: the stacks become 20 cuts in one column at 80 nm
  (from 24 x 2 at 66 nm on V5 and V6), 48 nm between V6 cuts. Adopted in ``flow/kvs_top/pdn.tcl``.
* With ``-max_rows 6`` as well, pdngen removed all 64 stacks on the lowest M8 stripe (PDN-0195), the
  ones whose M6 pads were 0.714 um tall, and left 6 cuts in every other stack. Not adopted: it cuts the
  cuts of every stack to less than a third.
* A north halo of 0.6 or 0.9 um on the lanes' macro grid stopped the M5 stripes at 154.687 um, above the
  first row's lower rail at 154.44 um, which would then have no stripe over the lanes. Not adopted; the
  pre-route cut, which keeps the stripes down to 154.38 um, stays.

Top route 2 (stopped in global routing)
---------------------------------------

The top was built again from its grid with the changes made after top sign-off 1 (the 80 nm cut pitch
on the lanes' stacks, the 30% slew and 20% capacitance margins in the repairs, flow of commit e8d9dc6;
the pre-route cut of the stripe ends was waiting for its detailed route). After the tree and repair
(slow corner, placement parasitics) setup was +18.8 ps and hold +15.0 ps, with 1,935 hold buffers,
against -22.5 ps of setup in top route 1. The global route ended its 30 rounds with 8 overflows (M4 6,
M5 1, M6 1), after 34 minutes. The stock stage then runs an incremental route around its power
recovery, which does nothing here, and that route, which allows no congestion, stopped the stage with
GRT-0116 before the top's own repair. So a global route that leaves any overflow stops the stage.
The next change: have the pre-route hook make every incremental route of the stage allow congestion
and stop after ten rounds, as the top's own repair already does, so that the few overflows left go to
the detailed router. This run has no database after its tree and was not continued.

Top route 3
-----------

Top route 3 took the top through the whole back end again from its grid (flow of commit a3e52f3),
with these changes over top route 2:

* Grid (``flow/kvs_top/pdn.tcl``): the register files get their own M5, M6 and M7 straps up to the M8
  stripes, M9 runs every 12.5 um instead of 25, and M8 starts 5 um up, so that its lowest stripe over
  the lanes lies wholly on their M5 pins instead of overlapping their ends. The bump rows are centred
  on the die's height (``flow/kvs_top/bumps.tcl``; rows at 34.08 to 184.08 um instead of 25 to 175).
* Global route: every incremental route of the stage allows congestion and stops after ten rounds
  (a wrapper in ``flow/kvs_top/pre_grt.tcl``), and the antenna repair after it is off
  (``MAX_REPAIR_ANTENNAS_ITER_GRT``). A trial of the wrapper from top route 2's tree showed why:
  the antenna step's own reroute forgets that congestion is allowed, and with 8 overflows left the
  parasitics estimate after it stopped the stage (EST-0005). ASAP7 has no antenna rules or diode
  cells, and every run so far found no antenna violation.
* The top's repair after global routing runs a second round on the rerouted nets, the setup margin
  is 40 ps, and the register branch's leaves are clustered within 30 um.

The grid changes were chosen by comparing trial grids in a scratch OpenROAD session on the placed
top, with each instance's power from top sign-off 1 and the bump feeds as above (a trial, not a
sign-off figure):

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst static drop, VDD
     - Where
   * - top sign-off 1's grid
     - 15.0%
     - the east register file
   * - register-file straps to M7, M8 from 5 um
     - 9.0%
     - a register file
   * - as above, M9 every 12.5 um
     - 6.3%
     - the east register file
   * - as above, bump rows centred (adopted)
     - 4.9% (VSS 7.0%)
     - the lanes (VSS: the east register file)
   * - as above, M8 every 12.5 um as well
     - 4.1% (VSS 3.6%)
     - the lanes
   * - none of the trials
     - the register files at 1 mW each, as the specification's drop budget assumes
     - unchanged worst figure: the lanes limit it

M8 every 12.5 um was not adopted: the stacks from the lanes' M5 pins to M8 block M6 under every M8
stripe over the lanes, where M6 carries the head buses, and it would double that loss.

Results by stage (slow corner unless stated):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree and repair (placement parasitics)
     - lane pins 239.4 to 239.9 ps, top registers 506.9 to 588.5 ps (mean 520.9, target 519.2);
       setup +40.1 ps, hold +14.9 ps, 1,969 hold buffers
   * - global route, 30 rounds
     - 0 overflows (21 minutes)
   * - repair after global routing, round 1
     - 709 slew misses, 1,103 buffers; setup stayed at -147.7 ps; 3,167 hold buffers and hold left
       at -150.5 ps on lane inputs from the page ports; after its incremental route setup read -269.1 ps
   * - round 2
     - setup -255.3 ps (TNS -3.836 ns), hold -147.1 ps; the stage took 90 minutes
   * - detailed route
     - 0 violations after the 7th round (48 minutes), against 37 left after 30 rounds in top route 1

The detailed route is clean, so the cut of the grid's stripe ends above the lanes works. Timing got
worse, not better. The global routes put the lanes' clock trunk on slower wires than the placement
estimate that balanced it: from the same tree, a short global route gave ``ctrunk_west`` 69.4 ps at
FF against 36.7 ps estimated, lane 1's clock pin 221.3 ps against 173.2 ps, and the hold check at
lane 1's ``page_tdata[42]`` (from a page port, whose budget counts from the top's registers) went
from +19.0 ps to -9.5 ps before any repair. Setup on the far lanes' heads reads 190 ps worse on global
routes than after the tree, and each incremental route that follows a repair sends its nets round the
strip's middle again (-147.7 ps before, -269.1 ps after the first).

A timing ECO on the routed database was tried a second time, on top route 1's routed top, as a
scripted stage: extraction (which gave exactly sign-off's -131.5 ps, -22.7 ps and 547 slew misses),
repair of slew and capacitance (1,000 buffers), setup (to -30.1 ps on the repairer's own estimate)
and hold (521 buffers), legalization of the 2,172 new or resized cells alone (at most 3.6 um), and
the wires of the 4,611 touched nets removed. Its incremental global route ran for about an hour, and
the detailed route's first round then stood at 1.45 million violations at 60% after 29 minutes
(22 GB), so it was stopped. The routed database carries no global routes for the untouched nets, and
the router most likely treated them as unrouted; reading the route stage's guides back before the
ECO's route is the next thing to try. The stage was not kept in the flow.

Top sign-off 2
--------------

``signoff run signoff/kvs_top.toml`` ran whole on top route 3 (excerpt in ``runs/top_signoff_2.txt``).
It fails, with 22 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Top sign-off 1
     - Top sign-off 2
   * - routing, LVS
     - 37 violations, 1 short
     - clean (both pending rows removed)
   * - DRC
     - M5.S.2 18, M6.W.2 54, V6.S.1-2-3 2,992
     - M6.W.2 63, all under the lowest M8 stripe over the lanes (y = 8.48 um)
   * - static drop, VDD and VSS
     - 15.25%, 9.71%
     - 4.85% (the lanes), 7.07% (the east register file)
   * - setup at SS
     - -131.5 ps, 34 endpoints
     - -175.1 ps, 215 endpoints (TNS -4.638 ns)
   * - hold at FF
     - -22.7 ps, 1 endpoint
     - -81.9 ps, 4 endpoints (page ports into the lanes' ``page_tvalid``)
   * - slew over 320 ps at SS
     - 544 pins
     - 82 pins
   * - clock-pin slew at TT
     - 120.3 ps, 1 pin
     - 95.9 ps, 11 pins; port-register skew 83.1 ps at SS (limit 46.85)
   * - crossings, structure
     - not listed, 1 constant output
     - pass

The M6.W.2 markers stand at the stacks of the lowest M8 stripe over the lanes only, although that
stripe now lies wholly on the lanes' M5 pins, so truncation was not their cause. Flat timing of this
run (``make flat-timing``): setup -184.0 ps at the slow corner on 1,380 endpoints (worst from lane 0's
page inputs into its unpacker, a path that the lane's view does not carry), hold -11.6 ps at the fast
corner on two ``scan_out`` paths, core insertion up to 708.2 ps and skew 163.5 ps. Scan shift (28 of 28
chains), the four-state simulation at gate level and the cell-list and floorplan checks pass on this
run's netlists.

What limits the top is the central cut of the strip: every head bus reaches every merge, the routes
that avoid its congestion are long, and the clock trunk to the lanes slows on routed wires. Three
attempts at the top's timing have now missed (margins in top route 1, two repair rounds and wider
margins in top route 3, and the ECO on the routed top); the next is a change of the design, a register
stage on the head buses or merges that take one offer per lane, which needs RTL and testbench work.

Top routes 4 to 6 and the ECO
-----------------------------

Top sign-off 2 showed what held the top back. The repair after global routing moved trunk and tree
buffers, and the incremental routes that followed took their nets as signals round the strip's
crowded middle: the route guide of ``ctrunk_middle_o`` ran down the channel between lanes 1 and 2 to
y = 53 um and back up over lane 2, with a 66 um run on M3, and ``ctrunk_west`` took 186 ps at FF in
sign-off against 37 ps after the tree. The lanes were then clocked 130 ps late, which cost the lanes'
heads into the merges their setup and the page ports their hold. The data nets fared the same way:
at global route the long nets into the merges lay on M2 and M3, whose resistance per micron is two to
four times that of M5 to M7.

Changes (flow of the commit that adds this section):

* After the tree, every buffer and gate that drives a clock net is fixed in place and every clock net
  is kept from repair (290 drivers, 295 nets in top route 4), so the incremental routes no longer
  touch the trunk or the tree (``flow/kvs_top/post_cts.tcl``).
* Global routing is resistance-aware (``ENABLE_RESISTANCE_AWARE``), in the stage's first route and
  in the hook's own incremental routes (``flow/kvs_top/post_grt.tcl``).
* Grid: the stacks from M8 to the lanes' M5 stripes are held to seven rows of cuts. A check of the
  M6.W.2 rule (M6 at most 640 nm tall) on top route 3's GDS, with KLayout's region operations in a
  scratch session, found the 1.57 um M6 pad of every stack over the lanes too tall, not only the 63
  under the lowest stripe that sign-off listed; the pads are now 0.53 um. M8 and M9 straps are 2 um
  wide and 1 um apart (1.6 and 0.8 before).
* A timing ECO stage on the routed top (``make eco-top``, ``flow/kvs_top/eco.tcl``), see below.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After global route and its repair (slow corner setup, fast corner hold)
     - Outcome
   * - top route 4
     - clock network held, grid as above, from the grid stage
     - the repair started at -297.3 ps; after round 1 -56.2 ps, with hold stuck at -46.6 ps on
       ``u_lane2/page_tvalid`` after 1,111 hold buffers; its incremental route took setup to
       -421.3 ps; after round 2 -54.2 ps and -43.7 ps (TNS -383.7 ps), in 53 minutes
     - stopped in detailed routing once top route 5 had shown the cause
   * - top route 5
     - top route 4's tree, resistance-aware global routing
     - the repair started at -27.0 ps on 28 endpoints; +40.1 ps and +15.0 ps, TNS 0, in 12 minutes
     - detailed route clean after 9 rounds (47 minutes); top sign-off 3
   * - top route 6
     - as top route 5, with M8 every 12.5 um instead of 25
     - +40.2 ps and +15.0 ps, TNS 0
     - detailed route clean after 9 rounds (60 minutes); not signed off for lack of time

Top route 4 shows that holding the clock network was not enough: its global routes still put the
merges' inputs on M2 and M3, and each incremental route sent them round the middle again. On the
same tree the resistance-aware route of top route 5 started the repair 270 ps better, and the
repair then closed in one round. Top routes 5 and 6 ran in ORFS work folders of their own, with the
settings of this commit, at 6 threads in global routing and 8 in detailed routing; ``make``, which
runs both at 8, may give a slightly different route.

Top sign-off 3 (top route 5, excerpt in ``runs/top_signoff_3.txt``) passed DRC, LVS and routing and
hold in every mode and corner. Setup missed by 35.3 ps on 6 endpoints (TNS -88.7 ps), slew by
678 ps at 2 pins (``test_mode`` and the inverter on it) and capacitance at one pin (23.32 fF against
23.04 fF). The clock-pin slew was 64.7 ps at TT on 4 pins (limit 60) and the port-register skew
74.1 ps at one FIFO register (limit 46.85).

ECO
~~~

The first ECO on top route 5's routed database repaired slew, capacitance, setup and hold on the
final extraction (161 buffers, 64 resized and 5 cloned cells, 7 hold buffers and a buffer on ``test_mode``),
legalized the new cells alone and routed the 526 touched nets again; its detailed route was clean
after 7 rounds. The repairer read +15.3 ps, but top sign-off 4 read -199.2 ps on 34 endpoints and
184 slew misses, because the detailed router had moved the neighbours of the touched nets in the
strip's middle as well. It was not kept.

The ECO that was kept swaps cells only between threshold flavors. An ASAP7 cell's flavors have the
same size and pins (their LEF views differ only in the implant layers), so nothing is placed or
routed again. On each failing setup path every combinational cell that is not yet SLVT takes its
SLVT flavor, and the search repeats until no swap is left: 55 swaps in 8 rounds took the final
extraction's -35.3 ps to -3.4 ps. The last path (lane 0's ``head_valid[0]`` into merge 0's
``lower_first[0]``) has no cell left to swap. The top's SLVT share is 26.1% afterwards (limit 35%).

Top sign-off 5
~~~~~~~~~~~~~~

``signoff run signoff/kvs_top.toml`` on the ECO's layout (excerpt in ``runs/top_signoff_5.txt``)
fails with 24 checks passed; the DRC check fails only on its pending row, which has nothing left to
hold.

.. list-table::
   :header-rows: 1

   * - Check
     - Top sign-off 2
     - Top sign-off 3 (before the ECO)
     - Top sign-off 5
   * - DRC, LVS, routing
     - M6.W.2 63; LVS and routing clean
     - clean
     - clean
   * - setup at SS
     - -175.1 ps, 215 endpoints
     - -35.3 ps, 6 endpoints (TNS -88.7 ps)
     - -3.4 ps, 1 endpoint
   * - hold at FF
     - -81.9 ps, 4 endpoints
     - met
     - met
   * - slew over 320 ps, capacitance
     - 82 pins, 1 pin
     - 2 pins (``test_mode``), 1 pin
     - 2 pins, 1 pin
   * - clock-pin slew at TT, port-register skew
     - 95.9 ps on 11 pins, 83.1 ps
     - 64.7 ps on 4 pins, 74.1 ps
     - 64.7 ps on 4 pins, 74.1 ps
   * - static drop, VDD and VSS
     - 4.85%, 7.07%
     - 6.17%, 5.81%
     - 6.17%, 5.81%

Sign-off's VDD figure is at lane 0's centre, where the analysis loads the lane's whole 39.35 mA on
one row of its pin stripes; the stacks now carry seven rows of cuts instead of twenty, which raised
that lumped figure. The project's own check ``make lane-feed-drop`` spreads each lane's current
along its stripes and reads 2.24% on VDD and 3.36% on VSS at the lanes' pins, limited by the 19 to
24 um of stripe beyond the last M8 stack at the lanes' ends. Top route 6's M8 every 12.5 um feeds
those ends within 10 um. Its routed layout was judged for power and drop alone
(``signoff run --only power,ir -D layout=...``) and by the own check, before any ECO:

.. list-table::
   :header-rows: 1

   * - Grid
     - Sign-off, VDD (lumped at the lanes)
     - Sign-off, VSS (east register file)
     - Own check at the lanes' pins, VDD and VSS
   * - M8 every 25 um (top route 5 after the ECO, top sign-off 5)
     - 6.17%
     - 5.81%
     - 2.24%, 3.36% (fails)
   * - M8 every 12.5 um (top route 6)
     - 4.98%
     - 2.99%
     - 0.71%, 1.09% (passes)

Top route 6 reached +40.2 ps and +15.0 ps after global routing, as top route 5 did, but it was not
carried through the ECO and a whole sign-off run in this session, so the flow of this commit keeps
M8 every 25 um, and the top's figures are top route 5's. M8 every 12.5 um is the next change.

Flat timing of this run (``make flat-timing``): hold is met in every mode at both corners (+0.8 ps
at the fast corner), and setup misses by 40.7 ps at the slow corner on 8 paths from the merges'
compare registers into the lanes' queue clock-gate enables, which the lane's view does not carry.
The lanes' registers are now reached by 541.2 ps and the top's by 613.4 ps (limit 595), with
139.9 ps of skew at the slow corner and 80.1 ps at the fast one (limit 100). Scan shift (28 of 28
chains), the four-state simulation at gate level, the cell-list and Vt checks (26.1% SLVT) and the
floorplan check pass on this layout.

Top sign-off 6 and top route 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top route 6 (M8 every 12.5 um) was carried through the threshold-swap ECO (-33.6 ps to -20.1 ps on
its own extraction, 99 swaps) and a whole sign-off run, top sign-off 6 (``--out`` of its own, layout
given by ``-D layout=...``). It failed as top sign-off 5 did, with setup at -20.1 ps on 2 endpoints
(lane 0's ``head_valid[0]`` into merge 0), 20 to 33 pins over the slew limit, the same four clock pins
over 60 ps at TT, the port-register skew (69.0 ps) and the drop (4.98% VDD lumped at a lane's centre,
2.99% VSS at the east register file). Its layout and the sign-off folder were not kept.

Reading top sign-off 5 and 6 gave the changes of top route 7, all in one run from the grid on:

* M8 every 12.5 um (``flow/kvs_top/pdn.tcl``), from the drop figures above.
* ``test_mode`` is buffered (``flow/kvs_top/test_mode.tcl``, after the tree): a buffer beside the port
  and a repeater above each lane's pin, east to west. The flow's constraints hold ``test_mode`` by
  case analysis, so neither ``buffer_ports`` nor any repair had touched the net.
* The register branch's leaves hold at most 8 registers within 20 um (``CTS_CLUSTER_SIZE``,
  ``CTS_CLUSTER_DIAMETER``). Each setting was judged on top route 6's placement after the tree step
  alone (``make do-4_1_cts`` in work folders of their own, 2 threads):

.. list-table::
   :header-rows: 1

   * - Leaves
     - top registers after balancing (ps, slow corner, placement parasitics)
     - worst clock-pin slew of a flop (ps, same)
     - setup after the tree's repair
   * - 10 registers, 30 um (top route 6)
     - 507.9 to 587.0
     - 66.4 (merge 3)
     - +4.9 ps
   * - 10 registers, 30 um, ``-balance_levels``
     - 507.9 to 587.0
     - 66.4
     - +4.9 ps
   * - 10 registers, 20 um
     - 507.9 to 570.1
     - under 44
     - +1.7 ps
   * - 10 registers, 15 um
     - 507.9 to 570.1
     - under 44
     - +1.7 ps
   * - 8 registers, 20 um (kept)
     - 507.9 to 568.7
     - under 44
     - +6.7 ps

* The bump rows fill the die's height: five rows 50 um apart, centred, with every 16 um footprint
  inside the die, in place of four rows that left 34 um above the last one, where the register files
  and the ``dma_clk`` logic sit (``flow/kvs_top/bumps.tcl``). Each rail still has a bump every 50 um.
  On top route 6's layout the own drop check read 1.51% in place of 1.87% at the worst top cell on
  VDD, and 2.76% in place of 2.84% at the east register file on VSS.
* The ECO also takes the driver of each pin over its slew or capacitance limit to SLVT. On top
  route 6 and 7 it found 35 such pins and no driver left to swap, since the setup swaps had already
  taken the one buffer that drives them all.

A trial of M8 every 6.25 um, made on top route 6's routed database by rebuilding the grid in memory
under the own drop check (not routed, no DRC), read 0.34% at the lanes' pins and 1.09% at the worst
top cell on VDD; on VSS the check stopped, since 256 of the lanes' load points carried no current,
so that grid was not taken further.

Top route 7 ran with ``make final-top eco-top`` in the project's build folder at 8 threads. Its
placement is top route 6's (identical database), its tree step matched the kept trial, global routing
ended with no overflow and +40.1 ps and +15.1 ps after the repair, and the detailed route was clean
after 6 rounds (46 minutes). The ECO took -39.0 ps to -25.8 ps with 95 swaps (TNS -182.9 ps to
-68.1 ps); the four paths left start at lane 0's ``head_valid`` pins and have no cell left to swap.

Top sign-off 7
~~~~~~~~~~~~~~

``signoff run signoff/kvs_top.toml`` on top route 7 after the ECO (excerpt in
``runs/top_signoff_7.txt``) fails with 25 checks passed. DRC, LVS, routing, clocks, hold and
capacitance pass; the clocks check failed only on its pending row, which had nothing left to hold and
is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Top sign-off 5
     - Top sign-off 7
   * - DRC, LVS, routing
     - clean
     - clean
   * - setup at SS
     - -3.4 ps, 1 endpoint
     - -25.8 ps, 4 endpoints (TNS -68.1 ps)
   * - hold
     - met
     - met (+8.3 ps)
   * - slew over 320 ps, capacitance
     - 2 pins (``test_mode``), 1 pin
     - 26 pins at SS, 35 at FF (lane 0's head-bus loads); capacitance passes
   * - clock-pin slew at TT, port-register skew
     - 64.7 ps on 4 pins, 74.1 ps
     - pass
   * - static drop, VDD and VSS
     - 6.17%, 5.81%
     - 5.39%, 3.39% (both lumped at a lane's centre); 2.98% VSS at the east register file

The worst setup path and every slew miss share one net: lane 0's ``head_valid[1]`` reaches the four
merges through a single BUFx24 that drives 92 loads (93 fF), whose far loads see up to 394 ps of slew,
and the next gate on the path takes 166 ps. The repair after global routing had judged that net
within its limits. The flow sets no fanout limit, so placement's repair built that buffer for slew
alone. Flat timing of this run (``make flat-timing``): setup -56.0 ps at the slow corner on 9
endpoints, from merge 3's ``compare_valid`` register into the lanes' queue clock-gate enables, which
the lane's view does not carry; hold met in every mode at both corners (+7.4 ps at the fast corner);
insertion 545.3 ps in the lanes and 609.9 ps at the top, skew 135.9 ps at the slow corner and 82.3 ps
at the fast one. Scan shift (28 of 28 chains with the final lanes), the gate-level four-state
simulation, the cell-list and Vt checks (25.8% SLVT), the floorplan check and the own drop check
(0.66% VDD and 1.01% VSS at the lanes' pins) pass on this layout.

Top route 8 and top sign-off 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top route 8 adds one change to top route 7: the flow's constraints set a fanout limit of 32 for the
flow's repairs (``set_max_fanout 32`` in ``constraints/kvs_top/flow.sdc``; sign-off's constraints set
none). In top route 7, 220 signal nets had more than 24 loads and 45 more than 48, and the head-bus
net behind the setup and slew misses had 92. Placement's repair then inserted 925 buffers in 572
nets, and the placed top went from -22.8 ps to +26.5 ps at the slow corner (placement parasitics).
The run went from placement to the ECO with ``make final-top eco-top`` at 8 threads, in a build
folder of its own while top sign-off 7 ran, and then took the project's build folder's place.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top route 7
     - Top route 8
   * - placement, setup
     - -22.8 ps
     - +26.5 ps
   * - after the tree and its repair
     - +6.7 ps, hold +14.6 ps
     - +39.7 ps, hold +14.9 ps
   * - after global routing and its repair
     - +40.1 ps, +15.1 ps, no overflow
     - +40.2 ps, +15.0 ps, no overflow
   * - detailed route
     - clean after 6 rounds (46 minutes)
     - clean after 9 rounds (45 minutes)
   * - routed, final extraction
     - -39.0 ps (TNS -182.9 ps)
     - -28.0 ps (TNS -72.2 ps)
   * - after the ECO
     - -25.8 ps, 35 pins over the slew limit
     - +1.8 ps, hold +6.9 ps, none over a slew or capacitance limit (51 swaps, one for slew)

Top sign-off 8 (``signoff run signoff/kvs_top.toml -D layout=...`` with an ``--out`` of its own)
passed every check but the drop and the record: slack (+1.8 ps setup, +6.9 ps hold) and electrical
failed only on their pending rows, which had nothing left to hold and are removed. The drop figures
equal top sign-off 7's (5.39% VDD and 3.39% VSS, lumped at the lanes' centres; 2.98% VSS at the east
register file). Top sign-off 9 is the same layout judged again from the project's build folder with
``--record`` (excerpt in ``runs/top_signoff_9.txt``).

Flat timing of top route 8 (``make flat-timing`` on top sign-off 8's netlists and extraction): setup
misses by 2.0 ps at the slow corner on one endpoint, the core reset synchronizer's second stage into
lane 0's queue clock-gate enable, which the lane's view does not carry; hold is met in every mode at
both corners (+3.6 ps at the fast corner). The lanes' registers are reached by 536.2 ps and the top's
by 610.6 ps (limit 595), with 147.0 ps of skew at the slow corner and 91.5 ps at the fast one (limit
100). Scan shift (28 of 28 chains with the final lanes), the gate-level four-state simulation, the
cell-list and Vt checks (25.1% SLVT), the floorplan check and the own drop check (0.66% VDD and 1.01%
VSS at the lanes' pins; 1.49% VDD at a ``dma_clk`` buffer and 2.76% VSS at the east register file
among the top's own instances) pass on this layout.
