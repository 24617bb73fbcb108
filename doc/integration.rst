Shufflet-KVS integration notes
==============================

Shufflet-KVS is delivered as one hard block, ``kvs_top``, for the key-value SSD controller. It contains four
placements of the hardened lane ``kvs_lane`` and the top's own logic, in ASAP7 with 19 SRAM macros. Its
ports, formats and behaviour are given in the Shufflet-KVS interface specification, and its floorplan,
clocks and budgets in the Shufflet-KVS design specification.

Views
-----

The Makefile builds every view from the checkout (``make abstract-lane``, ``views-top``, ``final-lane`` and
``eco-top``). The lane's views are used inside the top and are delivered for reference.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - View
     - ``kvs_lane``
     - ``kvs_top``
     - Content
   * - GDS
     - yes
     - yes
     - Final layout after fill
   * - LEF
     - yes
     - yes
     - Abstract with pins, obstructions and power pins
   * - Liberty
     - yes
     - yes
     - One file for each corner: SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C), each written
       alone. Port arcs include the clock insertion to the port registers, no input driver and no output
       load, so the integrating level adds its own drivers and loads. The inputs' setup and hold
       constraints carry the level's 5% derates (``write_timing_model`` leaves them out, and
       ``flow/common/view_derates.tcl`` puts them back); the clock-to-output arcs do not, since the
       integrating level derates them as cell delays. Every output has two clock-to-output arcs: the
       latest arrival, which setup reads, and a copy with ``sdf_cond : "EARLIEST"`` holding the earliest
       arrival, which hold reads (``flow/common/view_min_arcs.tcl``); a tool that merges arcs by
       condition must keep both. ``make views-lane-check views-top-check`` time each level's views
       against its routed layout, port by port: within 0.91 ps at SS and FF.
   * - Netlist
     - yes
     - yes
     - Verilog after scan insertion and the last ECO
   * - SPEF
     - yes
     - yes
     - Extracted parasitics of the routed level
   * - SDC
     - yes
     - yes
     - One file for each mode: ``func``, ``shift`` and ``capture``

The SRAM macros have only typical Liberty views. Every timing figure that passes through a macro, in the
delivered Liberty views too, is an estimate with a 10% derate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Pin location
     - Period in ``func``
     - Period in ``shift`` and ``capture``
   * - ``core_clk``
     - Northwest corner
     - 937 ps
     - 10 ns
   * - ``dma_clk``
     - East edge
     - 1,250 ps, asynchronous to ``core_clk``
     - 10 ns

The insertion delay of ``core_clk`` from its pin to the registers is at most 595 ps, with at most 100 ps
of skew, and the chip's clock tree is balanced against it. The clock tree run of the top gives the
measured figure.

``core_rst_n`` and ``dma_rst_n`` are active low and may be asserted and released at any time relative to
the clocks. Each must be held low for at least 20 ns, and both clocks must run during a reset. After a core
reset each lane clears its version table for 256 cycles, and ``pageN_tready`` stays 0 until the clear is
done. The outcome of each reset, alone and together, is given in the Shufflet-KVS interface
specification, section Resets.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget
   * - ``pageN_tdata``, ``pageN_tuser``, ``pageN_tlast``, ``pageN_tvalid``
     - 375 ps input delay on ``core_clk``, minimum 0 ps
   * - ``pageN_tready``
     - 375 ps output delay on ``core_clk``, minimum 0 ps
   * - ``out_tdata``, ``out_tdest``, ``out_tlast``, ``out_tvalid``
     - 560 ps output delay on ``dma_clk``, minimum 0 ps
   * - ``out_tready``
     - 560 ps input delay on ``dma_clk``, minimum 0 ps
   * - Every input
     - Driven by ``BUFx2_ASAP7_75t_R``
   * - Every output
     - Load of 4 fF

Budgets count from the mean clock arrival at the block's port registers. ``pageN_tready`` is also
budgeted from the clock edge at the pin, as the design specification derives in section Budget of
page_tready.

Power
-----

The top's supplies are ``VDD`` and ``VSS`` on M8 and M9 meshes. The design is analysed with a source every
50 um on each rail, each feeding the M9 straps under a 16 um bump footprint, and the controller's grid
must reach the block at those points. The bumps stand in rows 50 um apart, centred on the block's height,
with ``VDD`` and ``VSS`` alternating every 25 um from x = 25 um, and each row starts with the other rail
(the south row with ``VSS``). ``signoff/kvs_top_bumps.toml`` lists the feed points. The block takes 2%
static drop of each rail, 1.5% from the sources to the lanes' power pins and 0.5% inside each lane. The
drop in the controller's grid above the sources comes on top of it. The plan estimated 68 mW for the
block (15 mW for each lane and 8 mW for the top); sign-off measures 133.7 mW at the typical corner on the
workload (top sign-off 16), with each lane at 27.6 mW and each register file at 5.2 mW.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Function
   * - ``scan_en``
     - 1 in ``shift``, 0 in ``func`` and ``capture``. Also enables every clock gate.
   * - ``test_mode``
     - 1 in ``shift`` and ``capture``, 0 in ``func``. The reset pins drive the resets directly.
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - 28 chains of at most 800 flops, in the order below

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
   * - 0 to 2
     - The top's own chains
     - ``core_clk``
   * - 3
     - The top's own chain
     - ``dma_clk``
   * - 4 + 6N to 9 + 6N
     - Lane N, six chains
     - ``core_clk``

The split of the top's four chains between the clocks is planned and is fixed by the scan insertion. The
scan insertion report, delivered with the netlist, gives the length, the flop order and the inversion
parity of every chain. Both clocks run at 10 ns in ``shift`` and ``capture``.

Host duties
-----------

The block relies on the host and the page-buffer read engine for the following.

* Every lane receives SCAN_BEGIN and SCAN_END for each scan, in the same order of scans on every lane. A
  lane that misses SCAN_END keeps the scan from ending on every partition.
* The records of each lane's scan arrive in ascending key order, as keys are ordered in the interface
  specification.
* A table entry is loaded with TABLE_WRITE only where no other live key of the scan shares its bucket and
  tag.
* After a core reset the lanes clear their tables for 256 cycles and the tables hold no entries. The host
  loads its entries again before the next scan.
* ``out_tready`` may be held low for any time, and the block stops without loss.

The end-of-scan beat and its status are described in the interface specification, section Output stream
and end of scan.

Sign-off
--------

Each level (``kvs_lane`` and ``kvs_top``) is signed off on its own by the sign-off command. It covers the
testbench on RTL and netlists, equivalence, crossings between the clocks, setup and hold in every mode at
the slow and fast corners with extracted parasitics and 5% OCV, port budgets, electrical limits, placement,
routing, the power grid, static IR drop, DRC and LVS. The project's own checks add the scan shift
simulation through every chain, the four-state reset simulation, flat timing across the hierarchy, the cell
list and the Vt mix.

The sign-off status of each level, and the measured figure of each target, are given in the README.

The sign-off leaves the following to integration.

* The controller's grid above the bump sources and its share of the IR drop.
* The chip's clock tree up to ``core_clk`` and ``dma_clk`` and the jitter that it adds beyond the stated
  uncertainty.
* Silicon behaviour of the SRAM macros, whose views are typical only.
