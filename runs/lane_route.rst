Lane clock tree, routing and sign-off
=====================================

The lane goes from its placed database through ORFS's clock tree, global route, detailed route, fill
and final stages (``make final-lane``, settings in ``flow/common/backend.mk`` and
``flow/kvs_lane/backend.mk``), and then through a whole ``signoff run signoff/kvs_lane.toml``. All runs
are on the RTL of commit 8fe0e84.

Clock tree and repair
---------------------

The first tree was repaired with the functional constraints, in which ``scan_en`` is held at 0. The shift
paths then went untimed, and the flow SDC (``constraints/kvs_lane/flow.sdc``) now leaves ``scan_en``
free with a false path from the port itself. The next attempt stopped in hold repair (RSZ-0060, buffer
limit reached after 4,489 hold buffers, -18 ps left) on the shift paths. Those chains were stitched in
name order, so neighbouring flops of a chain sat in different branches of the gated tree. With the
chains stitched by location and by clock branch (``flow/common/scan_stitch.tcl``) the same repair took
1,436 buffers, and 1,720 once the memories moved onto the track grid.

The tree is 266 to 371 ps deep at the slow corner (clock gates and memories on the tree's first level,
gated registers below them), with LVT buffers and clock wires estimated on M5.

Global route
------------

The first global route read no routing layers, since the project's own floorplan stage sets none, and
offered the router every layer up to the pad layer. Set from a hook (``flow/common/pre_grt.tcl``), the
layers M2 to M5 with a 0.5 adjustment left 10,741 overflows after 30 iterations, gathered in the
north-east quarter:

* Half of the north pins stood over the queue's key memory, where only M5 is free. The pins now end 2 um
  west of it (``flow/kvs_lane/pins.tcl``).
* The band below the north pins was full. Global placement now holds it to 40% density
  (``flow/kvs_lane/regions.tcl``).
* Two memories stood half a track off the M4 grid (406 pins off grid, DRT-0418). Every memory now stands
  on the 2.16 um grid where rows and M4 tracks meet.

With those fixes 1,428 overflows were left, and the platform's own adjustment of 0.25 (in place of the
variable's default of 0.5) took the route to none::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        221028    64929      29.38%          0
   M3        309839   157172      50.73%          0
   M4        236765    37177      15.70%          0
   M5        227126    60073      26.45%          0

Repair at global route left +6.9 ps of setup and +10.0 ps of hold.

Detailed route and the first sign-off run
-----------------------------------------

Detailed routing converged from 7,041 violations to none in 23 minutes on 8 threads (11 GB). The first whole
sign-off run ("lane sign-off 1") passed placement, grid, structure apart from one item, equivalence,
crossings, routing, antennas, DRC, LVS, parasitics, clocks, power, IR drop, gate-level simulation,
coverage and mutants, and missed three items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and fix
   * - ``slack`` setup/func/SS
     - -3.3 ps, 2 of 9,025 endpoints
     - ``u_match_buffer/read_pointer[0]`` to ``progress_key[72]``; the flow's repair stopped 5 ps short
       of sign-off. The setup margin of the repair is now 20 ps and the hold margin 15 ps.
   * - ``electrical`` port_buffers
     - 11 ports
     - ``drain_done``, ``head_pop[*]`` and six more met logic directly. Placement now runs
       ``buffer_ports``.
   * - ``structure`` unread_input
     - ``test_mode``
     - The lane has no reset bypass. The input is listed under ``[[allow]]`` with its reason.

Other figures of that run: hold +3.8 ps, clock slew 28.9 ps at TT, port-register skew 34.7 ps at SS
(limit 46.9), static drop 0.36% on VDD and 0.42% on VSS (limit 0.5%), 27.5 mW on the workload at TT (21.6
of it in the memories), 185,024 um of signal wire, 0 router violations. The ``record`` item waits for a
run with ``--record``.

Second pass and sign-off
------------------------

The lane was placed again with port buffers (527 of them) and repaired with the wider margins, and went
through the same stages. Detailed routing again ended with no violations. The second whole run gave
SIGNOFF FAIL only because the pending rows of the items it now passed were still listed. With those rows
removed, the third run ("lane sign-off 3", recorded with ``--record`` in ``runs/signoff.csv``) gave::

   SIGNOFF PASS kvs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 3
   * - Worst setup slack, func SS (ps)
     - -3.3
     - +11.9 (``drain_done`` to ``progress_key[71]``)
   * - Worst hold slack (ps)
     - +3.8
     - +6.4 (``rst_n`` to the unpacker's reset register)
   * - Port-register skew, SS (ps, limit 46.9)
     - 34.7
     - 35.3
   * - Clock latency, mean at SS (ps)
     - not recorded
     - 287
   * - Static drop, VDD / VSS (limit 0.5%)
     - 0.36% / 0.42%
     - 0.36% / 0.41%
   * - Power on the workload, TT (mW)
     - 27.5
     - 27.5
   * - Cell area (um2), utilization
     - 3,428, 57.9%
     - 3,678, 59.9%
   * - Signal wire (um)
     - 185,024
     - 188,860
   * - Line and branch coverage
     - 100%, 99.4%
     - 100%, 99.4%

The routed lane is drawn in ``doc/images/kvs_lane_route.png``, which ORFS's final report stage writes
(``final_routing``). Hold inside the lane has 6.4 ps to spare, against the 4 to 6 ps by which flat timing
can read worse, so the flat run is the judge of the lanes in the top.

Repair margins
--------------

The repair margins of both levels (``flow/common/backend.mk``) rest on the lane's first whole
sign-off run (lane clock tree to sign-off 1), which read setup about 3 ps worse than the flow and left
about 4 ps of hold, and on hold inside a block reading a few ps worse in flat timing than alone.
