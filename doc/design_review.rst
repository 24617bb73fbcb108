Shufflet-KVS design review
==========================

Before design work the plan of Shufflet-KVS was reviewed by working concrete cases through it, recomputing
its budgets and keeping only faults that could be shown with a failing case. The plan was then fixed.
Findings R1 to R15 come from the first review and R16 to R19 from a second review of the fixed plan. Every
fix below is part of the Shufflet-KVS design specification or the interface specification. R20 to R28 come
from an independent review of the port copy of ``page_tready`` and of the frozen outlines, which read only
the statement of work and the changed sections of the specification, before the change was built. R29
and R30 come from flat timing and from the gate-level four-state run of top route 16, and R22's fix
was changed on the same evidence.

Testbench runs are named by run and, where a run holds several cases, by phase. Coverage marked as planned
is not yet part of the testbench or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After ``drain_done`` lane 0 starts scan 2 while lane 3 still runs a 256-cycle TABLE_CLEAR and
       still shows ``progress_done``, so merge 0 emits lane 0's key 0x50 before lane 3's later 0x20. A
       SCAN_END that retires while a match waits behind a full partition also raises ``progress_done``
       too early.
     - High
     - ``drain_done`` clears ``progress_done`` and holds ``progress_key`` at zero until the lane's next
       SCAN_BEGIN retires. ``progress_done`` rises only after SCAN_END has retired with no match in
       flight.
     - Testbench run review, phase R1
   * - R2
     - One lane supplies a merge back to back. After a pop its next register is empty, and if the refill
       read loses the queue port to a match write the head is still empty at the next pop, so the entry
       takes three cycles.
     - High
     - A refill read takes the port ahead of a match write (bounded by R18). A head whose next register
       is empty loads straight from the memory's read data.
     - Testbench run merge_rate
   * - R3
     - Lane 0's scan is 2,048 beats and lane 3's 4,096. Lane 0 waits at its next SCAN_BEGIN for the
       drain, and a window across the boundary measures 0.49 beats a cycle.
     - Medium
     - ``lane_beats_per_cycle`` is measured inside one scan, and the drain at a scan boundary is reported
       on its own.
     - Testbench run workload, which prints both figures
   * - R4
     - The end-of-scan beat carries the scan id and every lane's error count, but no lane port brings
       either to the top.
     - Medium
     - Each lane drives ``scan_id`` and ``error_count``, held from ``progress_done`` until
       ``drain_done``.
     - Testbench run malformed, checking every end-of-scan beat
   * - R5
     - The keys "ab" and "ab\\0" pad to the same 16 bytes and get the same tag, so a TABLE_WRITE for one
       drops the other. Two keys that share eight bytes can also collide in a 32-bit tag.
     - Medium
     - Keys are ordered as {padded key, length}, the tag covers the length byte and the locator carries
       the length. A tag collision of two live keys cannot be detected, so the host loads an entry only
       where no other live key of the scan shares its bucket and tag.
     - Reference model tests of trailing-zero keys. Testbench run table
   * - R6
     - The FIFO idles at pointer 40. A core reset alone drops the write pointer to 0, the read side
       samples half of the Gray jump (32), and stale word 40 goes to the host.
     - High
     - The pointers are cleared by a handshake. The side in reset holds the other side and waits for its
       acknowledge, and then both clear their pointers and pointer synchronizers.
     - Testbench runs reset_core and reset_dma with the FIFO at a non-zero pointer. Run reset_min in each
       cycle of a transfer between the clocks
   * - R7
     - At six partitions about 3,450 wires cross the die's middle against about 3,550 horizontal tracks
       (M4 and M6 in a 37 um strip, M6 over the lanes).
     - High
     - The strip's height and the lanes' shape follow from the crossing count for the chosen
       ``PARTITIONS``, at most 65% of the tracks. The strip is 80 um at six partitions.
     - Runs top global route 2 (82,644 overflows where the merges stand) and top global route 3 (98,137 after ten rounds at 40% target density, all on M2, M4 and M6): the finding holds at four partitions. Top global routes 6 to 8 and top route 1: with the strip at 64.8 um and 0.15 of adjustment on M4 to M7 the global route after the tree ends with 0 overflows after 30 rounds, and the detailed route's only violations lie at the lanes' pins, not on the crossing (run records of the top)
   * - R8
     - A matching record at offset 15,000 with a 2,000-byte value runs past ``tlast``, and its entry
       reaches the host 170 cycles before the overrun is seen.
     - Medium
     - A match is committed only after its record's last byte has been accepted. A record cut by
       ``tlast`` or by the 16 KiB limit is dropped and counted.
     - Testbench run malformed
   * - R9
     - A core reset alone in mid-scan leaves ``tdest`` 2 with 500 entries and no end-of-scan beat, and the
       next scan's entries continue the same packet.
     - Medium
     - The DMA side keeps an open flag for each ``tdest`` and sends an aborted end-of-scan beat for every
       open one after a core reset.
     - Testbench run reset_core
   * - R10
     - The derived don't-use list leaves DFFHQx4 allowed. Synthesis maps every flop to it, it has no scan
       twin, and the swap from DFFHQN to SDFH finds no flop.
     - High
     - The flow's don't-use list adds DFFHQx4 and DFFLQx4 in every threshold on make's command line. CI
       counts the flop masters after synthesis.
     - CI flop-master count. Scan shift simulation through every chain
   * - R11
     - Three 8.36 x 28 um regfiles flush with the east edge leave no room for the DMA logic, and their
       west-facing pins send read data away from the ``out_`` pins.
     - Medium
     - The regfiles stand in a row in R0 with 10 um pin channels. The DMA logic sits west of the row
       beside the writer, and ``out_`` runs over the macros on M6.
     - Runs top placement and top global route 2, with the layout picture and the congestion map
   * - R12
     - With one feed point for each bump every 50 um, scaling the kit's recorded 2.7% drop at 1.6 W/mm2
       gives about 2.1% at the top alone, against a share of 1.4%.
     - Medium
     - The sources are the strap area under each 16 um bump footprint. The 2% are split as 0.5% in the
       lane and 1.5% at the top.
     - Sign-off IR at each level, and ``make lane-feed-drop`` at the lanes' pins. In top sign-off 15
       every node but the rows where the analysis lumps each lane's current is within 1.5%
   * - R13
     - The top's grid had only M1, M8 and M9. Horizontal M1 rails and the M4 macro pins never cross
       horizontal M8, and the port buffers in the south margin had no rails.
     - Medium
     - The top has M1 rails in the strip, margins and channels, M5 straps, an M4 to M5 grid over the
       regfiles, and M5 joined to M8 through M6 and M7.
     - Sign-off power grid checks of the top
   * - R14
     - The shipped 256x64 and 256x128 models OR new data into the old word, so a queue region that wraps,
       or a TABLE_WRITE after TABLE_CLEAR, reads wrong data in the project's simulations.
     - Medium
     - Every memory wrapper carries the project's own model with plain overwrite.
     - Testbench run table for TABLE_WRITE after TABLE_CLEAR and run review for wrapping regions
   * - R15
     - ``page_tready`` comes from a skid register that is still 1 in the first cycle of reset, so a beat
       taken at the reset edge is lost.
     - Low
     - ``page_tready`` is driven from a register that reset clears, and it stays low through reset and
       the table clear that follows.
     - Testbench run reset_core with ``tvalid`` high at the reset edge. Run reset_min for a beat in the
       first cycle after reset
   * - R16
     - A DMA reset alone empties the FIFO and the output register, so entries and end-of-scan beats are
       lost, yet the host sees the scan end as complete or, when its end beats were lost, never sees it
       end.
     - High
     - As the interface specification states under Resets. A scan with entries written since the last
       ``drain_done`` ends with status 2. End-of-scan beats that the host had not taken are sent again with
       status 2, found from the read pointer, which counts the beats that the host has taken.
     - Testbench run reset_dma
   * - R17
     - ``page_tready`` must reach its port within 937 - 28 - 375 = 534 ps of the clock edge at the pin,
       and 250 + 250 ps of planned insertion leave 34 ps for the flop and the port buffer.
     - High
     - Each lane drives ``page_tready`` from a port copy of ``page_ready`` beside its page pins, clocked
       from an early branch of three buffers straight from the lane's clock pin (specification, Budget of
       ``page_tready``). With the rest of the tree the flop was clocked at about 529 ps and the port
       reached at 733.9 to 739.5 ps (top route 14).
     - Top sign-off 29 (func, SS, counted from the pin): ``page*_tready`` +46.7 to +50.5 ps, the port at 483.5 to 487.3 ps. In flat timing of top route 15 the four ports are not among the failing endpoints, and the copies are clocked at 383.8 to 387.6 ps (SS)
   * - R18
     - With refill reads always first, a merge that keeps popping one lane can hold its queue port for
       hundreds of cycles. The match buffer fills and the lane stalls although its regions have room.
     - High
     - A match write takes the port once the match buffer holds three or more matches.
     - Testbench run review, phase "R2 case b", in every lane
   * - R19
     - With ``head_pop`` registered at the lane's edge, a pop reaches the head register one cycle late and
       the merge loop takes three cycles an entry.
     - High
     - The head register loads at the edge where the unregistered ``head_pop`` is 1. Only a registered
       copy starts the refill read.
     - Testbench run merge_rate
   * - R20
     - The copy's next state is launched from balanced registers but captured on the early branch, so
       its setup loses the branch's lead, and a late branch breaks the port budget. Three BUFx8 could
       leave the window between the two empty.
     - High
     - The branch is measured after the tree (``flow/kvs_lane/post_cts.tcl`` prints it). Its lead over
       the tree's mean is about 150 ps, and the next state had 168 ps of setup slack before the change.
     - Lane sign-off 9 (func, SS): ``page_tready_n/D`` +58.8 ps and the lane's ``page_tready`` budget
       +32.2 ps. Top sign-off 29: ``page*_tready`` +46.7 ps from the pin.
   * - R21
     - The lane's output delay for ``page_tready`` is built from nominal figures, so the lane can pass
       while the top misses 534 ps.
     - High
     - The lane's figure is a proxy only. Sign-off measures the top's ``page*_tready`` from the clock at
       the pin in func, shift and capture (the locked entry), and flat timing times every lane's port from the pin.
     - Top sign-off 29 (``page*_tready`` +46.7 to +50.5 ps from the pin) and top sign-off 33 (+18.2 to +23.2 ps, with the test modes' hold buffers); flat timing of top routes 15 and 16, where the four ports are not among the failing setup endpoints
   * - R22
     - The hold reference of ``page_tready`` in shift and capture is not stated, and counted from the
       mean arrival an early copy misses hold at FF.
     - Medium
     - The lane and the top count the port from the clock at the pin in every mode: the port's receiver
       is clocked from the pin, and the test modes clock it the same way. The top's limits bind the port
       to the pin in func, shift and capture. Until commit c8b4ba4 the top counted it from the mean arrival in shift and capture,
       and with the whole die's mean as the reference that left no room under 5% OCV: flat timing of top
       route 16 read -16.50 ps of hold in shift against +18.2 ps of func setup from the pin, and a delay
       d adds 0.95 d to the one and takes 1.05 d from the other.
     - Lane sign-off 9 (shift, FF): ``page_tready`` hold +224.6 ps. Top sign-off 29 (shift, FF): ``page*_tready`` hold +20.0 ps from the mean arrival. With the trunk balanced to the lanes' tree the mean moved 43 ps later and top sign-off 32 read -13.6 ps at SS; a delay buffer in front of each port gave +7.5 ps at SS in top sign-off 33 and -16.50 ps in flat timing from the whole die's mean. Counted from the pin in every mode (commit c8b4ba4), top sign-off 36 on top route 23 passes the port's output delay in func, shift and capture.
   * - R23
     - Nothing makes the copy end its chain, and a balanced flop after it misses hold in shift by about
       80 ps at FF.
     - Medium
     - The chain stitch moves the copy to the end of its chain (``flow/common/scan_stitch.tcl``).
     - Lane sign-off 9 (shift, FF): the copy ends chain 4, ``scan_out[4]`` hold +58.5 ps and the copy's
       scan input +198.3 ps. The scan shift simulation traces every chain.
   * - R24
     - Buffers of the branch placed together leave one driving 150 um, 117 to 230 ps of slew at SS.
     - Medium
     - The buffers are placed at 3%, 50% and 92% of the way from the clock pin to the copy before
       legalization.
     - Lane sign-off 9: clock slew 30.8 ps at TT (limit 60), every pin within it.
   * - R25
     - The copy is 150 ps or more ahead of the balanced registers, so a skew that counts it misses the
       100 ps target.
     - Medium
     - The copies are clocked apart by design and listed under the sign-off configuration's
       ``timing.offset`` at both levels. Flat timing counts them in the insertion, leaves them out of the
       skew and lists them with their arrivals, and also prints the skew with them, which is not judged.
     - Flat timing of top route 15: skew 130.0 ps without the copies and 167.7 ps with them, against 100 ps. The excess came from the top's trunk, which took the copies' early branch from the lane's view as the lane's insertion. The trunk now reads the balanced tree's insertion: flat timing of top route 16 gives 91.1 ps without the copies (168.8 ps with them, not judged)
   * - R26
     - ``page_tready_n`` also drives its chain's scan output, so a stub on QN adds to the port path.
     - Low
     - The specification says so. The stub's load is part of every port path that sign-off times.
     - Lane sign-off 9: the ``page_tready`` path with its QN load, +32.2 ps
   * - R27
     - If the copy existed only in the netlist, equivalence would find a register without an RTL
       counterpart.
     - Low
     - The copy is in the RTL (``kvs_page_unpacker``), a change after the freeze with its reason in the
       runs index.
     - Lane sign-off 9: equivalence passes
   * - R28
     - The outline figures in the specification did not add up (a core of 12,000 um2 for 11,872, and
       equal west and east margins).
     - Low
     - Corrected in the specification (Lane and die size).
     - The floorplan check in CI holds utilization, keep-outs and pin sides; the sign-off goals hold
       both outlines (``die_area_um2``).
   * - R29
     - The trunk balances the top's registers against the lanes' insertion as the lane's view session
       writes it; if that figure is read on another basis than the top's arrivals, the top's registers
       land off the lanes', the page inputs count from a reference away from the die's mean, and the
       loop between the merges and the lanes' heads loses setup.
     - Medium
     - The view session measured the insertion after its derate step, without the SDC's derates, while
       the trunk reads the top with them, and the trunk aimed at the midpoint of the spread less 5 ps.
       The session now measures the late insertion with the derates before the views are written, and
       the trunk aims at the lanes' pins plus its mean (commit c8b4ba4).
     - Flat timing of top route 16: the top's registers 27.4 ps before the lanes' at SS and 30.5 ps at FF;
       the lane measured alone with the derates, late mean 269.4 ps against the view's 218.4 to 281.3.
       Top route 18: target 504.1 ps, the tree's hold buffers that drive lane pins fell to 2 (94 on
       top route 16), and the page inputs are no longer among the failing paths of the ECO stage's flat rounds; no flat timing of a final netlist yet
   * - R30
     - Where synthesis merges a register's reset into its next-state logic, the reset can reach D only
       through gates that reconverge on the register's own output, so a gate-level four-state run keeps
       the register unknown through reset although the circuit resets it.
     - Medium
     - The lane's synthesis puts a library AND2 or NAND2 that the reset alone decides in front of each
       register whose reset has priority (``flow/common/reset_gates.v``), and
       ``scripts/check_reset_gates.py`` holds all 135 to it (commit 7c938e9).
     - Top route 16: the unpacker's ``distance[14]`` unknown at the end of reset, ``make xprop-gate``
       fails, and the reset proof shows its next state is 0. Top route 18: ``make xprop-gate`` on the
       routed lane and the routed top before its ECO stage passes. ``make check-selftest`` fails the
       reset-gate check on ``tests/cases/reset_gate_missing.v``
