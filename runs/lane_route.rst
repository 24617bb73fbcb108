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

Lane sign-off 9: the ``page_tready`` port copy on an early branch
------------------------------------------------------------------

Flat timing of top route 14 read ``page_tready`` at its port 733.9 to 739.5 ps after the clock edge at the
pin, against 534 ps. The lane clocked its ``page_tready`` flop with the rest of its tree (about 529 ps at
the top), and the flop's inverted output, an inverter, the lane's output buffer and the top's port buffer
took 210 ps more. The RTL now holds a port copy of ``page_ready`` that stores the inverted value, so that
its QN is the port. The lane's flow places it beside the ``page_tready`` pin, ends chain 4 with it, and
after the tree clocks it from three BUFx8 straight from the clock pin:

.. code-block:: text

   port registers: u_unpacker/page_tready_n$_SDFF_PN1_ at (22.734, 1.620)
   early branch: u_unpacker/page_tready_n$_SDFF_PN1_ moved from clknet_leaf_91_core_clk_regs to early_clock_3 behind 3 buffers
   early branch: u_unpacker/page_tready_n$_SDFF_PN1_ clocked at 200.0 ps, mean of 4329 registers 346.2 ps

The lane's budget for the port counts from its own clock pin (610 ps of output delay, derived in the
lane's constraints). The first post-tree estimate, with 660 ps, missed it by 27.2 ps, because the lane's
analysis drives the clock pin from a BUFx2 (37 to 48 ps), which at the top is the trunk's last buffer. The
derivation now takes that out, and the lane was rebuilt from synthesis. Lane sign-off 9 ran on that lane
(commit de06121, a build folder of its own, 8 threads). It passed every check but ``record``, whose recorded
wire length (188,860 um) was that of the lane before the change:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 1.8087e+05, recorded as 1.8886e+05 (within 3.78e+03)
   PASS  clocks       15 of 15 items passed, 180 s
           note: 1 listed registers are not held to the mean arrival
   slack  max  output setup  1  0.032234  page_tready  u_unpacker/page_tready_n$_SDFF_PN1_/QN
   slack  max  setup         0  0.058759  u_unpacker/page_tready_n$_SDFF_PN1_/D
   slack  min  output hold   1  0.058458  scan_out[4]  u_unpacker/page_tready_n$_SDFF_PN1_/QN   (shift, FF)
   slack  min  hold          0  0.198333  u_unpacker/page_tready_n$_SDFF_PN1_/SI                (shift, FF)

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane sign-off 8
     - Lane sign-off 9
   * - Worst setup slack, func SS (ps)
     - +11.9
     - +19.0
   * - Worst hold slack, FF (ps)
     - +6.4
     - +1.1 (``u_table/clear_address[5]`` into table way 1's memory)
   * - ``page_tready`` at the lane's port, from its clock pin (ps, SS)
     - not budgeted from the pin
     - 266.8 against 299
   * - Port-register skew, SS (ps, limit 46.9)
     - 35.3
     - 29.9
   * - Clock slew, TT (ps, limit 60)
     - not recorded
     - 30.8
   * - Power on the workload, TT (mW)
     - 27.5
     - 27.5
   * - Cell area (um2)
     - 3,678
     - 3,619
   * - Signal wire (um)
     - 188,860
     - 180,870

Hold at FF fell to 1.1 ps, on the path from the table's clear counter into a memory pin, whose view is
typical only and carries 10% of derate. It passes, but it is thin.

Lane sign-offs 13 and 14: the lane of top route 16
--------------------------------------------------

``make signoff`` from a clean checkout of commit ba72ffd rebuilt the lane to the same final database,
netlist and parasitics as the lane of record, byte for byte (the GDS differs only in its header's date),
and the same timing views. Lane sign-off 13 (that run) and lane sign-off 14 (its second pass, after the
checkout moved to commits e53e81e and 0afc907, which change no lane file) gave SIGNOFF PASS with 29 checks
and lane sign-off 12's figures: setup +19.0 ps, hold +1.1 ps, 27.5 mW, 3,618.6 um2 of cells and 180,870 um
of wire. The lane's slow view session now also writes the balanced registers' insertion for the top's
trunk (``kvs_lane_insertion.txt``: 218.4 to 281.3 ps, 4,324 registers, the port register left out).

Lane sign-off 15: the lane with reset gates (top route 18), failed on slew at FF
--------------------------------------------------------------------------------

``make signoff`` from a clean checkout of commit 7c938e9 built the lane with a library reset gate in front
of each of its 135 registers whose reset has priority (design review, R30): 20,460 cells after synthesis
(20,681 before). Lane sign-off 15 (``signoff run signoff/kvs_lane.toml`` in that build folder, as soon as
the lane was built) gave SIGNOFF FAIL with 28 checks passed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 59 s
           fail slew/func/FF: 17 pins over; worst u_unpacker/_08715_/B 0.3293 ns (at most 0.32), u_unpacker/_08716_/A2 0.3293 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 60 s
   SIGNOFF FAIL kvs_lane (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The net is a BUFx10 LVT (``place1075``) driving 90 select inputs of the unpacker's window; the flow's own
final extraction reads the same 329 ps at FF. The repair after global routing ran without margins and saw
it under the limit, and no later stage repairs slew. Commit 8fda69b gives that repair 20% of slew and
capacitance margin (the top keeps 30% and 20%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane sign-off 14
     - Lane sign-off 15
   * - Setup / hold (ps)
     - +19.0 / +1.1
     - +14.6 / +6.5
   * - Power on the workload, TT (mW)
     - 27.5
     - 27.7
   * - Cell area (um2)
     - 3,619
     - 3,585
   * - Signal wire (um)
     - 180,870
     - 183,927
   * - Balanced registers' late insertion, slow view session (ps)
     - 218.4 to 281.3 (without derates, read after the derate step)
     - 230.9 to 291.1, mean 262.6

The lane of commit 8fda69b was built once in a build folder of its own, with 6 threads, so not as the
lane of a ``make signoff`` (those pin 8), and signed off there: SIGNOFF PASS with 29 checks, setup
+19.9 ps, hold +6.3 ps, 27.7 mW, 3,585.7 um2 of cells and 183,917 um of wire; its view session wrote a
late insertion of 232.1 to 292.6 ps, mean 263.2. No top was built on it.

Lane sign-off 16: the lane with the well-formed progress bound, failed on setup and drop
----------------------------------------------------------------------------------------

``make signoff`` from a clean checkout of commit c34771f (8 threads, empty build folder) built the lane
with the progress key's well-formed bound: 21,864 cells after synthesis (20,460 before), 4,457 balanced
registers. Lane sign-off 16 (``signoff run signoff/kvs_lane.toml`` in that build folder, with its own
output folder, as soon as the lane was built) gave SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 106 s
           fail setup/func/SS: -0.017314 ns (at least 0), drain_done to u_progress_gate/u_icg/ENA; 1 of 9294 endpoints miss, by 0.01731 ns in all
   FAIL  ir           0 of 2 items passed, 531 s
           fail drop/VDD: 0.57829 % (at most 0.5), 4.05 mV at clkbuf_leaf_5_core_clk (20.25, 65.61)
           fail drop/VSS: 0.514 % (at most 0.5), 3.6 mV at clkbuf_leaf_5_core_clk (20.25, 65.34)
   FAIL  record       12 of 17 items passed, 0 s

``drain_done`` arrives 468.5 ps after the mean clock arrival (its port budget), and synthesis had put it
behind the enable's whole priority chain: an input buffer, a NOR2 with the reset, two AND3 stages, an
AOI221 and the clock gate's 65 ps setup. Commit 1142695 writes the enable as the OR of the clear,
``scan_begin`` and the step term, so that ``drain_done`` meets the gate last (placement setup +65.0 ps
against +9.4 ps).

The drop map has one hot row segment. Every node is under 1.5 mV except the west end of the row at
y = 65.61 um beside the second table way, where a clock buffer 2.9 um from its nearest M5 strap (the
strap west of it lies over the way's halo) draws 27 uA (4.05 mV), and the east ends of the rows beside the
key memory, 4.3 um from a strap (3.0 mV). (The message of commit 1142695 calls the first the east end.) The rows stopped 2 um short of the memories. Commit 1142695
stops them 5 um short of the memories' east and west sides, which leaves every row end within 1.8 um
of a strap. The record check fails because the lane's figures moved from those recorded for the lane of
record (21,860 against 20,681 cells, 3,794.5 against 3,618.6 um2).

The lane's mutants left three survivors in the new logic (lane draw): the record-closed test of stage 3
inverted in the enable, ``record_pending`` never set, and the bound's length mux inverted.

Lane sign-offs 17 and 18: the lane of commit 1142695
----------------------------------------------------

``make final-lane THREADS=6 NUM_CORES=6`` from a clean checkout of commit 1142695, in a build folder of
its own, built the lane with both changes: 21,629 cells after synthesis, 2,918 um2 at the floorplan
(53.3%), +65.0 ps of setup after placement. It was built with 6 threads beside the 8 of top route 19, so
it is not the lane that a ``make signoff`` at 8 threads builds. Lane sign-off 17 passed every check but
the record, whose figures were still those of the lane of record; lane sign-off 18 wrote this lane's
figures to ``runs/signoff.csv`` (``--record``) and gave SIGNOFF PASS with 28 checks
(``runs/lane_signoff_18.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane sign-off 16 (c34771f)
     - Lane sign-off 18 (1142695)
   * - Setup / hold (ps)
     - -17.3 / +8.6
     - +20.6 / +4.8
   * - Static drop, VDD / VSS
     - 0.578% / 0.514%
     - 0.202% / 0.235%
   * - Power on the workload, TT (mW)
     - 27.7
     - 27.7
   * - Cell area (um2)
     - 3,794.5
     - 3,821.1
   * - Signal wire (um)
     - 199,890
     - 198,359
   * - Balanced registers' late insertion, slow view session (ps)
     - 225.8 to 269.5, mean 243.4
     - 226.5 to 271.4, mean 248.9

The worst drop is now 1.41 mV on VDD at ``clkbuf_3_0__f_core_clk_regs`` (37.69, 18.09) and 1.65 mV on VSS
at a delay buffer of the locator memory's clock (62.26, 68.04). The mutant draw of this run is that of
the testbench of commit 1142695; the survivors in the new logic got tests in commit f0f36fa (testbench
run record).

Lane sign-off 19: a tighter budget for head_valid, failed on port-register skew
-------------------------------------------------------------------------------

Top routes 19 and 20 read the merges' loop through the lanes' ``head_valid`` as their worst setup after
the tree (top run record), and the lane's slow view of 1142695 puts ``head_valid`` 454 to 517 ps after
its clock pin. The lane's constraints gave that port 40% of the period at the top, which the lane met
without effort. Commit d42978b asked for the port within a quarter of the period after the mean arrival.
``make final-lane THREADS=6 NUM_CORES=6`` from a clean checkout of d42978b, in a build folder of its own,
placed the lane at +13.8 ps, and lane sign-off 19 passed every check but one:

.. code-block:: text

   FAIL  clocks       14 of 15 items passed, 377 s
           fail port_skew/func/SS/core_clk: 0.053122 ns (at most 0.04685), u_queue/g_partition[0].head[150]$_DFF_P_/CLK at 0.2427, mean 0.2958; 160 of 1429 port registers over
   SIGNOFF FAIL kvs_lane (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The budget did what it was for. The slow view puts ``head_valid[0]`` to ``head_valid[3]`` 398 to 413 ps
after the clock pin (454 to 517 ps before), setup +17.0 ps and hold +10.9 ps. But placement pulled the
queue's head registers toward the north pins, where the lane's clock pin also stands, and 160 of the
lane's 1,429 port registers took a branch of the tree up to 53 ps shorter than the port registers' mean.
The balanced registers' late insertion spread from 226.5 to 271.4 ps to 210.3 to 298.0 ps. Commit
86b662d takes the budget back, so the lane of HEAD is again the lane of lane sign-off 18. A budget for
``head_valid`` needs the head registers' clock held to the port registers' mean as well.

Lane sign-off 20: the head_valid budget again, with the clock gates' subtrees held to the mean
-----------------------------------------------------------------------------------------------

A timing session of our own on lane sign-off 19's clock-tree database (SS, placement parasitics, every
register's clock arrival against the mean of all 4,462) found the cause of its port-register skew in
one subtree, not in placement toward the pins: every one of the 192 registers behind partition 0's head
clock gate sat 49.8 to 54.2 ps before the mean, with 4 ps of spread inside the subtree. The tree's own
latency balancing had inserted 17 delay buffers on its estimate of the delays and left that gate's
subtree early; the next earliest gates' subtrees (a match-buffer entry, partition 0's next registers and
partition 1's head and next registers) lay 17 to 36 ps before the mean.

Commit 3ef42c4 adds ``flow/kvs_lane/gate_balance.tcl`` to the lane's step after the tree, before the
repairs. For each clock gate with at least 8 registers behind it, it measures the subtree's mean arrival
against the mean of all registers and, while the subtree lies more than 20 ps early, puts a BUFx4 (LVT)
at the gate's output and measures again (at most four). It never moves a subtree past the mean. The
same commit puts back the budget of d42978b (``head_valid`` within a quarter of the period).

``make final-lane THREADS=6 NUM_CORES=6`` ran from the tree on, in a build folder that holds lane sign-off
19's stages up to placement (the same RTL, constraints and flow up to that stage):

.. code-block:: text

   gate balance: u_match_buffer/g_entry\[0\].u_entry_gate/u_icg: 198 registers from 308.7 to 333.4 ps behind 1 buffers, mean of all 340.1 ps
   gate balance: u_queue/g_partition\[0\].u_head_gate/u_icg: 192 registers from 287.1 to 337.3 ps behind 2 buffers, mean of all 342.3 ps
   gate balance: u_queue/g_partition\[0\].u_next_gate/u_icg: 192 registers from 321.8 to 346.5 ps behind 1 buffers, mean of all 343.4 ps
   gate balance: u_queue/g_partition\[1\].u_head_gate/u_icg: 192 registers from 321.7 to 346.4 ps behind 1 buffers, mean of all 344.4 ps
   gate balance: u_queue/g_partition\[1\].u_next_gate/u_icg: 192 registers from 321.4 to 345.6 ps behind 1 buffers, mean of all 345.5 ps
   gate balance: 6 buffers at 18 clock gates

(These arrivals are the flow's own, with the flow's SDC and its margins, so they lie above sign-off's.)
Lane sign-off 20 (``signoff run signoff/kvs_lane.toml`` on that build) gave SIGNOFF PASS with 29 checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane sign-off 18 (1142695)
     - Lane sign-off 19 (d42978b)
     - Lane sign-off 20 (3ef42c4)
   * - Setup / hold (ps)
     - +20.6 / +4.8
     - +17.0 / +10.9
     - +18.5 / +10.5
   * - Port-register skew, func SS (ps, limit 46.85)
     - 19.6
     - 53.1
     - 18.5
   * - Clock skew, SS (ps)
     - 127.8
     - 158.1
     - 148.2
   * - ``head_valid`` after the clock pin, slow view (ps)
     - 453 to 508
     - 398 to 413
     - 399 to 413
   * - Static drop, VDD / VSS (limit 0.5%)
     - 0.202% / 0.235%
     - 0.362% / 0.480%
     - 0.359% / 0.476%
   * - Power on the workload, TT (mW)
     - 27.7
     - 27.8
     - 27.8
   * - Cell area (um2)
     - 3,821.1
     - 3,848.6
     - 3,843.7

The drop is the weak figure of this lane: 3.33 mV (0.476%) on VSS and 2.51 mV on VDD, both at
``u_queue/delaybuf_3_core_clk`` (62.26, 101.0), a delay buffer of the tree's own balancing, in the same
column as lane sign-off 18's worst VSS node (62.26, 68.04), and lane sign-off 19 read the same node at
0.480%. It passes, with 0.024% to spare; the budget, not the balancing, moved it.

``make signoff THREADS=8`` for top route 22 then ran the lane's sign-off again on the same lane (lane
sign-off 21, ``runs/lane_signoff_21.txt``): SIGNOFF PASS with 29 checks and lane sign-off 20's figures.
Its figures went into ``runs/signoff.csv`` by ``signoff run signoff/kvs_lane.toml --only
slack,power,routing,size,placement --record`` on the same build (those checks passed again). This lane is
the lane of record.
