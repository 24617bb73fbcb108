Shufflet-KVS integration notes
==============================

Shufflet-KVS is delivered as one hard block, ``kvs_top``, for the key-value SSD controller. It is
436.320 x 218.160 um in ASAP7 and holds four placements of the hardened lane ``kvs_lane``, the top's own
logic and 19 SRAM macros. It runs on ``core_clk`` at 1,067 MHz and ``dma_clk`` at 800 MHz. The formats,
the behaviour at the ports and the host's duties are given in the Shufflet-KVS interface specification,
and the floorplan, clocks and budgets in the Shufflet-KVS design specification.

Pins
----

Pins on the north and south edges are on M5, and pins on the east edge on M6. The LEF gives every pin's
exact place. Page streams enter on the south edge, each group directly under its own lane, lane 0 at the
west. The east pins lie beside the top's strip, north of the lanes.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 32 28

   * - Port
     - Dir
     - Width
     - Side
     - Clock domain
   * - ``core_clk``
     - in
     - 1
     - North, 10 um from the northwest corner
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - North, within 20 um of the northwest corner
     - asynchronous, synchronized to ``core_clk``
   * - ``dma_clk``
     - in
     - 1
     - East, 18 um below the northeast corner
     - clock
   * - ``dma_rst_n``
     - in
     - 1
     - East
     - asynchronous, synchronized to ``dma_clk``
   * - ``pageN_tdata`` (N = 0 to 3)
     - in
     - 64
     - South, under lane N
     - ``core_clk``
   * - ``pageN_tuser``
     - in
     - 1
     - South, under lane N
     - ``core_clk``
   * - ``pageN_tlast``
     - in
     - 1
     - South, under lane N
     - ``core_clk``
   * - ``pageN_tvalid``
     - in
     - 1
     - South, under lane N
     - ``core_clk``
   * - ``pageN_tready``
     - out
     - 1
     - South, under lane N
     - ``core_clk``
   * - ``out_tdata``
     - out
     - 192
     - East
     - ``dma_clk``
   * - ``out_tdest``
     - out
     - 3
     - East
     - ``dma_clk``
   * - ``out_tlast``
     - out
     - 1
     - East
     - ``dma_clk``
   * - ``out_tvalid``
     - out
     - 1
     - East
     - ``dma_clk``
   * - ``out_tready``
     - in
     - 1
     - East
     - ``dma_clk``
   * - ``scan_en``
     - in
     - 1
     - North, east of x = 40 um
     - static in each mode, changed only while the clocks are stopped
   * - ``test_mode``
     - in
     - 1
     - North, east of x = 40 um
     - static
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - 3
     - North, east of x = 40 um
     - ``core_clk``
   * - ``scan_in[3]``, ``scan_out[3]``
     - in, out
     - 1
     - North, east of x = 40 um
     - ``dma_clk``
   * - ``scan_in[27:4]``, ``scan_out[27:4]``
     - in, out
     - 24
     - North, east of x = 40 um
     - ``core_clk``
   * - ``VDD``, ``VSS``
     - inout
     -
     - M9 straps over the whole block
     - supply

The LEF obstructs M1 to M9 over the whole outline, so nothing of the chip can be routed across the
block. The supplies connect only at the M9 straps, as described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift`` and ``capture``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - Northwest corner
     - 937 ps
     - 10 ns
     - 28 ps
     - 10 ps
   * - ``dma_clk``
     - East edge
     - 1,250 ps, asynchronous to ``core_clk``
     - 10 ns
     - 38 ps
     - 10 ps

The insertion delay of ``core_clk`` from its pin to any register must stay within 595 ps, with at most
100 ps of skew over every core register of the lanes and the top. The chip's clock tree is balanced
against the block's pins as described below. Paths between the two clocks exist only in the output FIFO
and its reset handshake, and the constraints bound each crossing wire to the shorter of the two periods,
with no hold check. The periods and clock ratios that the block supports, and when a clock may stop, are
given in the interface specification, Top-level ports.

Port budgets
~~~~~~~~~~~~

The budgets below are fixed by the block's constraints in every mode, with a ``BUFx2_ASAP7_75t_R``
driving every input and 4 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Budget
     - Reference
   * - ``pageN_tdata``, ``pageN_tuser``, ``pageN_tlast``, ``pageN_tvalid``
     - 375 ps input delay on ``core_clk``, minimum 0 ps
     - Mean clock arrival at the block's port registers
   * - ``pageN_tready``
     - 375 ps output delay on ``core_clk``, minimum 0 ps
     - Clock edge at the ``core_clk`` pin, in every mode
   * - ``out_tdata``, ``out_tdest``, ``out_tlast``, ``out_tvalid``
     - 560 ps output delay on ``dma_clk``, minimum 0 ps
     - Mean clock arrival at the block's port registers
   * - ``out_tready``
     - 560 ps input delay on ``dma_clk``, minimum 0 ps
     - Mean clock arrival at the block's port registers
   * - ``core_rst_n``, ``dma_rst_n``
     - At most one period of the reset's own clock from the pin to the registers, no hold check
     - None (the clock latency is ignored)
   * - ``scan_in``, ``scan_out``
     - 40% of the period of the chain's clock (4 ns in ``shift`` and ``capture``), minimum 0 ps
     - Mean clock arrival at the block's port registers
   * - ``scan_en``, ``test_mode``
     - 40% of the ``core_clk`` period, minimum 0 ps
     - Mean clock arrival at the block's port registers

A budget counted from the mean clock arrival assumes that the register on the other side of the port is
clocked at that arrival, so the chip's tree must balance the page-buffer read engine's and the DMA
engine's port registers with the block's. The measured arrivals are given in the next section.

``pageN_tready`` is counted from the clock edge at the ``core_clk`` pin instead. The read engine's
register that takes it is assumed to be clocked at the edge that reaches the block's pin, and
``pageN_tready`` must reach its port within 937 - 28 - 375 = 534 ps of that edge, which leaves 375 ps from
the port to that register. To meet this, each lane drives ``page_tready`` from a port copy of its
``page_ready`` register, placed beside the lane's page pins and clocked from the lane's clock pin by three
buffers apart from the lane's tree. The design specification derives the budget (Clock tree, Budget of
``page_tready``). Sign-off's port check times it from the pin in every mode.

Measured clock figures
~~~~~~~~~~~~~~~~~~~~~~

The figures are those of top route 23, the layout of record (the lane of commit 3ef42c4, the top built
by ``make signoff`` at ce5550f). The insertion and skew come from flat timing of its netlists and
sign-off SPEF, and the mean arrivals, port-register skew, slew and ``page_tready`` from the clocks and
timing checks of top sign-off 37 on the same layout. Each lane clocks its ``page_tready`` port register
from the early branch, at 335.7 to 337.1 ps at SS in flat timing.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Figure
     - SS
     - FF
     - Limit
     - Run
   * - ``core_clk`` insertion, latest lane register
     - 545.5 ps
     - 357.1 ps
     - 595 ps
     - top route 23
   * - ``core_clk`` insertion, latest register of the top
     - 556.7 ps
     - 349.3 ps
     - 595 ps
     - top route 23
   * - ``core_clk`` skew over the lanes and the top, port registers left out
     - 62.2 ps
     - 41.9 ps
     - 100 ps
     - top route 23
   * - ``core_clk`` skew with the four port registers
     - 176.6 ps
     - 93.2 ps
     -
     - top route 23
   * - ``core_clk`` mean arrival at the port registers
     - 490.6 ps
     - 309.6 ps
     -
     - top sign-off 37
   * - ``dma_clk`` mean arrival at the port registers
     - 219.5 ps
     - 120.5 ps
     -
     - top sign-off 37
   * - Port-register skew, ``core_clk``
     - 21.0 ps
     - 13.4 ps
     - 46.9 ps
     - top sign-off 37
   * - Port-register skew, ``dma_clk``
     - 17.3 ps
     - 11.1 ps
     - 62.5 ps
     - top sign-off 37
   * - Clock-pin slew at TT
     - 33.8 ps
     -
     - 60 ps
     - top sign-off 37
   * - ``pageN_tready`` setup from the edge at the pin
     - +51.8 ps (worst of the four)
     - +214.8 ps
     - 534 ps
     - top sign-off 37

The top's trunk balances its registers to the lanes' balanced tree: it aims at the lanes' clock pins plus
the mean late insertion of the lanes' balanced registers, which the lane's slow view session writes
(design review, R25 and R29). ``pageN_tready`` counts from the clock at the pin in every mode, shift and
capture included (design review, R22), because a receiver of the port is clocked from the pin. The
block's limits bind the port to the pin in the same three modes.

Resets
------

``core_rst_n`` and ``dma_rst_n`` are active low and may be asserted and released at any time relative to
the clocks. Each passes a two-flop synchronizer of its own clock and is then a synchronous reset. Both
clocks must run during either reset, because the FIFO's clear handshake needs both sides.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Reset
     - Clock
     - Minimum length
     - Ports
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``dma_clk`` and 21 ``core_clk`` cycles (20 ns)
     - ``pageN_tready`` is 0 from the fifth ``core_clk`` edge after the pin falls at the latest, and 1
       again from the 261st edge after the pin rises at the earliest and the 262nd at the latest, once the
       lane has cleared its version table
   * - ``dma_rst_n``
     - ``dma_clk``
     - 16 ``dma_clk`` and 21 ``core_clk`` cycles (20 ns)
     - ``out_tvalid`` is 0 from the fourth ``dma_clk`` edge after the pin falls at the latest until the
       reset ends, and can stay 0 for a few ``dma_clk`` cycles after that

The minimum length covers both synchronizers, the lanes' registered resets and the FIFO's clear
handshake, 14.4 ns in all at 937 ps and 1,250 ps (design specification, Resets), and the cycle counts
cover them at any ratio of the clocks. After a core reset the version tables hold no entries, and the
host loads them again before the next scan. The outcome of each reset alone, of both
together and of overlapping resets is given in the interface specification, Resets. In ``test_mode`` the
reset pins drive the registers directly, and the tester must hold them static through capture.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
   * - ``capture``
     - 0
     - 1

``scan_en`` also enables every clock gate. Both clocks run at 10 ns (100 MHz) in ``shift`` and
``capture``. The top takes every lane chain to its own ports, so there are 28 chains, none of which
crosses a partition or a clock.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Partition
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - top
     - ``core_clk``
     - 550
     - in phase
   * - 1
     - top
     - ``core_clk``
     - 550
     - in phase
   * - 2
     - top
     - ``core_clk``
     - 548
     - in phase
   * - 3
     - top
     - ``dma_clk``
     - 449
     - inverted
   * - 4 + 6N to 8 + 6N
     - lane N
     - ``core_clk``
     - 721 each
     - inverted
   * - 9 + 6N
     - lane N
     - ``core_clk``
     - 719
     - inverted

The lengths and parities are traced from the final netlists of top route 16 by the scan shift
simulation (``make scan-sim-top``), which shifted a pattern through all 28 chains at 10 ns on both clocks,
with their rising edges aligned, for 977 cycles, and every chain passed. A full load takes 721 shift
cycles, 7.21 us at 100 MHz. The scan insertion report, delivered with the netlist, gives each chain's
flop order.

Power
-----

The supplies are ``VDD`` and ``VSS``, and the LEF's power pins are the block's M9 straps. The analysis
feeds the block through bumps in five rows 50 um apart, centred on the block's height (the south row at
y = 9.08 um). Along a row ``VDD`` and ``VSS`` alternate every 25 um from x = 25 um, and each row starts
with the other rail, the south row with ``VSS``. That gives 42 ``VDD`` and 43 ``VSS`` bumps. Each bump
feeds the straps of its net under its 16 um footprint, and those points are the ideal sources of the drop
analysis. The controller's grid must reach the block at the same points.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - One ``VDD`` and one ``VSS`` strap every
   * - M9
     - vertical
     - 2 um wide, 1 um apart
     - 6.25 um over the whole block
   * - M8
     - horizontal
     - 2 um wide, 1 um apart
     - 12.5 um over the lanes, 6.25 um over the top's strip

Via stacks join the lanes' M5 power pins to the M8 straps. M8 and M9 carry no signals.

The currents below are those of the power check of top sign-off 33 (TT, the testbench's workload run) at
0.70 V. They are estimates, because the macros have only typical views and the register files are
counted at 5.16 mW each (their Liberty view's 4.16 mW and the 1 mW for each 64x64 macro that the
sign-off configuration adds). The activity comes from a run without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Current on each rail
   * - Each lane
     - 27.50 mW
     - 39.3 mA
   * - The top's own cells and register files
     - 23.6 mW
     - 33.7 mA
   * - Block
     - 133.6 mW
     - 190.9 mA

The static drop limit of 2% of each rail is split between the levels: 0.5% inside each lane, measured
from its M5 power pins, and 1.5% from the bump sources to the lanes' pins.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 10 22

   * - Where
     - ``VDD``
     - ``VSS``
     - Share
     - Run
   * - Inside each lane
     - 0.44%
     - 0.47%
     - 0.5%
     - lane sign-offs 12 to 14
   * - Top, at the lanes' pins, with each lane's current spread along its stripes
     - 0.55%
     - 0.92%
     - 1.5%
     - ``make lane-feed-drop`` on top route 16
   * - Top, every other node
     - 1.25% (east register file)
     - 0.97% (a ``dma_clk`` buffer)
     - 1.5%
     - top sign-off 33 (``scripts/drop_picture.py`` on its drop report)
   * - Top, the rows where the analysis lumps each lane's current
     - 5.01%
     - 2.96%
     - 1.5%
     - top sign-off 33

The last row is a known fault of the sign-off analysis. It loads each lane's whole current (39.35 mA) on
one row of the lane's M5 pin stripes at the lane's centre height (y = 79.92 um), which no real lane
draws. Those rows keep the drop check open, and they stand in the pending list as a fault of the tool.
The project's own check ``make lane-feed-drop`` spreads each lane's current along its stripes instead and
stands in for them. The drop in the controller's grid above the bumps comes on top of these figures.

Timing views
------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Content
   * - GDS
     - Final layout after fill and the last ECO
   * - LEF
     - Abstract with pins, obstructions and power pins
   * - Liberty
     - One file for each corner: slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF,
       0.77 V, 0 C)
   * - Netlist
     - Routed and simulation netlists after scan insertion and the last ECO
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - One file for each mode: ``func``, ``shift`` and ``capture``

``make handoff`` collects the views of the layout of record into ``build/handoff`` with a manifest of
SHA-256 sums. The lane's views are delivered for reference only.

The Liberty arcs include the clock insertion to the port registers. They carry no input driver and no
output load, so the chip adds its own. The inputs' setup and hold constraints already carry the block's
5% derates, which ``write_timing_model`` leaves out and the flow puts back, so the chip must not derate
them again. The clock-to-output arcs carry no derate, and the chip derates them as cell delays.

Every output has two ``rising_edge`` arcs from its clock. The first holds the latest arrival and serves
setup. The second is a copy lowered to the earliest arrival, with ``sdf_cond : "EARLIEST"``, and serves
hold. The copy is needed because this OpenROAD's ``write_timing_model`` writes only the latest arrival,
which made hold through the top's views up to 18.3 ps optimistic at SS. OpenSTA keeps two arcs between
the same pins apart only if their conditions differ, so the copy carries the label. It gates nothing,
and no SDF is written from the views.

OpenSTA reads the views as intended: it takes the later arc for setup and the earlier for hold. ``make
views-lane-check views-top-check`` time each level's views against its routed layout port by port, and
in the clean build of commit fbc045c they agree within 0.69 ps (lane) and 0.88 ps (top) at SS, and
0.60 ps and 0.79 ps at FF. Before another tool takes the views, it must be shown to do each of the
following.

* It keeps both arcs between the same pins, rather than merging them or keeping one.
* It takes the later arc for maximum delay and the earlier for minimum delay.
* It reads ``sdf_cond`` as a label, and neither disables the arc for a condition that never holds nor drops
  it for lacking a ``when``.
* It gives every port's worst setup and hold slack within 2 ps of the routed block with its SPEF, as the
  views check does for OpenSTA.

The two reset inputs, which the constraints bound only by a maximum delay, keep their constraints as
written and are left out of the views check. The SRAM macros have only typical Liberty views, so every
timing figure through a macro, in the delivered views too, is an estimate with a 10% derate.

What was not checked
--------------------

* The controller's grid above the bump sources and its share of the drop.
* The chip's clock tree up to ``core_clk`` and ``dma_clk``, and any jitter beyond the stated uncertainty.
* The gate-level four-state run, which fails with X in the lanes 11 cycles after the pages start. Its
  cause is the cell models' pessimism at one register of the lane (the unpacker's ``distance[14]``), whose
  reset ``make xprop-gate-resets`` proves in two-state logic; the run itself still fails.
* The SRAM macros beyond their typical views. The register files are black boxes, taken as their LEF
  pins, in DRC and LVS.
* LVS with devices. ASAP7 has no LVS deck, so sign-off traces the GDS's metal and vias to the cells'
  pins and extracts no device, and at the top the lanes are traced to their pins only.
* Antennas, since the kit has no antenna rules.
* DRC outside the sampled windows. Sign-off runs the deck on 194 of the die's 968 windows. Further draws
  were run on earlier layouts of the top, not on top route 16.
* Electromigration.
* Equivalence with ``scan_en`` at 1. The scan chains are covered by the shift simulation only, and no
  test patterns or fault coverage were generated.
* The clock crossings beyond their structure. Gray coding and data stability are left to the testbench,
  and the ``shift`` mode was not searched.
* The scan outputs after reset in the four-state simulation, which checks them only while ``scan_en``
  is 1.
* Timing views in any tool other than OpenSTA.
