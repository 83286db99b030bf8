Interface
=========

Cuttyhunk-PME (``pme_top``) matches the segments of up to 4096 flows against a
compiled pattern set and reports every pattern occurrence with its flow and end
offset. This document gives everything that is seen at the ports and registers.
The internal organization is in the specification.

Clocks and resets
-----------------

============== =============== ===================================================
Port           Frequency       Use
============== =============== ===================================================
``core_clk``   1.0 GHz         ingress, reports, matcher and every register
``apb_clk``    at most 100 MHz APB4 interface only, no phase relation to core_clk
``core_rst_n`` (async)         active low, core domain
``apb_rst_n``  (async)         active low, APB domain
============== =============== ===================================================

Both resets may be asserted and released at any time relative to either clock.
Each is passed through a two-flop synchronizer in its own domain on both edges,
so its effect starts two to three cycles of its clock after the pin falls and
ends two to three cycles after the pin rises. The clock of a domain must run
while its reset is asserted. ``apb_clk`` may stop between APB transfers, but
not while ``core_rst_n`` is low.

Minimum reset lengths:

============== ================================================================
Reset          Minimum low time
============== ================================================================
``core_rst_n`` 40 ns and at least 4 ``apb_clk`` periods (40 ns at 100 MHz),
               whichever is longer. The 40 ns cover 40 ``core_clk`` cycles,
               which clear the slice reset retiming and every pipeline.
``apb_rst_n``  3 ``apb_clk`` periods
============== ================================================================

Core reset alone:

* ``in_tready`` and ``rpt_tvalid`` fall at the ``core_clk`` edge at which the
  synchronized reset asserts and stay low until the block is started again.
* Every segment, hit and report in flight is discarded. The report FIFO is
  emptied.
* ``CTRL.RUN`` and ``STATUS.CLEARED`` are cleared. All counters return to zero.
  ``TBL_ADDR`` returns to zero.
* Table contents (class maps, root tables, node tables, match list and flow
  contexts) are kept. Because the flow contexts no longer match what the
  neighbor has sent, ``CTRL.RUN`` cannot be set until a context clear has
  completed (``STATUS.CLEARED``), and the neighbor must resume each flow at a
  segment boundary.
* The APB side sees the core as not ready from at most 3 ``apb_clk`` cycles
  after the synchronized reset asserts until 17 ``core_clk`` cycles and 2 to 3
  ``apb_clk`` cycles after the synchronized reset ends (see APB4 below).

APB reset alone abandons the APB transfer in progress (no response is given).
The matcher keeps running, and no register or table changes, except that a
write whose request had already reached the core domain completes there. A
transfer may start in the first ``apb_clk`` cycle after ``apb_rst_n`` rises,
and it is answered once the synchronized reset has ended.

Both resets together act as the core reset, and the APB side restarts when its
own reset ends. The reset order does not matter.

Ingress (AXI4-Stream, core_clk, west edge)
------------------------------------------

=================== ===== ===================================================
Port                Dir   Meaning
=================== ===== ===================================================
``in_tvalid``       in    beat valid
``in_tready``       out   beat accepted when high together with ``in_tvalid``
``in_tdata[127:0]`` in    bytes; byte ``i`` is ``in_tdata[8*i+7:8*i]``, byte 0
                          comes first in the stream
``in_tkeep[15:0]``  in    byte ``i`` valid when bit ``i`` is set
``in_tlast``        in    last beat of a segment
``in_tid[11:0]``    in    flow ID
=================== ===== ===================================================

A segment is a run of 1 to 8 beats of one flow, closed by ``in_tlast``. Every
beat but the last carries 16 bytes, and the last carries 1 to 16 bytes from
byte 0 up. Segments of one flow are matched in arrival order as one continuous
stream. The flow ID of a segment is taken from its first beat.

``in_tready`` is high whenever ``CTRL.RUN`` is set, the core is out of reset
and the ingress skid buffer has room. It never depends on ``in_tvalid`` in the
same cycle. Under the traffic of the sustained-rate section below it stays
high.

Rule violations never stall the port and never change the state of another
flow. Each one increments ``ERRORS`` once:

=========================================== =====================================
Violation                                   Outcome
=========================================== =====================================
``in_tkeep`` not contiguous from bit 0      the beat carries the bytes below the
                                            lowest clear bit of ``in_tkeep``
a beat other than the last with fewer than  that beat closes the segment as if
16 bytes (after the rule above)             ``in_tlast`` were set
an eighth beat without ``in_tlast``         the segment ends with that beat;
                                            the next beat starts a new one
``in_tid`` changes inside a segment         the later beat's ``in_tid`` is
                                            ignored
a segment of zero bytes                     dropped; the flow's context is not
                                            read or written
=========================================== =====================================

A beat adds one to ``ERRORS`` whatever number of rules it breaks. A zero-byte last beat
after full beats is not a violation: the segment ends with the earlier beats.

Reports (AXI4-Stream, core_clk, west edge)
------------------------------------------

=================== ===== ================================================
Port                Dir   Meaning
=================== ===== ================================================
``rpt_tvalid``      out   report word valid
``rpt_tready``      in    report word taken when high with ``rpt_tvalid``
``rpt_tdata[63:0]`` out   report word
=================== ===== ================================================

Report word:

======= ======================================================================
Bits    Field
======= ======================================================================
11:0    flow ID
38:12   pattern ID
59:39   end offset: stream position of the match's last byte, counting the
        flow's first byte after the last context clear as 0, modulo 2^21
61:60   slice that matched the flow
62      byte position: 1 if the match ends on the second byte of a byte pair
        (end offset odd), 0 if on the first
63      more follow: 1 when another report of the same match-list walk follows
======= ======================================================================

Every occurrence of every pattern in a flow's stream is reported exactly once.
Reports of one flow leave in increasing order of end offset, and reports with
the same end offset leave in match-list order. Reports of different flows may
interleave in any order.

Report words leave the report FIFO through a skid buffer of one word and an
output register that drives ``rpt_tdata``. ``rpt_tready`` may stay low for
any time: the block then stops taking ingress beats once its buffers are
full, and loses nothing.
``rpt_tvalid`` does not fall until the word is taken, except by core reset.

A flow is assigned to the slice given by the XOR of the six two-bit groups of
its flow ID (``tid[1:0] ^ tid[3:2] ^ ... ^ tid[11:10]``).

APB4 (apb_clk, south edge)
--------------------------

The ports are ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``,
``apb_pprot[2:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``,
with the usual APB4 meaning. ``apb_pprot`` is ignored. A transfer ends with
``apb_pslverr`` and no effect when:

* the core is not ready (in reset, or within the recovery time after it), in
  which case ``apb_pready`` rises 2 ``apb_clk`` cycles after the access phase
  starts; a request that reaches the core during the recovery time is
  ignored there and ends the same way;
* ``apb_paddr[1:0]`` is not zero, or the address is not in the register map;
* a write has ``apb_pstrb`` other than ``4'b1111``;
* a write to ``ID``, ``CONFIG`` or ``STATUS``, or a read of ``CMD``;
* a table access (``TBL_DATA``) or a ``CMD.CLEAR`` while the matcher is not
  stopped and drained (``STATUS.IDLE`` low), or while a clear is running;
* a write that sets ``CTRL.RUN`` while ``STATUS.CLEARED`` is low or a clear is
  running.

A read that ends with ``apb_pslverr`` returns zero. Every other transfer takes
effect exactly once. A transfer takes about 10 ``apb_clk`` cycles, because the
request and its response each cross a two-flop synchronizer.

A core reset that meets a transfer ends it either with ``apb_pslverr`` and no
effect, or normally with its effect made exactly once; which of the two depends
on whether the request reached the core before the reset. A read completed
normally returns the value from before the reset.

Registers
---------

Addresses are byte addresses. Reset values are those after a core reset.

======= ============ ==== ===========================================================
Address Name         Type Fields
======= ============ ==== ===========================================================
0x000   ID           RO   0x504D4501
0x004   CONFIG       RO   [3:0] slices (4), [7:4] lanes per slice, [15:8] staging
                          slots per slice (16), [27:16] flow contexts / 16 (256)
0x008   CTRL         RW   [0] RUN, reset 0
0x00C   STATUS       RO   [0] RUNNING (ingress open), [1] IDLE, [2] CLEAR_BUSY,
                          [3] CLEARED, [4] REPORTS_PENDING (report words not yet
                          taken)
0x010   CMD          WO   [0] CLEAR: write 1 to start a context clear
0x020   TBL_ADDR     RW   [12:0] index, [18:16] table, [21:20] slice (reads of
                          slice tables), [26:24] copy (reads of class maps and root
                          tables); reset 0
0x024   TBL_DATA     RW   one 32-bit word of the entry at ``TBL_ADDR``; each access
                          then adds 1 to the index field
0x040   BEATS        RO   ingress beats accepted
0x044   SEGMENTS     RO   segments finished (counted when a slice finishes
                          matching the segment; zero-byte segments not counted)
0x048   REPORTS      RO   report words sent
0x04C   ERRORS       RO   ingress rule violations
0x050   CONFLICTS    RO   bank conflicts (a lane lost arbitration), all slices
0x054   CHAINS       RO   extra passes for chained node records, all slices
0x058   HIT_STALLS   RO   passes replayed because the hit queue had no room
======= ============ ==== ===========================================================

Register bits outside the listed fields read as zero and are ignored on
writes. Counters count up, wrap at 2^32 and are cleared by core reset or by
any write to a counter address (the written value is ignored).

``STATUS.IDLE`` is set 16 cycles after ``CTRL.RUN`` is clear and no beat,
segment, context request, hit or match-list walk is in progress anywhere in
the block. Report words waiting in the report FIFO do not hold it low, and a
clear does not lower it. ``STATUS.RUNNING`` is set while ingress is open: while
``CTRL.RUN`` is set, and after it is cleared until the open segment ends.
``STATUS.REPORTS_PENDING`` is set while a report word is being written into
the report FIFO, is held in that FIFO or its skid buffer, or waits on
``rpt_tdata`` to be taken. A write to ``CMD`` with bit 0 clear has no
effect. ``TBL_ADDR`` may be written at any time, and its index advances only
after a ``TBL_DATA`` access that ends without ``apb_pslverr``. Clearing
``CTRL.RUN`` closes ingress at the next segment boundary: a segment whose
first beat was accepted is taken to its end, and ``in_tready`` then stays
low.

A context clear (``CMD.CLEAR``) writes the root context (state 0, no carried
byte, offset 0) into all 4096 flow contexts. It takes 2,100 ``core_clk`` cycles
or less, during which ``STATUS.CLEAR_BUSY`` is set, and then sets
``STATUS.CLEARED``, which stays set until the next core reset.

Tables
~~~~~~

A table is read and written one 32-bit word at a time through ``TBL_DATA``, at
the index in ``TBL_ADDR``. Writes go to every copy of a table in every slice,
so every slice holds the same pattern set. Reads of slice tables come from the
slice and copy that ``TBL_ADDR`` selects. A copy that the table does not have
reads as zero (class maps 4 and up, root tables 2 and up at ``LANES = 2``).

===== ============== ================= =============================================
Table Name           Index             Words
===== ============== ================= =============================================
0     class map      0 to 31           one word: bits 31:0 of map word ``index``;
                                       copy ``2*lane + position`` (position 0 is the
                                       first byte of a pair)
1     root table     0 to 255          one word: root entry ``index``; copy ``lane``
2     node table     0 to 2047         record ``index[10:2]``, word ``index[1:0]``
                                       (bits ``32*w+31`` to ``32*w``)
3     match list     0 to 4095         entry ``index[11:1]``, word ``index[0]``
                                       (word 0 bits 31:0, word 1 bits 38:32)
4     flow context   0 to 8191         flow ``index[12:1]``, word ``index[0]``
===== ============== ================= =============================================

Writes of a node record are collected in holding registers and made when
word 3 is written, so the words of a record must be written in order 0 to 3.
Likewise a match-list entry or a flow context is written when word 1 is
written, and tables 3 and 4 share one holding register for word 0. Each
commit (word 3 of a node record, or word 1 of a match-list entry or flow
context) empties the holding registers from which it is made. A write of
word 3 (or word 1) without the earlier words of the same entry therefore
writes those words as zero, and so does a second write of that word alone.
A read of word 1 of tables 3 and 4 returns bits 38:32 of the entry in bits
6:0. Unused bits read as zero. Table 5 and above, and indexes beyond a
table's size, end with ``apb_pslverr``.

Formats
~~~~~~~

Byte classes are 4-bit numbers. The class pair of bytes ``(a, b)`` is
``k = 16*class(a) + class(b)``. Class map word ``w`` holds the classes of
bytes ``8*w`` to ``8*w+7``, byte ``8*w+j`` in bits ``4*j+3`` to ``4*j``.

Root entry (32 bits):

====== =====================================
Bits   Field
====== =====================================
8:0    target state
9      second-byte hit flag
18:10  first-byte list head (0: none)
31:19  zero
====== =====================================

Node record (128 bits), at record address ``r`` (0 to 511):

========== ================================================
Bits       Field
========== ================================================
127        chain: the next record ``r+1`` continues this node
126:124    transition count (0 to 4)
31i+30:31i transition ``i`` (0 to 3), fields below
========== ================================================

Transition (31 bits, offsets within the transition):

====== ================================================================
Bits   Field
====== ================================================================
7:0    key: first class pair of the range
11:8   run: the range holds class pairs ``key`` to ``key + run``
20:12  target state
21     second-byte hit flag
30:22  first-byte list head (0: none)
====== ================================================================

Match-list entry (39 bits): bits 26:0 pattern ID, bit 27 last, bits 38:28
link (the next entry's index when bit 27 is clear).

Flow context (39 bits): bits 8:0 state, bit 9 carry flag, bits 17:10 carried
byte, bits 38:18 offset (bytes of the flow received since the last clear,
modulo 2^21). The carried byte is ignored when the carry flag is clear, and
the block then writes it as zero.

Matching
~~~~~~~~

A state is a record address; state 0 is the root and has no record. A flow
consumes its stream two bytes at a time. One step from state ``s`` with class
pair ``k``:

1. If ``s`` is 0, the result is root entry ``k``.
2. Otherwise record ``r = s`` is read. The result is the first transition ``i``
   below the transition count with ``key <= k <= key + run``.
3. With no such transition, if the record's chain bit is set, step 2 is
   repeated with ``r + 1``; otherwise the result is root entry ``k``.

The result gives the next state (its target state). A nonzero first-byte list
head ``h`` reports the list at match-list entry ``512 + h``, ending on the
pair's first byte. A set second-byte hit flag reports the list at entry
``target``, ending on the pair's second byte. A list is walked from its head
entry along the links until an entry with the last bit set, and each entry
gives one report word.

When the carried byte and the segment's bytes add up to an odd count, the
segment ends with a half step: the last byte is paired with class 0, only its
first-byte list is reported, and the flow keeps the state from before the half
step and carries the byte. The next segment of the flow starts with the pair
(carried byte, first byte), whose first-byte list is not reported again. Byte
pairs therefore always start at even stream offsets.

Sustained rate
~~~~~~~~~~~~~~

With no bank conflict and no chained record, each lane takes one byte pair per
cycle, which is 4 bytes per cycle per slice at ``LANES = 2`` and 16 bytes per
cycle for the block, the full ingress rate. The block accepts that rate with
no ingress stall when:

* at least 8 flows are active in each slice (32 in all, spread evenly by the
  slice hash);
* each slice receives an equal share of the bytes over every few segments;
* each flow receives an equal share of its slice's bytes over every few of its
  segments;
* at most one segment in four is shorter than 8 beats, and at most one in
  four consecutive segments of a flow;
* ``rpt_tready`` is high and reports stay below one word per cycle.

Every segment costs a context read and a write-back unless it follows a
segment of its flow in the slice, so short segments lower the rate. With half
of the segments 1 beat long the block accepts about 15.4 bytes per cycle, and
with 1-beat segments only about 12.3 (48 flows a slice, RTL simulation, run
record ``rtl-workload-rate``).

When both lanes of a slice read one node bank in the same cycle, the lane that
lost the previous conflict in the same interleave slot wins and the other
replays its step four cycles later. Traffic that keeps both lanes off the root loses about a
quarter of the slots to conflicts: about 12 bytes per cycle at ``LANES = 2``
by that count, and 11.1 in the testbench's off-root run (``test=offroot``).
Each extra record of a chained node costs one more pass of that context.

The step loop of one context, from one byte pair to the next of the same
flow, is 4 ``core_clk`` cycles, so matches of a pattern that repeats every two
bytes in one flow leave at most 4 cycles apart under full load (measured by the
testbench as ``step_loop_cycles``).

Ordering where requests meet
----------------------------

========================================== ====================================
Case                                       Outcome
========================================== ====================================
two lanes read one node bank in a cycle    one wins as above; results are the
                                           same in any order, only rate changes
segments of one flow in flight together    matched strictly in arrival order as
                                           one stream; the later one waits
context read of a flow against its         a read always returns the context
write-back                                 written by the flow's previous
                                           segment
APB table access while running             ``apb_pslverr``, no effect
APB write to ``CTRL`` during a clear       ``RUN`` cannot be set; clearing it is
                                           allowed
report FIFO full                           match-list walks stop, hit queues
                                           fill, lanes with hits stall and
                                           replay, then ingress stops; nothing
                                           is lost
core reset during an APB transfer          see APB4 above
reports of different flows                 order free
========================================== ====================================

Test ports
----------

=================== ===== =================================================
Port                Dir   Meaning
=================== ===== =================================================
``test_mode``       in    0 in functional use; 1 bypasses reset synchronizers
``scan_en``         in    0 in functional use; scan shift enable
``scan_in[39:0]``   in    scan chain inputs (0 to 7 top, 8*n+8 to 8*n+15 slice n)
``scan_out[39:0]``  out   scan chain outputs
=================== ===== =================================================

In functional use ``test_mode`` and ``scan_en`` are held low.
