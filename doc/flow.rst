Shufflet-KVS build flow
=======================

Both levels of Shufflet-KVS, the lane ``kvs_lane`` and the top ``kvs_top``, are built from the checkout
with OpenROAD-flow-scripts for synthesis and the clock tree and routing stages, the project's own
OpenROAD scripts for the floorplan, grid, scan and placement, and the machine's ``signoff`` command for
sign-off. The lane is built first, and the top places its views.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of ``kvs_top`` and the hardened ``kvs_lane``, one module per file
   * - ``tb/``
     - The self-checking testbench, its reference scoreboard, the memory and clock-gate models, the scan
       shift and four-state benches
   * - ``model/``
     - The Python reference model with its tests and the generator of ``tests/cases/directed``
   * - ``constraints/``
     - SDC for each level and mode (``func``, ``shift``, ``capture``), and the flow's own (``flow.sdc``)
   * - ``flow/``
     - ORFS synthesis and back-end settings, the project's OpenROAD stages and hooks, and make fragments
   * - ``scripts/``
     - The cell list and its checks, the Vt-mix check, the flop count, the floorplan check, the scan-chain
       tracer, flat timing and the pictures
   * - ``signoff/``
     - Sign-off configurations, the locked limits and the pending list
   * - ``doc/``
     - Specification, interface specification, design review, integration notes and this document
   * - ``runs/``
     - Table and records of the runs
   * - ``tests/``
     - Bad inputs for the project's own checks, directed cases and unit benches

Tests
-----

``make function`` runs ``signoff run --only lock,design,bench,coverage,mutants`` at the top,
``--only lock,design,bench`` at the lane, and the reference model's tests. ``make ci`` runs the
self-tests of the project's checks, the four-state simulation at RTL, the lane through placement with
its flow checks, the lane's views, the top's synthesis and ``signoff run --early`` at both levels.
``make floorplan-check-lane`` holds the placed lane to the floorplan and scan targets.

Stages
------

``build/`` should be a link to a folder outside the checkout. Each stage saves its database under
``build/LEVEL/``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Lane
     - Top
   * - Synthesis (ORFS)
     - ``make synth-lane``
     - ``make synth-top``
   * - Floorplan, grid, scan swap, placement (own OpenROAD scripts)
     - ``make place-lane``
     - ``make place-top``
   * - Views of the lane, for the top's flow and for sign-off (one session a corner)
     - ``make abstract-lane LANE_VIEW_SOURCE=final``
     -
   * - Clock tree and repair, global route, detailed route (ORFS stages)
     - ``make cts-lane grt-lane route-lane``
     - ``make cts-top grt-top route-top``
   * - Fill, final report, SPEF, netlist, GDS
     - ``make final-lane``
     - ``make final-top``
   * - ECO on the routed top (threshold swaps, a slower leaf clock buffer for the top's flops that end
       flat timing's last failing paths, the register files' clock buffer onto an M5 strap pair, M8 and
       M9 straps), its final report and GDS
     -
     - ``make eco-top``
   * - Hand-off LEF and Liberty of the top (one session a corner)
     -
     - ``make views-top``
   * - Each level's views timed against its routed layout
     - ``make views-lane-check``
     - ``make views-top-check``
   * - Bump feeds of the drop analysis, from the ECO stage's grid
     -
     - ``make bumps-top``

In the lane, the clock-tree stage moves the ``page_tready`` port register onto its early branch
(``flow/kvs_lane/post_cts.tcl``) and holds each clock gate's subtree within 20 ps of the registers' mean
arrival with buffers at the gate's output (``flow/kvs_lane/gate_balance.tcl``) before its repairs.

At the top, the clock-tree stage buffers the static ``test_mode`` net (``flow/kvs_top/test_mode.tcl``),
builds the project's own ``core_clk`` trunk around the tree builder's register branch
(``flow/kvs_top/clock_trunk.tcl``) and then fixes the clock network in place. The global route is
resistance-aware and repairs in its own hook with bounded incremental routes
(``flow/kvs_top/post_grt.tcl``). The detailed route first cuts the grid's M5 stripe ends back from the
lanes' pins (``flow/kvs_top/pre_drt.tcl``). The ECO stage writes ``build/kvs_top/eco/final.*``, which the
top's sign-off configuration and the project's own checks read. ``make bumps-top`` writes
``signoff/kvs_top_bumps.toml``, the top's bump feeds for the drop analysis.

Full build and sign-off
-----------------------

``make signoff`` builds both levels to GDS and their views from a clean checkout, runs ``signoff run`` at
the lane and then at the top, and then the project's own checks (``make own-checks``). It takes hours
and runs outside CI. From a clean checkout of commit ba72ffd, in an empty build folder with 8 threads,
it built the lane in 30 minutes and the top to its routed database in about an hour and a half more; the ECO stage
with its sizing and hold step (commit e53e81e, run again in the same folder), the views, lane sign-off 14,
top sign-off 33 and the own checks took about an hour and a half. It ended with an error for flat timing and the
gate-level four-state run, which fail.

The lane's synthesis runs the flow's own script through ``flow/common/synth.tcl``, which maps each
register whose reset has priority to a flip-flop behind a library reset gate (``flow/common/reset_gates.v``)
just before the flow's flip-flop mapping; the synthesis rule then runs ``scripts/check_reset_gates.py``.

After the flat rounds, ``flow/kvs_top/size_eco.tcl`` gives the top's cells on the paths still within
5 ps, and those of the rounds' list, the next larger size where the setup through them rises and hold
keeps its floor. The changed cells alone are legalized and their nets routed again incrementally, and the
step stops on any placement or routing violation. The incremental detailed route can stop at once with
DRT-1231 (no access point) at a pin that the step did not touch. ``flow/eco.mk`` then lists that pin in
``build/kvs_top/eco/size_eco_pins.txt`` and runs the step again in a new session, up to four times, and
the listed pins' nets are routed again with those of the changed cells. A second route in the same
session started nearly from scratch, so the step writes its database only when it succeeds.

The ECO stage times the flat design itself, in rounds (``flow/eco.mk``). Each round swaps cells from
the routed database with the list so far, writes the top's netlist, and times it flat in OpenSTA with
the lanes' routed netlist and SPEF and the top's own extraction. The top's cells on the paths that still
fail join the list (``scripts/eco_list_merge.py``); the rounds stop once flat setup is met, when no new
cell is found, or after six rounds, and ``build/kvs_top/eco/flat/flat_rounds.txt`` gives each round's
figures and the flat hold of the last netlist. No instance list is committed and no round is run by
hand.

Own checks
----------

Each of the project's own checks is seen to fail on its bad cases, under ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Check
     - Self-test
     - Bad case
   * - Cell list, Vt mix, flop masters (``make checks-final``)
     - ``make check-selftest``
     - A barred cell, an SLVT share over 35%, a flop without a scan twin, and a missing kit, netlist or
       cell table
   * - Flow checks at placement
     - ``make flow-selftest``, part of ``make check-selftest``
     - A constraint that matches nothing, an unconstrained endpoint, an overlapping macro, an unconnected
       supply
   * - Floorplan and chains (``scripts/check_floorplan.tcl``)
     - ``make floorplan-check-lane``
     - A macro in the wrong orientation and a pin on the wrong side
   * - Scan shift simulation (``make scan-sim-lane scan-sim-top``)
     - ``make scan-sim-selftest``
     - A flipped parity, a chain table one flop too long, a skipped flop, a ``dma_clk`` flop on
       ``core_clk``, and a flop's SE or SI tied low
   * - Four-state simulation (``make xprop-rtl xprop-gate``)
     - ``make xprop-selftest``
     - ``head_valid`` or ``out_tvalid`` without its reset
   * - Reset proof of the gate-level four-state run (``make xprop-gate-resets``,
       ``scripts/xprop_reset_proof.py``)
     - ``make xprop-resets-selftest``, on the final netlists
     - A lane register whose D is its own output, so that reset does not reach it
   * - Flat timing (``make flat-timing``)
     - ``make flat-selftest``
     - Negative slack, an insertion over 595 ps, a late ``page_tready``, missing or unparsed results, a
       crashed or timed-out session, missing or mismatched parasitics
   * - Drop to the lanes' pins (``make lane-feed-drop``)
     - ``make lane-feed-selftest``
     - Missing power figures, and missing via stacks to a lane's pins
   * - Derated input constraints of the views (``flow/common/view_derates.tcl``)
     - ``make view-derates-selftest``
     - One setup constraint raised by 5 ps
   * - Earliest output arcs of the views (``flow/common/view_min_arcs.tcl``)
     - ``make view-min-arcs-selftest``
     - One lane arc raised by 5 ps
   * - Views against the routed level (``make views-lane-check views-top-check``)
     - ``make views-top-check-selftest``
     - The top's views without their earliest arcs (27.2 ps)
   * - Merge of flat timing's ECO list (``scripts/eco_list_merge.py``, in the ECO stage's rounds)
     - ``make eco-list-selftest``
     - A line with two names
   * - Grid ECO's comparison of the grid
     - ``make grid-eco-selftest``, on the routed top
     - One ``VSS`` strap removed
   * - Rail ECO's guards
     - ``make rail-eco-selftest``, on the routed top
     - No filler-only stretch within one buffer width of any of the three nearest strap pairs, a cell
       moved half a site off its row after the fill, and a route stopped after the router's first pass (10
       violations)

Pictures
--------

``make pictures`` draws the routed lane and the placed top, ``make pictures-backend`` copies the final
report's pictures of both levels into ``doc/images/``, and ``make picture-drop`` draws the top's static
drop from the last sign-off run.
