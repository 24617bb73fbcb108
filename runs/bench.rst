Testbench, coverage and mutants
===============================

Sign-off runs the self-checking testbench on the RTL and on both netlists of each level, measures its
line and branch coverage, and draws mutants of the RTL that the testbench must catch. The top's figures
are those of top sign-off 26 and the lane's those of lane sign-off 8, both from ``make signoff`` on a
clean checkout of commit fbc045c, with the testbench of commit ee89493.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Lane
     - Top
     - Runs
   * - Line coverage
     - 90%
     - 100%
     - 100%
     - lane sign-off 8, top sign-off 26
   * - Branch coverage
     - 90%
     - 99.4%
     - 98.5%
     - lane sign-off 8, top sign-off 26
   * - Mutants caught, whole design
     - 85%
     - 27 of 30
     - 30 of 30
     - lane sign-offs 7 and 8, top sign-offs 13 and 15 to 26
   * - Mutants caught, control logic
     - 70%
     - 19 of 20
     - 19 of 20
     - lane sign-offs 7 and 8, top sign-offs 13 and 15 to 26

Each level keeps its first draw of mutants, except where the RTL under a mutant changed.

After the two RTL mends (commits c34771f and 1142695), ``signoff run --only lock,design,bench,coverage,mutants``
on the RTL of 1142695 with the testbench of commit f0f36fa, at each level in a folder of its own, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Line coverage
     - 100% (362 of 362)
     - 100% (623 of 623)
   * - Branch coverage
     - 99.4% (172 of 173)
     - 98.6% (276 of 280)
   * - Mutants caught, whole design
     - 28 of 30 (2 set aside)
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20 (1 proved equivalent, 1 set aside)

Tests added for survivors
-------------------------

Tests added for earlier survivors check that a head below a held lane's low bound leaves without it,
that an end beat waiting on the port at a DMA reset is sent again for every partition, that a skipped
page running past 16 KiB counts one error, and that pages with one to four good records ahead of a cut
value send exactly the good ones. The refill run checks that a partition whose entries are all queued is
passed by at most 12 (P - 1) beats of other partitions while match writes compete for the queue memory.
It catches ``last_read`` updated without a read (241 to 283 beats against 5).

The mends came with the runs ``reset_sequence`` (a DMA reset then a core reset, and a core reset then a
DMA reset, 10, 25 and 45 ns apart behind a stopped host) and ``malformed_progress`` (a malformed record
with a whole key of fifteen 0xFF bytes between two good records of one lane, against a neighbour's
record between them in key order, on every lane pair), which fail on the RTL before the mends. The new
progress logic first left five survivors (``record_pending`` never set, a bit of the bound's and of the
step's key stuck at 0, and the enable's step or clear term forced), which ``progress_rise`` and two more
cases of ``malformed_progress`` now catch: the progress key must reach the last well-formed record's key
and the oldest waiting match's key so that a neighbour's entry just below it leaves within 2,000 cycles,
and a malformed key must not reach the merges in the one cycle after its close. The three runs share one
bench run, since sign-off allows 12.

Beats taken as a DMA reset takes hold
-------------------------------------

The output register clears at the third ``dma_clk`` edge after ``dma_rst_n`` falls, since the
synchronized reset is up from the second. A beat on offer at that edge is still transferred when
``out_tready`` is 1, but ``kvs_out_stream`` updated its open flags only outside its reset branch. The
flags outlive a DMA reset alone, so they went stale: an aborted end-of-scan beat taken there was sent
again after the reset, an end-of-scan beat taken there left its partition open for a later core reset,
and an opening entry taken there left its partition closed, so a later core reset sent no aborted beat
for it. Commit ce5550f moves the flags to a register of their own that follows every transfer and clears
only when both resets overlap. The FIFO's pointer of taken beats already ignored the reset.

The run ``reset_edge`` sets up each case at 937 ps and 1,250 ps with a 20 ns reset, checks which beats
were taken at edges 1 to 3, and then counts the aborted end-of-scan beats after a later core reset. It
joins the bench's last combined run.

.. list-table::
   :header-rows: 1

   * - Case
     - Taken at edges 1 to 3
     - Aborted beats, RTL of a4b7551
     - Aborted beats, RTL of ce5550f
   * - a, after a core reset
     - an entry at edge 1, partition 0's aborted beat at edge 3
     - 0, 1, 2, 3 after the reset (0 twice)
     - 1, 2, 3 after the reset
   * - b, end beats on offer
     - end beats of partitions 0, 1 and 2
     - 2 (none expected)
     - none
   * - c, open scan
     - partition 1's entry at edge 3, after partition 3's entry before the reset
     - 3 only
     - 1 and 3

The same beats are taken at edges 1 to 3 at ``core_clk`` periods of 0.937, 1.6, 2.5 and 4.0 ns. On the
RTL of a4b7551 the run ends with 7 errors at each of those periods, and on ce5550f it passes at each of
them with seeds 1 to 3. ``signoff run --only lock,design,bench,coverage,mutants`` at the top on commit 5c2f071, in a folder of
its own, passed: the 16 bench items, lines 100% (626 of 626), branches 98.6% (278 of 282), mutants 30 of
30 and control mutants 19 of 20 (1 proved equivalent, 1 set aside), with the survivor listed below.

Survivors
---------

These survivors remain, each with the reason that no test was written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no test
   * - Lane 3's ``page_tready`` register without its reset, and lane 3's reset register stuck at 1 where
       the unpacker clears ``page_ready``
     - ``page_tready`` then falls at the fifth edge of reset, which the interface specification allows
   * - ``token_config`` without its reset
     - Every reader qualifies it with ``token_valid``, which keeps its reset. The ports were identical in
       all 20 bench runs
   * - ``dma_released`` ignoring ``dma_reset``
     - Every consumer in the one ``dma_clk`` cycle of difference is held by ``dma_reset`` itself. The
       ports were identical
   * - Lane 3's ``next_valid[0]`` stuck at 1 in the head load
     - It changes ``head_entry`` only while ``head_valid`` is 0, which the interface leaves undefined
   * - The locator memory's write enable stuck at 1 (lane draw)
     - It writes the match bus into the word being read, which is freed and rewritten before any read
   * - ``s1_bucket[3]`` inverted at its register (lane draw)
     - Every user of the bucket passes that register, so the table is consistently renamed
   * - Bit 1 of the queue's grant index inverted (lane draw)
     - It acts only when the two partitions after ``last_read`` request no refill, and then changes which
       requester is read first. Every requester still waits at most P - 1 reads, and the order of beats
       between partitions is free (interface specification, Merge). The refill run reads 5 beats on it,
       as on the design
   * - The unpacker's token wait in every state (lane draw)
     - Equivalent. Outside ``RECORDS`` the token is always free, so the added term never holds a pop. A
       k-induction proof of that (SymbiYosys with yices, on a copy of the unpacker with the assertion
       added) passed once. The proof is not in the repository
