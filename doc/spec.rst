Specification
=============

Cuttyhunk-PME is one match cluster of a DPI processor. It matches the traffic
of a 100 Gb/s port against a compiled pattern set at 1.0 GHz in ASAP7, two
bytes per step. Four identical match slices (``pme_slice``, hardened once and
placed four times as ``u_slice0`` to ``u_slice3``) sit under a top level
(``pme_top``) that distributes segments to the slices, keeps the flow
contexts, expands hits into reports and holds the registers. The ports,
registers, table formats and matching rules are given in the interface
document, and are not repeated here.

Data flow
---------

An ingress beat enters the top's skid buffer and the distributor. The
distributor checks the segment rules, hashes the flow ID to a slice and sends
the beat to that slice over the ``seg_`` port. The slice stores the segment in
a staging slot, obtains the flow's context (from the top over the ``ctx_``
port, or from an earlier segment of the same flow still in the slice), and a
lane context steps through the segment two bytes at a time. Hits go to the
slice's hit queue and over the ``hit_`` port to the top's expander, which walks
the match list and writes one report word per pattern into the report FIFO.
At the end of the segment the context is written back to the top.

Slice interface
---------------

Every slice port is driven by a flip-flop and captured by a flip-flop. The top
places one register stage for each slice next to that slice's pins, so a
signal takes two cycles from the top logic to the slice logic and two back.
Credits are returned as one-cycle pulses, one credit per pulse.

=========================== ===== ============================================
Port                        Dir   Meaning
=========================== ===== ============================================
``core_clk``                in    clock
``rst_n``                   in    synchronized core reset from the top, active
                                  low; retimed by two flops in the slice
``test_mode``, ``scan_en``  in    test controls
``scan_in[7:0]``            in    scan chain inputs
``scan_out[7:0]``           out   scan chain outputs
``seg_valid``               in    a beat
``seg_first``               in    first beat of a segment
``seg_last``                in    last beat of a segment
``seg_flow[11:0]``          in    flow ID (valid on every beat)
``seg_bytes[4:0]``          in    bytes in this beat, 0 to 16 (0 only on a
                                  last beat after full beats)
``seg_data[127:0]``         in    beat data, byte 0 in bits 7:0
``seg_credit``              out   one staging slot freed
``ctx_req_valid``           out   a context request
``ctx_req_write``           out   1: write-back, 0: read
``ctx_req_flow[11:0]``      out   flow ID
``ctx_req_tag[3:0]``        out   staging slot of a read, returned with the
                                  response
``ctx_req_data[38:0]``      out   context of a write-back
``ctx_credit``              in    one request buffer entry freed in the top
``ctx_rsp_valid``           in    read response
``ctx_rsp_tag[3:0]``        in    tag of the request
``ctx_rsp_data[38:0]``      in    context read
``hit_valid``               out   a hit record
``hit_flow[11:0]``          out   flow ID
``hit_head[10:0]``          out   match-list entry of the list head
``hit_offset[20:0]``        out   end offset
``hit_pos``                 out   1: the match ends on a pair's second byte
``hit_credit``              in    one hit buffer entry freed in the top
``tbl_valid``               in    table access
``tbl_write``               in    1: write, 0: read
``tbl_table[2:0]``          in    0 class map, 1 root table, 2 node table
``tbl_index[10:0]``         in    index as in ``TBL_ADDR``
``tbl_copy[2:0]``           in    copy for reads
``tbl_wdata[31:0]``         in    write data
``tbl_ack``                 out   access done; ``tbl_rdata`` valid for reads
``tbl_rdata[31:0]``         out   read data
``evt_idle``                out   level: no segment, request or hit in the
                                  slice
``evt_segment``             out   pulse: a segment finished
``evt_conflict[1:0]``       out   lanes that lost bank arbitration this cycle
                                  (count of set bits)
``evt_chain[1:0]``          out   lanes that made a chained pass this cycle
``evt_hit_stall[1:0]``      out   lanes that replayed for want of hit queue room
=========================== ===== ============================================

The width of the ``evt_`` vectors is ``LANES``.

Segment beats. The top sends a beat of a new segment only while it holds a
slot credit for that slice, and takes one credit at each first beat. The beats
of one segment go to the slice in order, with no beat of another segment to
that slice in between. A slice returns a credit when a slot is freed. After
its retimed reset ends, the slice sends its 16 credits, one per cycle. The top
resets its credit counters to zero.

Context channel. A slice sends reads and write-backs in one in-order stream.
It sends a request only while it holds a credit and takes one per request. The
top buffers at least 8 requests per slice, grants its 8 credits to a slice
once its own reset has ended, and returns one when it takes a request from the
buffer. The top serves each slice's requests in order. Responses carry no
credit: each read has a staging slot waiting for it, and the slice takes a
response in any cycle. Because a flow lives in one slice and a slice's requests
are served in order, a read returns the latest write-back of its flow.

Hit port. A slice sends a hit record only while it holds a credit. The top
buffers 8 hit records per slice and grants its 8 credits after its reset.

Table port. The top sends one access at a time as a one-cycle
``tbl_valid`` pulse and waits for ``tbl_ack`` before the next, and sends
accesses only while the block is stopped and drained. ``tbl_ack`` and
``tbl_rdata`` reach the slice pins three cycles after ``tbl_valid``;
``tbl_rdata`` is meaningful only for reads, and a copy number beyond the
slice's lanes reads as zero. A write of node-record word 0 starts a new
record, words 1 and 2 are held, and word 3 writes the whole record into bank
``r[0]`` at macro address ``r[8:1]``; held words of another record are written
as zero. A read of a node record reads the record and returns the selected
word.

Events. ``evt_conflict`` pulses in S0 for a lane that lost bank arbitration,
``evt_chain`` in S3 for each pass that goes on to the next record, and
``evt_hit_stall`` in S3 for a pass replayed for want of hit-queue room.
``evt_idle`` is high when no slot is occupied, no context request is queued,
no credit is owed, no segment is open, the hit queue is empty, no lane is
active and no table access is in progress.

Staging and admission
---------------------

A slice has 16 staging slots of 8 words in the staging buffer (two 1R1W
fakeregfile_128x64 side by side, word address ``8*slot + beat``). A slot holds
one segment, with its flow ID, byte count, and state: free, filling, waiting
for its context, ready, bound to a lane context, or done.

At a segment's first beat, admission takes a free slot and looks up the flow
among the slots that hold a segment of that flow whose end context has not yet
been written back or handed on. A flow counts as in the slice until its
write-back has entered the context channel.

* If the flow is in the slice, the new slot is linked behind the latest one of
  the flow and will take that segment's end context directly.
* If the latest segment of the flow finishes in the cycle in which the new
  segment is admitted, its end context goes straight to the new slot (the
  bypass), and no write-back is sent.
* Otherwise admission sends a context read for the new slot.

The look-up, the hand-over and the decision to write back are made in the same
cycle, so a segment is never both handed a context and left to read one.

A slot becomes ready when its last beat is stored and its context has arrived.
A lane context takes its next segment when it has fetched the last word of the
current one. If the current segment has a linked successor, the context waits
for the successor's last beat and continues with it, carrying the end context
inside the lane, ahead of older ready slots. Otherwise the scheduler binds the
oldest ready slot (by admission order). Binding takes three cycles (choice in
the context's S0, slot read, write in S2), and a slice binds at most one slot
per cycle. The first word of the next segment and its first class pair are
fetched into a second register while the current segment finishes, so a
segment switch loses no pass.

A slot is freed at once when its end context is handed to a successor. With a
write-back it stays occupied, no longer live, until the write-back has been
sent on ``ctx_``. One segment end is handled per cycle in a slice, and a lane
whose segment-end register is still full replays its last pair.

Lane pipeline and step loop
---------------------------

Each lane interleaves four contexts, one per interleave slot (cycle number
modulo 4). A context issues one step in each of its slots. Before S0, the
context's byte pair is taken from its word buffer, the two bytes' class-map
words are read from the lane's two class maps, and the class pair is
registered.

=====  =================================================================
Cycle  Work
=====  =================================================================
S0     state register, bank select by record address bit 0, 2x2 arbiter
       and crossbar, address registered at the bank's macros; root-table
       address registered
S1     SRAM access; each bank's 128-bit output registered beside it
S2     lane takes its bank's register and compares against the four
       transitions; results registered
S3     priority pick, root or chain choice, next state written back to the
       context; hits to the offset unit
=====  =================================================================

The loop from the state register through the node read and back is 4 cycles,
so four contexts keep a lane busy. A step from state 0 reads only the root
table and takes no bank. The root table is addressed in S1, and its entry is
available in S2 beside the bank register. Each node bank is a pair of fakeram_256x64 (low and
high half) sharing address and control; bank ``b`` holds the records with
address bit 0 equal to ``b``, at macro address ``r[8:1]``.

Bank arbitration. When two lanes ask for one bank in one cycle, the lane that
lost the last conflict in the same interleave slot wins. Each of the four
slots keeps its own last-loser record, so a context that loses wins at its
next attempt. The losing context replays the same step in its next slot. With
three lanes, the favored lane of a slot becomes, after a conflict, the first
losing lane after the winner.

Hit queue. A step may push up to two hit records (first-byte list, then
second-byte list, in that order). The room is checked when the step commits
in S3: a pass with records commits only if the queue's count plus the records
of passes already committed and not yet written is at most ``16 - 4*LANES``
(8 at two lanes); otherwise the pass is replayed in the context's next slot
and ``evt_hit_stall`` pulses. A pass pushes all its records or none, so the
16-record queue never overflows. Passes without hits never stall. Checking at
commit rather than at issue keeps three passes of a lane in flight, which a
check at issue would not allow without emptying the queue.

Chained records. When no transition matches and the chain bit is set, the
context's record address becomes ``r + 1`` and the same class pair is stepped
again in the context's next slot.

Segment end. After the last pair (or the half step), the context's end state,
carry and offset go to the linked successor slot, or else to the context
channel as a write-back. The slot is then freed and a credit returned.

Top level
---------

The distributor applies the ingress rules of the interface document and sends
each beat to its slice. A first beat whose slice has no slot credit waits in
the skid buffer, which stops ingress.

The flow-context table is two fakeram7_2048x39 banked by flow ID bit 0, at
address ``flow[11:1]``. Each bank serves one request per cycle, picked round
robin from the four slices' request buffers whose head request is for that
bank. A read response goes back to its slice with its tag. The arbiters register
their choice a cycle ahead, so a stale choice costs a cycle and a slice may be
served twice in a row. The top grants each slice its 8 context credits and 8
hit credits in cycles 9 to 16 after the top's reset ends, after the slice's
retimed reset has ended, and each request and hit buffer holds exactly 8
entries.

The expander takes hit records from the four slices' hit buffers in round
robin order, walks each list one entry per cycle, and writes one report word
per entry into the report FIFO (fakeregfile_64x64). It stops when the FIFO
has no room for the walk in flight.

The APB bridge crosses into the core domain with a four-phase request and
acknowledge handshake through two-flop synchronizers. The address, data and
write flag are held stable while the request is high, and the response data
and error flag while the acknowledge is high. The core acts on a request only
when it rises after the core left reset. Its acknowledge is cleared only by
the request falling, not by core reset, so a request that the core completed
before a reset is acknowledged normally. A core-ready flag in the core domain,
cleared at once by the synchronized core reset and set 16 cycles after it
ends, reaches the APB domain through its own synchronizer. While a transfer
waits, the bridge completes it with ``apb_pslverr`` only when the ready flag
has been seen low for 3 ``apb_clk`` cycles with no acknowledge, so that an
acknowledge raised before the reset is never missed.

A table write is acknowledged in the cycle it is made. The slice register
stage passes ``tbl_valid`` without reset, and the context-table enable has
none, so a core reset either stops both a table write and its acknowledge or
lets both through. A ``CMD.CLEAR`` acknowledged just before a core reset may
never run, which is harmless because the reset clears ``STATUS.CLEARED``.

Resets, clocks and test
-----------------------

Each reset pin passes through a two-flop synchronizer (``pme_reset_sync``)
with no asynchronous reset, so both edges are synchronous to its clock; in
``test_mode`` the pin is used directly. The synchronized core reset goes to
every core flip-flop in the top and, through the slice register stage, to each
slice's ``rst_n``, where two more flops retime it. Only control state is
reset, and every flip-flop's reset is synchronous. Input capture flip-flops
have no reset, and reset is applied after them, so every port meets a
flip-flop directly. A zero-byte last beat writes nothing into the staging
buffer. ``in_tready`` and
``rpt_tvalid`` are the AND of their flip-flops with the synchronized core
reset (inverted), so they fall in the cycle the reset takes effect.

Clock gates (``pme_clock_gate``) switch off each lane, each slice's admission
path and the top's table-access path when idle. The admission gate is open in
reset, while the top holds any slot credit of the slice, while a segment is
open, and for one cycle after a beat. Every register clock gate is held open
while its level is in reset, so every gated flip-flop sees the reset.

Every SRAM macro is clocked through clock gates of its own wrapper, whose
enable is the macro's access. A single-port macro's clock follows its chip
enable. A register file's read clock follows its read enable and its write
clock its write enable, since each clock pin draws energy at every edge. A
node bank's two halves share their gate, as do the two halves of the staging
buffer on each port. A macro's clock therefore has a rising edge in exactly
the cycles that read or write it, table accesses from APB included, and in
no other cycle. The SRAM gates are not opened by reset, because a macro holds
no state that a reset clears. The macros' views charge energy at every clock
edge whatever the enables are, so a stopped clock is where the SRAM power is
saved. ``scan_en`` opens every gate, as it does for the register gates.

The enables are taken in the access cycle itself, not a cycle ahead. Each is
one of the registered valid flags of its stage (``map_valid``,
``s1_valid``, the context table's registered enable) or the same logic that
already drives the macro's chip enable (the node banks' arbiter, the staging
reads and writes, the report FIFO and the match-list walk). The gate's
enable path leaves the same registers as the chip enable and ends at a
clock gate whose clock arrives one cell earlier than the macro's, so it is
no longer than the chip enable's path by more than that cell.

SRAM contents survive both resets.

Sizes and margins
-----------------

Rate. A lane steps one byte pair per cycle when its four contexts each issue
once every four cycles, so two lanes give 4 bytes per cycle per slice and four
slices give 16 bytes per cycle, which is one full 128-bit ingress beat per
cycle. The step loop is exactly four cycles (S0 to S3) because four contexts
share a lane, and a fifth stage would need a fifth context to keep the rate.

Staging slots. A context works on one segment at a time, at one pair every
four cycles, so a slice needs 8 segments of different flows in work to run at
full rate. The 16 slots give 8 in work and up to 8 waiting or pre-bound. An
8-beat segment holds its slot for 256 cycles, and the slice receives one
every 32 cycles at full rate, so the 128 staging words are the limit on
buffering and not the slot count.

Credits. A signal takes two registers from the top logic to the slice logic
(the top's stage and the slice's input register) and two back, so a credit
returns 4 cycles after the entry is freed, and one cycle more passes before
the sender sees it. A receiver that buffers 8 entries therefore covers the
round trip of 5 cycles with 3 to spare. The slot credit covers a whole
segment, because a slot has room for 8 beats.

Hit queue. A lane has at most three passes between commit and push, and a
pass pushes at most two records, so the queue keeps ``4 * LANES`` entries (8
at two lanes) beyond its count free for passes in flight, and its 16 entries
leave 8 for buffering toward the top.

Context table. Each segment needs one read and one write-back unless it
follows a segment of its flow in the slice. Two single-port banks give two
accesses per cycle. At full rate with 8-beat segments the block finishes a
segment every 8 cycles, which uses an eighth of that, while with 1-beat
segments only it would need all of it, which is why the interface document
states the traffic that the full rate needs.

Clock budgets. At 1.0 GHz with 30 ps of setup uncertainty and 5% derating,
a path has about 920 ps. The SRAMs give 218 ps from clock to data before their
10% derate, so a macro output is registered beside the macro and the next
cycle does the logic. Port budgets count from the mean clock arrival at the
port registers, so the insertion delay of the tree (at most 595 ps) does not
eat into the 450 ps and 400 ps given to the neighbor. The floorplan, clock
tree plan, power grid and the derivation of the outline and strap sizes are
given in the physical flow document.
