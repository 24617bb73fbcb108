Shufflet-KVS interface specification
====================================

Shufflet-KVS scans key-sorted flash pages on four lanes and sends the records that fall in the scan's key
range, and that are not superseded, to the host in key order for each hash partition. This document gives
what is seen at the ports, the formats of every packet and beat, and the outcome wherever two requests
meet on one address or resource. It is written to verify from.

Conventions
-----------

Byte ``i`` of a stream beat is ``tdata[8*i+7:8*i]``, and byte 0 is the first byte of the beat in stream
order. Multi-byte numbers in pages and configuration packets are little-endian. Keys are byte strings and
are compared as big-endian numbers. ``P`` is the sizing parameter ``PARTITIONS`` (default 4, accepted 2 to
6). Every beat of a page or configuration packet carries eight valid bytes. There is no ``tkeep``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``dma_clk``
     - in
     - 1
     -
     - DMA clock, 1,250 ps, asynchronous to ``core_clk``
   * - ``dma_rst_n``
     - in
     - 1
     - async
     - DMA reset, active low
   * - ``pageN_tdata`` (N = 0 to 3)
     - in
     - 64
     - ``core_clk``
     - page stream of lane N
   * - ``pageN_tuser``
     - in
     - 1
     - ``core_clk``
     - 1 on every beat of a configuration packet, 0 on every beat of a page
   * - ``pageN_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a packet
   * - ``pageN_tvalid``
     - in
     - 1
     - ``core_clk``
     - beat valid
   * - ``pageN_tready``
     - out
     - 1
     - ``core_clk``
     - lane N accepts the beat
   * - ``out_tdata``
     - out
     - 192
     - ``dma_clk``
     - entry or end-of-scan beat
   * - ``out_tdest``
     - out
     - 3
     - ``dma_clk``
     - partition
   * - ``out_tlast``
     - out
     - 1
     - ``dma_clk``
     - 1 on an end-of-scan beat
   * - ``out_tvalid``
     - out
     - 1
     - ``dma_clk``
     - beat valid
   * - ``out_tready``
     - in
     - 1
     - ``dma_clk``
     - host accepts the beat
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 28
     -
     - scan chain inputs: bits 0 to 2 the top's ``core_clk`` chains, bit 3 its ``dma_clk`` chain, and
       bits ``4+6*N`` to ``9+6*N`` the chains of lane N
   * - ``scan_out``
     - out
     - 28
     -
     - scan chain outputs, same order

All streams follow AXI4-Stream. A beat is transferred on a rising clock edge at which ``tvalid`` and
``tready`` are both 1. Once ``out_tvalid`` is 1 it stays 1, with ``out_tdata``, ``out_tdest`` and
``out_tlast`` unchanged, until the beat is transferred, except in a DMA reset. The scan ports are tied off
in the RTL (``scan_out`` reads 0) and become chains after scan insertion.

In functional mode ``core_clk`` and ``dma_clk`` may run at any periods of at least 937 ps and 1,250 ps
respectively, in any ratio. In ``shift`` and ``capture`` both run at 10 ns. Signals cross between the
clocks only as Gray pointers and level flags through two-flop synchronizers, and the FIFO's clear
handshake waits for each side, so the logic assumes no ratio. Timing is signed off at 937 ps and
1,250 ps, and a longer period only adds setup slack. Either clock may stop while neither reset is low, and
the other side then waits at an empty or a full FIFO.

Lane ports
----------

The lane (``kvs_lane``) is a hardened block placed four times (``u_lane0`` to ``u_lane3``). Its ports are
seen by the top and by the lane's own sign-off.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register in the top, low for at least one ``core_clk`` cycle
   * - ``page_tdata``, ``page_tuser``, ``page_tlast``, ``page_tvalid``
     - in
     - 64, 1, 1, 1
     - page stream
   * - ``page_tready``
     - out
     - 1
     - page stream ready, driven straight from a register
   * - ``head_entry``
     - out
     - P*192
     - head entry of each partition, partition p in bits ``[192*p+191:192*p]``
   * - ``head_valid``
     - out
     - P
     - the partition's head register holds an entry
   * - ``queue_empty``
     - out
     - P
     - the partition's head, next register and queue region are all empty
   * - ``head_pop``
     - in
     - P
     - the merge takes the head at this edge. Bit p may be 1 in any cycle in which ``head_valid[p]`` is
       1, and in no other.
   * - ``progress_key``, ``progress_length``
     - out
     - 128, 5
     - lower bound on every key that the lane will still present, key byte 0 in bits 127 to 120, zero
       padded, as in the entry
   * - ``progress_done``
     - out
     - 1
     - the lane has finished the scan
   * - ``scan_id``
     - out
     - 16
     - scan id of the lane's current or last scan
   * - ``error_count``
     - out
     - 16
     - format errors of the lane's current or last scan
   * - ``drain_done``
     - in
     - 1
     - one-cycle pulse, every partition has sent its end-of-scan beat
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - the lane's scan chains

Every lane output is driven from a register, except ``head_entry``, ``head_valid`` and ``queue_empty``,
which are the head registers themselves. ``head_pop`` is not registered at the lane's edge. It arrives late
in the cycle from the top's merge decision and loads the head register at the same edge (see Merge).

Page format
-----------

The ``tuser`` value of a packet's first beat decides its kind, and ``tuser`` on later beats is ignored.
A page is a packet with ``tuser`` = 0. It starts with an 8-byte page header and is at most 16 KiB (2,048
beats).

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - page index; bits 13 to 0 are used, bits 15 and 14 are ignored
   * - 2 to 7
     - ignored

Records follow from byte 8, byte-packed with no padding between them. A record is an 8-byte header, the
key, and the value.

.. list-table::
   :header-rows: 1

   * - Record byte
     - Field
   * - 0
     - key length, 1 to 16 (0 ends the records of the page)
   * - 1
     - flags, ignored
   * - 2 to 3
     - value length in bytes, 0 to 65,535
   * - 4 to 7
     - sequence number, unsigned 32 bits
   * - 8 onwards
     - key (key length bytes), then value (value length bytes)

A key length of 0 ends the records, and the rest of the page up to ``tlast`` is padding and is not read.
Only the key length byte is read, so a key length of 0 may stand in the last byte of the page.
A page may also end exactly at the last byte of a record, and it may hold no record (its header alone).
The byte offset of a record is the position of its first header byte in the page, counting the page
header's first byte as 0 (so the first record is at offset 8).

A page is malformed at the first of these:

* a key length of 17 or more;
* a record whose header, key or value would run past the page's last byte (``tlast``);
* a page that reaches 16,384 bytes without ``tlast``, even when its records have already ended.

The malformed record and every later byte of the page are skipped up to ``tlast``, and the lane counts one
format error for the page. Records of the page before the malformed one are processed normally, and a
record that ends at byte 16,383 is whole. A record is committed to a queue only once its last value byte
has been accepted, so a record that turns out to be malformed is never sent.

Configuration packets
---------------------

A configuration packet has ``tuser`` = 1 on every beat. Byte 0 is the opcode. Configuration takes effect
in stream order: every record after a packet sees its effect, and no record before it does.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Length
     - Fields
   * - 0x01
     - SCAN_BEGIN
     - 40 bytes
     - bytes 2 to 3 scan id; byte 4 low key length (0 to 16); byte 5 high key length (0 to 16); bytes 8 to
       23 low key; bytes 24 to 39 high key
   * - 0x02
     - SCAN_END
     - 8 bytes
     - none
   * - 0x03
     - TABLE_WRITE
     - 16 bytes
     - byte 1 bit 0 way; byte 2 bucket; bytes 4 to 7 tag; bytes 8 to 11 sequence number
   * - 0x04
     - TABLE_CLEAR
     - 8 bytes
     - none

Bytes not listed are ignored. Key bytes beyond a key's length are taken as zero, whatever their value.
Beats after a packet's length, up to ``tlast``, are ignored. The following are format errors, and the
packet then has no effect: an unknown opcode, a packet that ends before its length, and a SCAN_BEGIN with
a key length over 16. A packet counts at most one format error, even when it has several faults, such as a
short SCAN_BEGIN in the active state.

Scan states
-----------

A lane is in one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered by
     - Records
     - SCAN_BEGIN
     - SCAN_END
   * - idle
     - reset, ``drain_done``
     - parsed, never matched
     - taken, enters active
     - format error, ignored
   * - active
     - SCAN_BEGIN
     - matched
     - format error, ignored
     - taken, enters ending
   * - ending
     - SCAN_END
     - parsed, never matched
     - taken, acts at ``drain_done``
     - format error, ignored
   * - done
     - no match left in flight
     - parsed, never matched
     - taken, acts at ``drain_done``
     - format error, ignored

Every lane must take part in every scan, with one SCAN_BEGIN and one SCAN_END, or the drain never
completes. From its SCAN_BEGIN to its SCAN_END, each lane's well-formed records at or above the scan's
low bound must arrive in ascending key order, and the merge order is undefined otherwise. Other records,
malformed ones included, may come in any order, and a malformed record's key never raises the progress
key. The scan id in the end-of-scan beats is lane 0's, so the host gives every lane the same id.

SCAN_BEGIN loads the scan id and the key range. In the ending and done states the lane takes a SCAN_BEGIN
whole, and at most five further beats behind it, and then holds ``pageN_tready`` at 0 until
``drain_done``. The packet acts at ``drain_done``, in stream order, whatever its contents, and is checked
for format errors only when it acts. TABLE_WRITE and TABLE_CLEAR act in every state.
``progress_done`` is 1 in the done state only. ``scan_id`` holds the id of the last SCAN_BEGIN to act.
``error_count`` counts format errors while ``progress_done`` is 0, saturates at 65,535, and is cleared by
reset and by ``drain_done``. Errors seen while ``progress_done`` is 1 are not counted. An error between a lane's SCAN_END and its
next SCAN_BEGIN therefore lands in the ending scan, in no scan, or in the next scan, depending on when the
lane reaches the done state and when ``drain_done`` arrives.

Hashing
-------

CRC32C is the Castagnoli CRC (polynomial 0x1EDC6F41, reflected input and output, initial value 0xFFFFFFFF,
final XOR 0xFFFFFFFF), so CRC32C of the ASCII string ``123456789`` is 0xE3069283. Bytes are fed in stream
order.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``hash``
     - CRC32C over the first 8 key bytes, zero padded when the key is shorter
   * - partition
     - ``(hash[31:16] * P) >> 16``
   * - bucket
     - ``hash[7:0]``
   * - tag
     - CRC32C over the 16 key bytes, zero padded, followed by one byte holding the key length

Key order
---------

A key with length ``L`` is ordered as the pair (16-byte big-endian string padded with zero bytes, ``L``).
Strings are compared first, and length breaks a tie, so ``ab`` sorts before ``ab\0`` and the two are
distinct. A range bound of length 0 is the all-zero string with length 0, which lies below every key.

Record decision
---------------

In the active state a record matches when both hold:

* low <= key <= high in key order, with the scan's bounds;
* no way of its bucket holds its tag with a sequence number larger than the record's.

A table way holds 64 bits, tag in bits 63 to 32 and sequence number in bits 31 to 0. A cleared way holds
zero, which never drops a record. Distinct keys can share a bucket and tag. The host loads an entry only
where no other live key of the scan has the same bucket and tag.

Entries
-------

A match becomes a 192-bit entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 191 to 64
     - key, key byte 0 in bits 191 to 184, zero padded
   * - 63 to 50
     - page index
   * - 49 to 36
     - byte offset of the record in the page
   * - 35 to 32
     - key length - 1
   * - 31 to 0
     - sequence number

Bits 63 to 32 form the locator. The key length in the locator lets the host recover the exact key.

Queues and heads
----------------

Each lane keeps one queue for each partition, in a region of ``256 / P`` entries (rounded down) of its
queue memory. A partition's queue feeds a next register, which feeds its head register. ``head_valid[p]``
is 1 while the head register holds an entry. ``queue_empty[p]`` is 1 while the head, the next register and
the region are all empty. A partition with neither flag set is refilling, and its merge waits for it.

A lane lowers ``page_tready`` while its match buffer is full. The match buffer holds four matches in
decision order and writes them to their regions in that order, so a match for a full region stalls every
later match of the lane.

The queue memory has one port. In each cycle it takes either one match write or one head refill read. A
refill read takes the port first, unless the match buffer holds three or more matches, when the oldest
match is written first. Where several partitions need a refill, they read in round-robin order, so no partition waits more than
``P`` - 1 reads.

``progress_key`` and ``progress_length`` form a key (length 0 to 16). In the idle state the progress key
is the all-zero key with length 0. From SCAN_BEGIN on it is the key of the oldest well-formed match not
yet written to the queue memory, counting matches still in the pipeline and the match buffer, else the key
of the last well-formed record at or above the low bound taken in this scan, else the low bound. A record
counts only once its last byte has been accepted and found well-formed, so a malformed record's key never
raises the progress key. The progress key is therefore at least the scan's low bound, and under the order
rule it never exceeds the key of any match not yet written to the queue memory, nor the key of any later
well-formed record of the scan at or above the low bound. Entries already in a region need no bound,
because their partition is then not ``queue_empty``. ``progress_done`` stands for a key above every key.

Merge
-----

The top holds one merge for each partition. For partition p, each lane offers its head when
``head_valid[p]`` is 1, its progress key when ``queue_empty[p]`` is 1, or nothing when it is refilling. A
merge emits the smallest offer in key order if that offer is a head, with equal keys leaving in ascending
lane order. If the smallest offer is a progress key, or any lane is refilling, the merge waits.

The merge takes two cycles for each entry. In the first cycle the offers are compared into registers of
the top. In the second the winner is decided, ``head_pop`` of the winning lane is asserted, the lane loads
its head from its next register at that edge, and the winner's entry is loaded into the merge's output
register. A merge emits at most one entry every two cycles, and holds while its output register is full.

For each partition, the entries sent during a scan are in ascending key order. Equal keys from different
lanes leave in ascending lane order, and equal keys from one lane in the lane's arrival order. The order of
beats between different partitions is free.

Output stream and end of scan
-----------------------------

The FIFO writer takes one beat a cycle from the merges' output registers in round-robin order, and writes
it to a 64-entry FIFO that crosses into ``dma_clk``. ``out_tdest`` is the partition. An entry has
``out_tlast`` = 0.

When every lane has ``progress_done`` = 1, every ``queue_empty`` bit is 1 and every merge is empty, the
writer writes one end-of-scan beat for each partition in ascending partition order, and then pulses
``drain_done`` for one cycle. Every lane then clears ``progress_done``, returns to idle, and may take its
next SCAN_BEGIN. The end-of-scan beat has ``out_tlast`` = 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - scan id (lane 0's)
   * - 23 to 16
     - status: 0 complete, 1 aborted by a core reset, 2 aborted by a DMA reset
   * - 31 to 24
     - zero
   * - 63 to 32
     - number of entries of this partition in this scan, saturating
   * - 79 to 64, 95 to 80, 111 to 96, 127 to 112
     - format errors of lanes 0, 1, 2 and 3
   * - 191 to 128
     - zero

A full FIFO stalls every merge, and a full region stalls every lane that feeds it, so ``out_tready`` held
low stops the whole block without loss.

Throughput
----------

A lane accepts one beat each cycle while at most one record in eight cycles matches and the matches'
regions have room. A TABLE_CLEAR holds ``pageN_tready`` low for 256 cycles while the table is cleared. A
merge emits one entry every two cycles while its lanes supply heads and the FIFO has room.

At a scan boundary each lane stops behind its next SCAN_BEGIN until ``drain_done`` (see Scan states).
With no match left in any lane or merge, no TABLE_CLEAR in progress and room in the FIFO, a lane held at
its SCAN_BEGIN can take its next beat 8 + P ``core_clk`` cycles (12 at four partitions) after the last
lane takes its SCAN_END. The drain takes up to three cycles more when a lane has taken other beats in the
three cycles before its SCAN_END.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - merge
     - equal keys on two lanes
     - the lower lane's entry leaves first
   * - version table
     - TABLE_WRITE to a bucket, then a record that looks that bucket up
     - the record sees the new value; table writes and lookups pass the same stage in stream order
   * - queue memory port
     - a match write and a head refill read
     - the refill reads first, unless the match buffer holds three or more matches
   * - queue memory port
     - refill reads of two partitions
     - round robin, one read a cycle
   * - lane heads
     - two merges popping one lane in one cycle
     - both heads load from their next registers at that edge, since they are separate registers
   * - FIFO write
     - entries of several merges in one cycle
     - round robin, one write a cycle
   * - FIFO
     - full
     - the writer holds, every merge holds
   * - FIFO
     - empty
     - ``out_tvalid`` is 0 once the output register has been taken

Resets
------

``core_rst_n`` and ``dma_rst_n`` are asynchronous and active low. Each passes a two-flop synchronizer in
its own domain and is then a synchronous reset. In ``test_mode`` the pins drive the resets directly. Each
reset must be held low for at least 16 ``dma_clk`` cycles and at least 21 ``core_clk`` cycles (20 ns at
1,250 ps and 937 ps), which covers both synchronizers, the lanes' reset registers and the FIFO's clear
handshake at any ratio of the clocks. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - Lanes, merges and the FIFO writer are cleared. ``pageN_tready`` is 0 from the fifth ``core_clk``
       edge after the pin falls at the latest (two synchronizer stages, the lane's reset register in the
       top, and the ``page_tready`` register), and stays 0 while each lane clears its version table. It is
       1 again from the 261st ``core_clk`` edge after the pin rises at the earliest and the 262nd at the
       latest (two synchronizer stages, two reset registers, the 256-cycle table clear and the
       ``page_tready`` register). The lane's own logic enters reset one edge after ``page_tready``
       falls, so no beat is taken while it is in reset. A beat taken before ``pageN_tready`` falls is
       discarded by the reset. The FIFO is emptied.
   * - ``core_rst_n`` alone
     - The DMA side finishes the beat that it presents, then sends an aborted end-of-scan beat (status 1,
       other fields zero) for each open ``out_tdest``, in ascending order. An ``out_tdest`` is open when
       the host has taken an entry on it since it last took an end-of-scan beat on it.
   * - ``dma_rst_n`` low
     - ``out_tvalid`` is 0 from the fourth ``dma_clk`` edge after the pin falls at the latest (two
       synchronizer stages and the output register) until the reset ends. The FIFO and the output
       register are emptied.
   * - ``dma_rst_n`` alone
     - If any beat has been written to the FIFO since the last ``drain_done``, the scan is marked
       aborted, and each of its end-of-scan beats carries status 2. End-of-scan beats of the last finished
       scan that the host had not taken are sent again with status 2 and their other fields unchanged,
       ahead of any later beat of that partition. End-of-scan beats of older scans are not sent again.
       Which ``out_tdest`` values are open, and the aborted end-of-scan beats that an earlier core reset
       still owes, are kept, and those beats are sent once the DMA side runs again.
   * - both resets
     - Everything is cleared, and no aborted end-of-scan beat is sent after the second reset falls.
       Aborted end-of-scan beats sent before it stand.

The side in reset clears its pointer only after its own reset has ended, and the other side is released
about three of its cycles later, so the writer or ``out_tvalid`` can stay held for a few cycles after a
reset ends. For a few ``dma_clk`` cycles after ``core_rst_n`` falls, beats already read from the FIFO can
still reach the port.

Resets whose low times at the pins overlap act as both resets, in either order. Each reset reaches the
other clock's logic through synchronizers, so a reset that falls less than four ``core_clk`` cycles plus
four ``dma_clk`` cycles after the other rises may act either way, and either outcome is correct. Resets
further apart act one after the other. A core reset's aborted end-of-scan beats are therefore still sent
after a later DMA reset. After a DMA reset and a later core reset, each open ``out_tdest`` ends with an
end-of-scan beat: the resent beat of status 2 if it was on the port or taken before the core reset, and
otherwise an aborted beat after it. When a core reset falls before the host has taken every aborted end-of-scan beat of an earlier
core reset, the order at the port of those beats and of the beats written between the two resets is free.

The FIFO's pointers are cleared by a handshake. The domain in reset holds its pointer, and the other side
is held too (write side full, read side empty). Once each side has seen the other's request, both clear
their pointers and pointer synchronizers, and only then release their holds. A pointer therefore never
jumps while the other side samples it. The FIFO's read pointer that the write side sees counts the beats
that the host has taken.

A host that sees an end-of-scan beat for a later scan id on a partition treats every earlier scan of that
partition as ended.
