Shufflet-KVS design specification
=================================

Shufflet-KVS is the key-value scan accelerator of the key-value SSD controller. Four identical scan lanes
(``kvs_lane``, placed as ``u_lane0`` to ``u_lane3``) each take a 64-bit AXI4-Stream of key-sorted flash
pages from the page-buffer read engine. A lane unpacks the records, hashes the first eight key bytes to
pick an output partition and a table bucket, and drops every record that lies outside the scan's key range
or is superseded in its live-version table. It queues each match by partition. The top (``kvs_top``)
merges the lanes' queue heads for each partition in key order and sends the entries through a two-clock
FIFO onto one 192-bit AXI4-Stream for the host DMA engine.

The block is closed on ASAP7 at 1,067 MHz. It holds about 109,000 cells and 19 SRAM macros. The lane is
hardened once and placed four times, at about 20,700 cells and four macros each. The top holds about
26,500 cells and three macros. These are the synthesized counts at four partitions. The plan had
estimated 24,000 cells a lane and 16,000 at the top, and the merges' 24 compares of 134 bits, at about
480 cells each, account for most of the top's difference. The number of output partitions is the parameter
``PARTITIONS`` (written P below), 4 by default and 2 to 6 accepted.

Formats, ports, behaviour at the ports, the outcome of colliding requests and the behaviour under reset are
given in the Shufflet-KVS interface specification. This document gives the structure, the memories, the
clocks, the floorplan and the budgets that implement it. Figures marked as estimates are the plan's and
are replaced by measured ones from the runs named with them.

Lane
----

A lane contains the following units, one module for each.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``kvs_page_unpacker``
     - Skid register and 32-byte window. Extracts one record header and key each cycle at any byte
       offset, skips values and separates configuration packets.
   * - ``kvs_config``
     - Decodes configuration packets, holds the key range and the scan state, counts format errors.
   * - ``kvs_crc32c``
     - The two CRC32C trees (hash and tag), one cycle each.
   * - ``kvs_range_check``
     - Two 132-bit compares of {key, length} against the scan's bounds.
   * - ``kvs_version_table``
     - Two table ways in two ``fakeram_256x64``, lookup, TABLE_WRITE and the 256-cycle clear.
   * - ``kvs_match_buffer``
     - Four matches in decision order between the decision and the queue.
   * - ``kvs_partition_queue``
     - Queue memory in one ``fakeram_256x128`` (key) and one ``fakeram_256x64`` (locator and sequence),
       a region of ``256 / P`` entries for each partition, and a next and a head register for each
       partition.
   * - Wrappers
     - ``kvs_sram_256x64``, ``kvs_sram_256x128``, ``kvs_clock_gate`` and ``kvs_sync``.

The smallest record is 9 bytes, so at most one record starts in each 8-byte beat and the lane takes one
record a cycle. The unpacker loop (window offset, header lengths and next offset) closes in one cycle.
Records then pass the stages below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Cycles
     - Work
   * - Unpack
     - 2
     - Window, record header and key at the record's byte offset.
   * - CRC and range
     - 1
     - Hash and tag CRC32C, both range compares.
   * - Table read
     - 1
     - Both ways read at the bucket.
   * - Decision
     - 1
     - Tag and sequence compare with each way, range result, scan state.
   * - Match buffer
     - 1 or more
     - Holds a match until the unpacker has passed the record's last byte and the queue port is free.
   * - Queue write
     - 1
     - Writes the entry into its partition's region.

TABLE_WRITE and TABLE_CLEAR pass the table stage in stream order with the lookups, so a record always sees
every table packet ahead of it without a bypass. A match waits in the match buffer until its record's last
byte has been accepted, because only then is the record known not to be malformed. No later record can be
decided before that point, so the wait costs no throughput.

The progress key rises to a key only once its record has closed well-formed, because the order rule does
not bind a malformed record and its key may stand above the lane's later records. It follows the oldest
match in stages 1 to 3 or the match buffer that has closed well-formed. With none, it takes
``bound_key``, the key of the last record at or above the low bound that closed well-formed, which loads
at the record's close. Records close in order, and a record closes before the unpacker hands over the
next one, so at most one record is open and stage 1's key register still holds it at its close.

The queue memory has a single port and takes either one match write or one refill read each cycle. A
refill read takes the port first, and a match write takes it once the match buffer holds three or more
matches. Without that rule refill reads of a busy merge could hold the port for hundreds of cycles and
stall a lane whose regions have room. A head whose next register is empty loads straight from the
memory's read data, so one lane can supply a merge with consecutive entries every two cycles.

Top
---

The top contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``kvs_merge``
     - One for each partition. Compares the four lanes' offers, pops the winner and holds it in an
       output register. Two-cycle loop.
   * - ``kvs_fifo_writer``
     - Round robin among the merges, one FIFO write a cycle, the end-of-scan beats and ``drain_done``.
   * - ``kvs_async_fifo``
     - 64 entries of 192 bits in three ``fakeregfile_64x64`` (write on ``core_clk``, read on
       ``dma_clk``), a 64 x 4 flop array for ``tdest`` and ``tlast``, and Gray pointers through
       ``kvs_sync``.
   * - ``kvs_out_stream``
     - Output register and skid on ``dma_clk``, an open flag for each ``tdest`` and the aborted end-of-scan
       beats.
   * - ``kvs_reset_ctrl``
     - Reset synchronizers of both clocks, the FIFO clear handshake and a registered ``rst_n`` for each
       lane.
   * - Wrappers
     - ``kvs_regfile_64x64``, ``kvs_clock_gate`` and ``kvs_sync``.

Merge loop
~~~~~~~~~~

The merge loop starts at a lane's head registers, crosses into the top and returns within two cycles. In
the first cycle the four offers of a partition leave the lanes' head registers and pass six pairwise
132-bit compares of {key, length} into registers of the top. In the second cycle the merge decides the
winner from the compare results and the offer kinds and drives ``head_pop`` of the winning lane. The
winner's 192 bits pass a 4:1 multiplexer into the merge's output register at the same edge.

``head_pop`` is not registered at the lane's edge. The lane's head register loads from its next register
at the edge where ``head_pop`` is 1, and only a registered copy of ``head_pop`` starts the refill read of
the next register. Registering ``head_pop`` at the edge would make the loop three cycles long. The second
cycle therefore crosses the lane boundary twice, and the lane's constraints split it between the top's
decision, the wire back to the lane and the head register's load enable. The split is set from the top's
first placement.

In the first cycle the lane's constraints give its head outputs 40% of the period at the top, except
``head_valid``, which selects every compare's operands and must leave the lane within a quarter of the
period after the mean clock arrival. At the top the head bus's buffering and the compares take about
660 to 690 ps after the lane's ``head_valid`` port (top routes 19 and 20), so the lane's part decides
whether the loop closes: with ``head_valid`` 453 to 508 ps after the lane's clock pin the top read
-25.3 ps after its tree (top route 20), and with 399 to 413 ps +39.9 ps (top route 22).

Memories
--------

The block uses 19 macros, four in each lane and three in the top.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 10 42

   * - Macro
     - Size (um)
     - Each lane
     - Top
     - Use
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3
     -
     - Two table ways. Queue locator and sequence.
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     -
     - Queue key.
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     -
     - 3
     - Output FIFO, 64 bits of the entry each.

Every macro has its signal pins on M4 along its west edge (in R0) and its power pins as M4 stripes across
it, and it obstructs M1 to M4. Each has only a
typical Liberty view (0.7 V, 25 C), with 218 ps from clock to output and 50 ps setup and hold. Timing to
the macros therefore carries a 10% derate at every corner, and every timing and power figure that rests
on them is an estimate. The shipped simulation models of the 256x64 and 256x128 macros OR new data into the
old word, and the regfile's model has other ports. Each wrapper therefore carries the project's own model
with plain overwrite.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Period in func
     - Period in shift and capture
     - Source
   * - ``core_clk``
     - 937 ps (1,067 MHz)
     - 10 ns
     - Northwest corner. A quarter of the page buffer's 4,266 MT/s LPDDR4X rate, rounded to the faster
       period.
   * - ``dma_clk``
     - 1,250 ps (800 MHz)
     - 10 ns
     - East edge. Asynchronous to ``core_clk``.

Each mode holds the test inputs by case analysis.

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

Paths between the two clocks exist only at the FIFO. They start at the Gray pointers, the ``tdest`` and
``tlast`` flop array and the reset handshake, and end at ``kvs_sync`` or at the read multiplexer. They carry
a maximum delay of one ``core_clk`` period with hold removed, which keeps every bit of a pointer within one
cycle of the others at the receiving synchronizer. The flop array is read only after its pointer has passed
the synchronizer, at least two ``dma_clk`` cycles after the write.

Resets
------

The behaviour of each reset, alone and together, and the minimum length of 20 ns are given in the
Shufflet-KVS interface specification, section Resets. Each asynchronous reset passes a two-flop
synchronizer in its own domain and is then used as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The lanes take a registered ``rst_n`` from ``kvs_reset_ctrl``.

The minimum length covers every step below. The steps are added even where they overlap in time, to
keep the figure an upper bound.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Cycles
     - Time (ns)
   * - Synchronizer of the slower clock, two stages and one cycle for an edge that just misses
     - 3 ``dma_clk``
     - 3.75
   * - Registered ``rst_n`` in the top and the lane's reset register
     - 2 ``core_clk``
     - 1.87
   * - FIFO clear handshake, request and acknowledge through the other side's synchronizers
     - 3 ``dma_clk`` and 3 ``core_clk``
     - 6.56
   * - Clear of the pointers and pointer synchronizers, one cycle on each side
     - 1 ``dma_clk`` and 1 ``core_clk``
     - 2.19
   * - Total
     -
     - 14.4

A reset of 20 ns (16 ``dma_clk`` cycles, 21 ``core_clk`` cycles) leaves 5.6 ns of margin. Both clocks must
run during a reset, because the handshake needs both sides.

``kvs_out_stream`` keeps its open flags, and a core reset's duty to send the aborted end-of-scan beats,
through a DMA reset alone, since that reset changes nothing that the host has taken. Both are cleared only
when the DMA reset comes while the core's in-reset flag, synchronized to ``dma_clk``, is up. The duty is
set when that flag rises and falls due at the DMA side's next FIFO clear. When that clear came first, as
when the core reset falls while an earlier DMA reset's handshake is still open, the duty falls due once
the DMA side is released.

In the lanes, each register whose synchronous reset has priority over its enable is synthesized as a
plain flip-flop behind one library gate that the reset alone decides: an AND2 for a reset to 0, a NAND2
of the inverted next state for a reset to 1 (``flow/common/reset_gates.v``, mapped by
``flow/common/synth.tcl`` ahead of the flow's flip-flop mapping; 135 registers a lane). Without it, logic
optimization merged the reset into the next-state logic, and in the gate-level four-state simulation the
unpacker's ``distance[14]`` stayed unknown through reset: its reset reached D only through gates that
reconverge on its own unknown output (design review, R30). ``scripts/check_reset_gates.py`` holds every
such register of the synthesized lane to its gate. The top's 79 such registers (the FIFO's
``stage_data``) keep the flow's mapping, since the gate-level run leaves none of the top's registers
unknown at the end of reset.

Floorplan
---------

The die is 2:1, width to height. The four lanes stand in a row along the south edge, ``u_lane0`` at the
west, all in R0, with plain channels of 8 um between them (the limit is 12 um). Each lane's page pins lie
on its south edge directly above the top's own page pins for that lane. The page streams therefore run
straight north through a 5 um south margin, which holds the port buffers on their own rails. The top's
logic is a strip along the north edge over the full width. Merge p sits above lane p at four partitions
and the merges are spread evenly otherwise. A 4 um border on the west, north and east edges holds the
top's pins.

The FIFO macros stand in a row at the east end of the strip in R0, with their pins facing west and a pin
channel of 10 um west of each. The FIFO writer and the ``dma_clk`` logic (read pointer, output register
and skid) are placed west of the row. ``out_`` runs east over the macros on M6 to the east-edge pins, with
about 650 ps of slack (1,250 - 560 - 38 ps).

Inside a lane the data flows from south to north. The two table ways are stacked at the lower west edge in
MY with their pins facing east. The queue macros (256x128 and 256x64) are stacked at the upper east edge in
R0 with their pins facing west. Both stacks are flush with the core edge. The table stack is 84 um high and
the queue stack 126 um.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 15 15 70

   * - Level
     - Edge
     - Pins
   * - Lane
     - South
     - ``page_tdata``, ``page_tuser``, ``page_tlast``, ``page_tvalid``, ``page_tready``
   * - Lane
     - North
     - ``core_clk`` at the middle, ``rst_n``, ``head_entry``, ``head_valid``, ``queue_empty``,
       ``head_pop``, ``progress_key``, ``progress_length``, ``progress_done``, ``scan_id``,
       ``error_count``, ``drain_done`` and the test pins, on M5 and M3
   * - Top
     - South
     - ``page0_`` to ``page3_``, each group below its lane in lane order
   * - Top
     - East
     - ``dma_clk``, ``dma_rst_n``, ``out_tdata``, ``out_tdest``, ``out_tlast``, ``out_tvalid``,
       ``out_tready``
   * - Top
     - North
     - ``core_clk`` and ``core_rst_n`` at the northwest corner, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``

A lane's north edge carries 195 pins for each partition and 183 others, 963 at four partitions and 1,353
at six. With pins on every second track of M5 (96 nm) and M3 (72 nm) the edge holds 24 pins a
micrometre. Leaving out the width of the queue stack, an 86 um lane holds about 1,680 pins and a 100 um lane
about 2,020.

Crossing the middle
~~~~~~~~~~~~~~~~~~~

The strip's height, and through the 2:1 outline the lanes' shape, follows from the wires that cross the
die's vertical centre line. Lanes route only to M5, so over the lanes only M6 carries these wires. In the
strip, the margins and the border, M2, M4 and M6 carry them. M8 carries power only.

.. list-table:: Wires crossing the middle
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Wires
     - Count at P = 4 / 6
   * - Head buses. Each lane's bus for one partition is 195 wires (192 entry bits, ``head_valid``,
       ``queue_empty``, ``head_pop``), and two lanes of every merge lie across the middle.
     - 390 x P
     - 1,560 / 2,340
   * - Progress keys, 134 wires a lane, each crossing once. Lane 0's ``scan_id``, the two west lanes'
       ``error_count`` and ``drain_done`` to the writer.
     - 586
     - 586 / 586
   * - Merge outputs of the west half of the merges to the writer, 194 wires each (192 bits, valid and
       ready).
     - 97 x P
     - 388 / 582
   * - Total
     -
     - 2,534 / 3,508

The horizontal tracks come from the platform's track definitions.

.. list-table:: Horizontal tracks
   :header-rows: 1
   :widths: 15 45 20 20

   * - Layer
     - Track rule
     - Tracks per um
     - Where counted
   * - M2
     - Seven tracks in each 270 nm cell row (36 nm pitch, 45 nm at the row edges)
     - 25.9
     - Strip, margin, border
   * - M4
     - 48 nm pitch
     - 20.8
     - Strip, margin, border
   * - M6
     - 64 nm pitch, less 5% for the power grid's via stacks (estimate)
     - 14.8
     - Everywhere

Note that the LEF pitch of M2 (36 nm) alone would give 27.8 tracks a micrometre. The platform's track file
places seven tracks in each cell row instead, so 25.9 is used. The clock trunk takes about 10 M6 tracks
(estimate). With the strip height s and the lane height h, the tracks across the middle number
61.6 (s + 9) + 14.8 h - 10, where 9 um are the south margin and the north border.

The strip is sized so that the crossing uses at most 65% of these tracks. The strip's own cells use M2 for
their pins, so each planned size is also checked with M2 counted at half.

.. list-table:: Crossing use (estimates)
   :header-rows: 1

   * - P
     - Strip (um)
     - Lane (um)
     - Tracks
     - Use
     - Use, M2 at half
     - Smallest strip at 65%, M2 full / half (um)
   * - 4
     - 37
     - 86 x 141
     - 4,921
     - 52%
     - 59%
     - 19 / 27
   * - 6
     - 80
     - 100 x 126
     - 7,349
     - 48%
     - 57%
     - 45 / 62

At four partitions the strip also holds the 28 um FIFO macros with their halo, so it is not reduced below
the planned 37 um. The routed top disproved the estimate: at 37 um its global route ended with 94,115
overflows on M2, M4 and M6, because the merges gather near the middle of the strip and the head buses
and the compare logic there need the horizontal tracks of a small part of the die, not the average
across the middle. With the strip at 58.32 um the same route left 2,223, all of it on the one cut
through the strip's middle that every head bus and the merges' outputs cross. With 0.15 of global-route
adjustment on M4 to M7 (which carry no cell pins), 58.32 um left 627 and 64.8 um left 20. The strip is
therefore 64.8 um (the 66 um asked for, rounded down to the 2.16 um grid), and the crossing estimate
above is kept only as the record of the plan.

Lane and die size
~~~~~~~~~~~~~~~~~

Lane utilization counts standard cells and macros over the lane's core, as OpenROAD's floorplan does, and
starts at 53%. The lane's core area is therefore (cell area + 3,511 um2) / 0.53, where 3,511 um2 is the area
of the four macros. The cell area comes from the synthesized netlist. At the RTL freeze the synthesized lane had
2,781 um2 of cells at four partitions, which gave a core of 11,872 um2. The floorplan rounds the lane to whole rows
and tracks that line up with the top's, 85.536 x 146.880 um with a core of 12,066 um2 (52.1% at the
floorplan stage, 52.5% with the taps). The progress key's well-formed bound (a 133-bit register
and its logic) brings the synthesized lane to 2,918 um2 and the same outline starts at 53.3%
(commit 1142695), within the floorplan check's point of 53%.

The lane's width w and height h then follow from the outline. The die is 4w + 32 um wide (four lanes,
three 8 um channels and the border) and h + s + 9 um high, and its width is twice its height. With
w h equal to the core area A this gives h\ :sup:`2` + (s - 7) h - 2A = 0.

The table gives the plan's estimates. At four partitions the built die is 436.320 x 218.160 um with
8.208 um channels, a 6.48 um south margin, a 64.8 um strip, and margins of 34.56 um at the west and 34.992 um at the east (earlier
builds had a 36.72 um strip in a 380.160 x 190.080 um die and a 58.32 um strip in a 423.360 x 211.680 um
die).

.. list-table:: Lane and die (estimates)
   :header-rows: 1

   * - P
     - Lane core (um2)
     - Strip (um)
     - Lane (um)
     - Die (um)
   * - 4
     - 12,100
     - 37
     - 86 x 141
     - 375 x 188
   * - 6
     - 12,600
     - 80
     - 100 x 126
     - 431 x 215

The outlines were frozen with the RTL and are written as fixed figures in the floorplan scripts, so that a
few cells more or less after the freeze cannot move them.

.. list-table:: Frozen outlines
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Derivation
   * - ``kvs_lane``
     - 85.536 x 146.880
     - 12,564
     - The core for 53% utilization of the frozen netlist ((2,781 + 3,511) / 0.53 = 11,872 um2), with
       1.08 um core margins and h = 2w - 25 (w = 85.13, h = 145.26 um), rounded up to 0.432 um across
       and 2.16 um up. The floorplan then reads 52.1%.
   * - ``kvs_top``
     - 436.320 x 218.160
     - 95,188
     - A 6.48 um south margin, the lane and a 66 um strip, rounded down to 2.16 um, and twice as wide.
       Four lanes and three 8.208 um channels take 366.768 um, which leaves 34.56 um at the west and
       34.992 um at the east.

The cell limits of the sign-off configuration (48,000 for a lane and 32,000 at the top) are ceilings at
twice each level's planned size, since synthesis settings alone move a count by about half.

Clock tree
----------

``core_clk`` enters at the northwest corner. The top builds a balanced trunk on M6 and M7 from the pin to
the middle of the strip, and from there an H to four taps. Each tap lies above one lane's clock pin at the
middle of its north edge. The path from the pin to the farthest tap is about 350 um (estimate). The top's
own registers hang on the same trunk, delayed to match the lanes' inner insertion. ``dma_clk`` has a small
tree of its own at the east end for the FIFO's read side and the output logic. No flip-flop, latch or
clock gate is SLVT.

The insertion delay of ``core_clk`` must stay within 595 ps of its pin, and the skew over every core
register of the lanes and the top within 100 ps. The ``page_tready`` budget below sets the page port
registers at about 380 ps, so with the skew limit no core register may be later than 480 ps.

.. list-table:: Insertion budget of ``core_clk`` at the slow corner (estimates)
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget (ps)
   * - Trunk, pin to the lanes' clock pins
     - 250
   * - Lane tree to the page port registers
     - 130
   * - Lane tree to the latest register
     - 230
   * - Latest core register
     - 480
   * - Margin to the 595 ps limit
     - 115
   * - Skew over every core register
     - at most 100

The measured insertion and skew come from the clock tree run of the top.

As built (``flow/kvs_top/clock_trunk.tcl``), the trunk has a buffer at the pin, two SLVT stages down
and east along the strip 12 um above the lanes (at most 90 um a stage), a driver at the H's middle,
one for each half, and a tap 6 um above each lane's clock pin: six stages and about 400 um from the pin
to each lane. The layers are the router's (M4 to M7 for clocks), not M6 and M7 alone. The top's
registers hang on two branches built by the stock tree builder: the 37 registers west of x = 250 um
(the merges' compare registers, which the lanes' head pins draw west) behind a root of their own, and
the rest behind a root in the middle of the strip. A delay chain from the H's middle to each root is
set, one stage at a time and then by its last two stages' masters, so that the main branch sits on
average at the lanes' pins plus the mean late insertion of the lane's balanced registers, which the
lane's slow view session writes with the SDC's derates (``kvs_lane_insertion.txt``; 262.6 ps on top
route 18), and the west branch 20 ps later, since it captures the lanes' head outputs. Until commit
c8b4ba4 the session wrote that insertion without derates and the trunk aimed at the midpoint of its
spread, less 5 ps, and flat timing of top route 16 found the top's registers 27.4 ps before the lanes'
at SS and 30.5 ps at FF (design review, R29). The FIFO's write clocks stay off the builder's net and hang
behind a buffer fed one level above the nearest leaf. The lane's tree is longer than the 230 ps
budgeted, so the margin is smaller than planned. In flat timing of the routed design (top route 14
after the ECO stage, top sign-off 26, slow corner) the lanes' registers are reached by 541.6 ps and the
top's by 506.8 ps, with 84.5 ps of skew (top route 12, the layout of record before: 534.4 ps, 505.6 ps
and 70.4 ps). An earlier view that carried about 42 ps of the input driver
on the clock had put the top's registers 12 ps after the lanes' (547.2 ps, 87.7 ps of skew, top
route 9).

Inside a lane the stock tree builder builds one subtree behind each clock gate and balances the
subtrees on its own estimate of the delays. Measured after the tree, that estimate can leave a whole
subtree early: behind partition 0's head gate, 192 port registers sat about 52 ps before the lane's mean
arrival at SS (lane sign-off 19), over the port-register skew limit of 5% of the period. The lane's flow
therefore measures each gate's subtree against the mean of all its registers after the tree
(``flow/kvs_lane/gate_balance.tcl``) and puts clock buffers at the output of a gate whose subtree lies
more than 20 ps early, one at a time, until it lies within 20 ps. It never moves a subtree past the mean.

Budget of ``page_tready``
~~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the clock edge at the pin, ``page_tready`` must reach its port within
937 - 28 - 375 = 534 ps of the period. The path holds the trunk to the lane's clock pin, the lane's
insertion to the flop, the flop's clock to output, the lane's output buffer and the top's port buffer with
their wires. With the rest of the lane's tree the flop is clocked at about 529 ps, so the budget cannot be
met from a balanced register.

Each lane therefore holds a port copy of its ``page_ready`` register. The copy (``page_tready_n``) takes
the same next state and reset as ``page_ready`` and stores the inverted value, so that the flop's own
inverting output is the port and no inverter follows it. It drives ``page_tready`` and, in test, the end
of its scan chain, and no logic of the lane. The handshake inside the lane stays on ``page_ready`` and the balanced tree. Because both registers take the
same next state from the same reset, they hold complementary values in every cycle.

The lane's flow places the copy two rows above the core's south edge beside the ``page_tready`` pin and
holds it there through global placement. After the tree is built it leaves its leaf and is clocked by an
early branch of three BUFx8 (LVT) buffers straight from the lane's clock pin down the lane. The lane's
budget for the port is then referenced to its own clock pin: the top's 375 ps, plus about 240 ps from
the top's pin to the lane's pin and about 45 ps from the lane's pin to the top's, less the 50 ps of the
BUFx2 that drives the clock pin in the lane's own analysis (at the top that is the trunk's last buffer,
already in the 240 ps), gives an output delay of 610 ps (the port within 299 ps of the lane's clock edge). Sign-off lists the copy as a register clocked
apart for pin timing, and flat timing counts it in the insertion and lists it apart from the skew.

As built (lane sign-off 14 and top sign-off 33 on top route 16), the copy is clocked 190 ps after the
lane's pin in the lane's own analysis and at 383.3 to 388.2 ps from the top's pin in flat timing, its next
state has 58.8 ps of setup slack, and ``page_tready`` meets its budget from the pin with 18.2 to 23.2 ps to
spare. The top's trunk must balance the top's registers to the lanes' balanced tree, not to the early
branch: the lane's view gives the branch as its shortest insertion, so the view session writes the
balanced insertion for the trunk separately. The port counts from the clock at the pin in every mode,
since its receiver is clocked from the pin in test as in func (design review, R22). Counted from the
mean arrival in shift and capture, as on top routes 15 and 16, the early branch led the reference:
top route 16 put one delay buffer in front of each port for that hold, which cost the func budget about
25 ps, and flat timing, with the whole die's mean as the reference, still read -16.50 ps.

The early clock costs the copy's next-state logic the difference between the branch and the tree, which
is launched from balanced registers (168 ps of setup slack at the slow corner on ``page_ready`` before the
change). Hold into the copy gains the same amount. The copy ends a scan chain, so that its early clock
launches into no other register in shift mode; the lane's scan output after it takes hold buffers up to
the mean arrival.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Grid
   * - Lane
     - M1 rails on the cell rows, M4 and M5 straps, power pins on M5. The macros' M4 pins join the M5
       straps.
   * - Top
     - M1 rails in the strip, the south margin and the channels, M5 straps over them, and an M4 to M5
       grid over the three regfiles. M5 joins M8 through M6 and M7 at via pitches that the V6 and V7
       spacing rules accept. M8 and M9 meshes of 2 um straps, with stacked vias from M8 down to the
       lanes' M5 pins. M8 runs every 12.5 um over the lanes and every 6.25 um over the strip, and M9
       every 6.25 um.

The top is fed by bumps every 50 um for each rail, standing in for the controller's grid. VDD and VSS
alternate every 25 um along rows 50 um apart, and each row starts with the other rail. Each bump feeds
the M9 straps under its 16 um footprint, and those straps are the sources of the IR analysis. The static
drop limit of 2% of each rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - IR drop share
     - Measured from
   * - Lane
     - 0.5%
     - The lane's M5 power pins
   * - Top
     - 1.5%
     - The bump sources to the lanes' M5 pins

The first grid analysis of each level confirms the split. The IR analysis takes every macro's power as
given below.

.. list-table:: Power (estimates)
   :header-rows: 1

   * - Item
     - Power
   * - ``fakeram_256x64``
     - 2 mW each
   * - ``fakeram_256x128``
     - 3.5 mW each
   * - ``fakeregfile_64x64``
     - 1 mW each
   * - Lane, macros included (9.5 mW)
     - 15 mW
   * - Top, macros included (3 mW)
     - 8 mW
   * - Block
     - 68 mW, about 1 W/mm2
   * - Densest spot, a lane's queue stack (5.5 mW over 16.72 x 126 um)
     - 2.6 W/mm2

The workload run of the testbench gives the activity from which the measured power is computed.

Test
----

Scan flops replace the flops after synthesis. An odb script swaps each DFFHQN for an SDFH, whose QN output
inverts the chain, so the inversion parity of every chain is reported with its order. Chains hold at most
800 flops. Each stays inside one partition and one clock, and none ends on the first stage of a
synchronizer. In ``test_mode`` the reset pins drive the resets directly. Clock gates are the kit's ICG
behind ``kvs_clock_gate``, with the test enable on ``scan_en``, and they gate only wide register banks
(heads, next registers, the window and the configuration).

.. list-table:: Scan chains (flop counts are estimates)
   :header-rows: 1

   * - Level
     - Clock
     - Flops
     - Chains
     - ``scan_in`` bits at the top
   * - Top
     - ``core_clk``
     - 1,600
     - 3
     - 0 to 2
   * - Top
     - ``dma_clk``
     - 400
     - 1
     - 3
   * - Each lane
     - ``core_clk``
     - 4,000
     - 6
     - 4 + 6N to 9 + 6N for lane N

The top takes every lane chain to its own ports, so ``scan_in`` and ``scan_out`` are 28 bits wide. Six
chains hold at most 4,800 flops in a lane, which leaves 20% over the estimate.

Cell list
---------

The approved cell list is derived at build time from the installed kit's Liberty and LEF, so the kit's
own decks still apply. The derivation removes the following cells.

* Every cell below 1x drive (the ``xp`` sizes).
* Every AOI or OAI gate with more than six inputs.
* Every SLVT flip-flop, latch and clock gate.

Physical-only cells (fill, tap and decap) are exempt. The flow's don't-use list is every cell off the
approved list together with DFFHQx4 and DFFLQx4 in every threshold, given on make's command line. It
replaces the platform's list, which also bars the scan flops and clock gates that this design needs.
DFFHQx4 and DFFLQx4 are barred because synthesis would otherwise map flops to them and they have no scan
twin. The flop masters are counted after synthesis. The cell-list check covers every level, with the clock
tree and hold buffers included.

The primary threshold is LVT, which supplies every flop and clock buffer. SLVT combinational cells may be
used for up to 35% of the instances in each lane and at the top. The Vt-mix check counts them on the final
netlist of each level.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Target
     - Figure
     - Checked by
   * - Core clock
     - 1,067 MHz (937 ps)
     - Sign-off timing
   * - DMA clock, asynchronous
     - 800 MHz (1,250 ps)
     - Sign-off timing
   * - Scan shift on both clocks
     - 100 MHz (10 ns)
     - Sign-off timing, scan shift simulation
   * - Setup uncertainty
     - 28 ps on ``core_clk``, 38 ps on ``dma_clk``
     - Sign-off timing
   * - Hold uncertainty
     - 10 ps
     - Sign-off timing
   * - Page stream input delay
     - 375 ps
     - Sign-off timing
   * - Output stream output delay on ``dma_clk``
     - 560 ps
     - Sign-off timing
   * - Corners
     - SS 0.63 V 100 C with OCV for setup, FF and SS for hold
     - Sign-off timing
   * - Core clock insertion from its pin
     - at most 595 ps
     - Sign-off timing
   * - Core clock skew across lanes and top
     - at most 100 ps
     - Sign-off timing
   * - SLVT instances, each lane and the top
     - at most 35%
     - Vt-mix check
   * - Starting utilization of the lanes
     - 53%
     - Floorplan check
   * - Outline
     - 2:1
     - Floorplan check
   * - Plain channels between lanes
     - at most 12 um (8 um planned)
     - Floorplan check
   * - Routing layers
     - M1 to M5 in the lanes, M1 to M7 at the top, M8 and M9 power only
     - Floorplan check, sign-off layout
   * - Static IR drop
     - 2% per rail (0.5% lane, 1.5% top)
     - Sign-off IR
   * - Macro power for IR
     - 2 mW per 256x64, 3.5 mW per 256x128, 1 mW per 64x64
     - Sign-off IR
   * - Scan chains
     - at most 800 flops, none crossing a partition
     - Scan check, scan shift simulation
   * - Cell list
     - no disallowed master at any level
     - Cell-list check
   * - Lane throughput
     - at least 1.0 beat a cycle
     - Testbench run workload
   * - Merge rate
     - at most 2.0 cycles an entry
     - Testbench run merge_rate

Measured results are tabulated in the README.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - Page stream inputs
     - 375 ps input delay on ``core_clk``, 0 ps minimum
   * - ``page0_tready`` to ``page3_tready``
     - 375 ps output delay on ``core_clk``, 0 ps minimum
   * - ``out_tdata``, ``out_tdest``, ``out_tlast``, ``out_tvalid``
     - 560 ps output delay on ``dma_clk``, 0 ps minimum
   * - ``out_tready``
     - 560 ps input delay on ``dma_clk``, 0 ps minimum
   * - Drivers and loads
     - ``BUFx2_ASAP7_75t_R`` on every input, 4 fF on every output, in every mode
   * - Lane ports
     - Derived in the lane's constraints from the merge loop and the top's buffers
   * - Setup uncertainty
     - 28 ps on ``core_clk``, 38 ps on ``dma_clk``, in every mode
   * - Hold uncertainty
     - 10 ps, in every mode
   * - Setup corner
     - SS, 0.63 V, 100 C
   * - Hold corners
     - FF (0.77 V, 0 C) and SS
   * - On-chip variation
     - 5% derate, early and late, on cells and nets
   * - Macros
     - 10% derate, typical view only

``lane_beats_per_cycle`` is the least over the lanes of beats accepted over cycles with ``tvalid`` high,
in a window of the workload inside one scan in which at most one record in eight cycles matches. The drain
at a scan boundary is reported apart from it. ``merge_cycles_per_entry`` is the largest over the merges of
cycles for each emitted entry, in a run where one partition receives every match, no lane matches more
than one record in eight cycles, the partition's queues are full at the start and ``out_tready`` stays
high.
