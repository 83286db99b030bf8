Verification
============

The self-checking top-level testbench ``pme_tb`` (``tb/pme_tb.sv`` with the
package ``tb/pme_tb_pkg.sv``) drives ``pme_top`` only through its ports and
checks it against the interface document. It is built by Verilator with
``--binary --timing`` and runs from the root of the repository, one run per
plusargs entry. A run passes when its last line is ``BENCH PASS``. Every
failed check prints a line that starts with ``BENCH FAIL``, and a watchdog
ends a run that hangs.

Stimulus and expected results
-----------------------------

Each run loads one case folder from ``tests/cases/`` that the Python model
writes: the table words (``tables.txt``), the ingress beats (``beats.txt``),
the expected report words (``reports.txt``) and a summary (``case.txt``, of
which ``errors`` and ``segments`` are used). Table words are written over APB
in file order, with ``TBL_ADDR`` written only where the index is not the next
one. Flow contexts (table 4) are written after the context clear, because the
clear would overwrite them.

The package holds a second, independent reading of the matching rules of the
interface document (class maps, root and node steps with chaining, the half
step and carried byte, match-list walks, the ingress rules and the report
word). Before any beat is sent, it replays the case and must give the same
words for every flow as ``reports.txt``, so a disagreement between the model
and the document stops the run. It also provides the expected reports for
traffic that the testbench generates itself, and the expected flow contexts
that are read back through table 4.

Reports are compared per flow, in order and as exact 64-bit words. A report
for a flow with nothing outstanding fails at once. After all expected words
have arrived, the testbench waits 400 more cycles, and any word that arrives
then also fails.

Clocks and bring-up
-------------------

``core_clk`` takes its period from ``+period_ns`` (1.0 ns). ``apb_clk`` runs
at 10 ns from a first edge at 3.3 ns, so no edge of one clock meets an edge
of the other. Inputs are changed in the cycle after the edge at which outputs
are sampled. In the APB domain they change 1 ns after the edge, because
Verilator runs a nonblocking assignment in an initial block as a blocking one.

Every run starts with ``core_rst_n`` low for 40 ns and ``apb_rst_n`` low for
30 ns, polls ``ID`` until it no longer ends with ``apb_pslverr``, checks
``ID`` and ``CONFIG``, loads the tables, writes ``CMD.CLEAR``, polls
``STATUS`` until ``CLEARED`` (at most 2,100 cycles, plus the APB latency) and
sets ``CTRL.RUN``. At the end of a run ``RUN`` is cleared, ``STATUS.IDLE`` is
awaited, and ``BEATS``, ``SEGMENTS``, ``REPORTS`` and ``ERRORS`` are compared
with the counts of the run.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

* ``in_tvalid`` is held, with its data, until ``in_tready``.
* ``rpt_tvalid`` never falls and ``rpt_tdata`` never changes before the word is
  taken, except across a core reset.
* From the fourth ``core_clk`` edge after ``core_rst_n`` falls until ``RUN``
  is written again, ``in_tready`` and ``rpt_tvalid`` are low, so no handshake
  completes.
* A read that ends with ``apb_pslverr`` returns zero, and every APB transfer
  completes within 400 ``apb_clk`` cycles.

Runs
----

========================== ============ ==========================================================
Plusargs                   Case         Checks
========================== ============ ==========================================================
``+test=smoke``            smoke        reports, counters, flow contexts read back
``+test=workload``         workload     ``in_tvalid`` held high; reports, counters; rate of at
                                        least 16 bytes per cycle
``+test=offroot``          offroot,     ``in_tvalid`` held high; reports, counters; rate measured;
                           crowd        then 24 flows per slice off the root, whose segments come
                                        in random order; reports, counters, flow contexts
``+test=steploop``         steploop     reports, counters; step loop at most 4 cycles
``+test=chain``            chain,       reports, counters; ``CONFLICTS`` and ``CHAINS`` nonzero;
                           starve,      eight flows of one slice that contend for one bank in
                           starve_odd   every slot end within a quarter of their run of each
                                        other, on bank 0 (starve) and on bank 1 (starve_odd)
``+test=handover``         handover     the gap from segment A to segment B of a flow grows by one
                                        cycle per flow, from 0 to 40; reports, counters
``+test=segments +seed=7`` segments     random gaps of 0 to 3 cycles before half the beats;
                                        ``RUN`` cleared in mid-traffic, after which ingress closes
                                        at a segment boundary and stays closed for 300 cycles;
                                        reports, counters
``+test=firstbyte``        firstbyte    reports, counters, flow contexts
``+test=onebyte +seed=3``  onebyte      ``rpt_tready`` high in 40% of cycles at random; reports,
                                        counters
``+test=credits +seed=5``  onebyte      see below
``+test=resets +seed=11``  reset        see below
``+test=violations``       violations   see below
========================== ============ ==========================================================

All runs together take about 7 seconds of wall time, with a 400 us watchdog
on simulated time in each.

Credits
~~~~~~~

Twelve flows of slice 2 receive 400 back-to-back one-beat segments, with
their contexts preset to offsets 31 to 735 bytes short of the 2^21 wrap. The
first beat waits on ``in_tready`` before ``RUN`` is set, so it enters in the
first cycle in which the block is started. ``rpt_tready`` is held low for
2,000 cycles, during which ingress must stop (no beat in the last 500 cycles)
and ``STATUS.REPORTS_PENDING`` must be set. The reports are then released and
compared. The same traffic is sent again and, after 2,000 cycles of
backpressure with every buffer full, a minimum core reset is applied. After
the restart the sequence is repeated, and the counters and the flow contexts
of the twelve flows are checked at the end.

Two more sequences follow on cleared contexts, each with ``rpt_tready`` low
until 300 cycles after its last beat. Six flows send 128-byte segments that
report on every byte (``ab`` repeated), so their contexts stall at once, and
single-beat successors of those flows then wait behind them.

1. Waiting slots. Three more flows keep the other two contexts busy, one with
   a segment that finishes without a report and two that stall on their first
   pair. After 300 cycles two new flows each send one segment. Both must be
   matched once the reports are released, with every slot but two occupied
   while they wait.
2. Slow successor. A context takes the only word of a one-beat segment of a
   new flow and stalls on its last pair, with every slot occupied. A segment
   without reports sent just before it finishes and frees one slot, and after
   400 cycles the flow's next segment of eight beats arrives into that slot.
   The context must wait for the last beat before it continues, so all 128
   bytes are matched.

Last, 800 segments of one to four bytes go to the twelve flows at random with
``rpt_tready`` high, so that two lanes often end segments in the same cycle.
Reports, counters and the flow contexts of the twelve flows are then checked.

Resets
~~~~~~

``rpt_tready`` is high in 70% of cycles, so report words are waiting when a
reset arrives. Resets are at their minimum lengths, and each starts at an
offset that does not line up with either clock.

1. Core reset alone after a third of the beats. Reports that leave before the
   reset takes effect must continue each flow's expected sequence. From the
   first ``apb_clk`` cycle after the pin rises, ``ID`` is read until it
   succeeds, and each earlier read must end with ``apb_pslverr``. Then
   ``CTRL``, ``STATUS``, ``TBL_ADDR`` and all counters must read zero, and
   setting ``RUN`` must end with ``apb_pslverr``. After a clear the case is
   replayed and must match exactly.
2. APB reset alone after a third of the beats, during a read of ``BEATS``.
   That read gets no response, the read of ``ID`` in the first cycle after
   the pin rises must succeed, ``RUN`` is still set, and the reports and
   counters of the whole replay must be exact.
3. Both resets together, in either order, then the checks of step 1.
4. A core reset swept across a write of class map word 0 (which ``TBL_ADDR``
   returns to), at 64 offsets 2.3 ns apart, and across a read at 32 offsets.
   A write that completes must be read back, and a write that ends with
   ``apb_pslverr`` must leave the old word. A read returns either the word
   or ``apb_pslverr`` and zero. The sweep must reach both outcomes.
5. An APB reset swept across the same write at 32 offsets. The write may be
   abandoned or land, but never ends with ``apb_pslverr``, and the first
   access after the reset must succeed.
6. A read of ``ID`` 80 ns into a held core reset must end with
   ``apb_pslverr`` after at most 4 wait cycles.
7. The class map word is restored and the case replayed once more, which
   shows that no table was changed by the resets.
8. The end of a context clear, swept against single accesses, each after a
   core reset and a ``CMD.CLEAR`` write. Back-to-back ``STATUS`` reads find the
   ``apb_clk`` cycles around the end, one read is then made in each of those
   cycles, and the first cycle whose read sees the end is swept back over one
   ``apb_clk`` period in 0.5 ns steps. Since ``apb_clk`` is exactly a tenth of
   ``core_clk`` in the testbench, each step stretches one ``core_clk`` cycle
   after the ``CMD`` write. Every read must show ``CLEAR_BUSY`` or ``CLEARED``,
   a write that sets ``RUN`` at the same point must end with ``apb_pslverr``
   exactly when that read shows ``CLEAR_BUSY``, and the sweep must see both.

Violations
~~~~~~~~~~

The case holds seven kinds of rule violation, three times each, between good
segments. Reports must be exact and ``ERRORS`` must equal ``case.txt``. The
APB error cases are checked by the response and by the absence of any effect:

* misaligned and unmapped addresses, reads of ``CMD``, writes to ``ID``,
  ``CONFIG`` and ``STATUS``, and a write to ``TBL_ADDR`` with a partial
  ``apb_pstrb``;
* table indexes beyond each table's size, and tables 5 and 7;
* while a clear runs: setting ``RUN``, ``CMD.CLEAR`` and a table read;
* while running: table read and write, ``CMD.CLEAR``, and a write of ``CTRL``
  with ``apb_pstrb`` ``4'b0001`` that would clear ``RUN``. ``TBL_ADDR`` must
  not advance, and the refused table write must not appear.

Every table word of the case is read back from slice 0 and copy 0. Then, in
every slice and for copies 0 to 7, one nonzero class map word and one nonzero
root entry are read, which must return the table's value for a copy that the
table has and zero for any other. The refused table write while running is
aimed at a match list word that the case wrote. A write to ``ERRORS`` or
``BEATS`` must clear that counter.

Last, ``RUN`` is cleared after the first beat of a segment of twelve full
beats, 40 cycles apart, whose twelfth beat alone carries ``in_tlast``. The
segment ends with its eighth beat, so exactly eight beats must be taken and
``in_tready`` must then stay low. After ``RUN`` is set again the rest is
matched as a new segment, and ``ERRORS`` must read 1.

Figures
-------

==================================== ===========================================================
Figure                               Measurement
==================================== ===========================================================
``bytes_per_cycle``                  workload run: bytes of the beats accepted from the beat at
                                     one eighth of the case to the beat at seven eighths,
                                     divided by the ``core_clk`` cycles between them (about
                                     3,800); must be at least 16
``bytes_per_cycle_window_start_ns``  start and end of that window, for the power window
``bytes_per_cycle_window_end_ns``
``offroot_bytes_per_cycle``          the same on the offroot case; not judged
``step_loop_cycles``                 steploop run: for the flow with most reports, the median
                                     spacing in cycles between the first reports of consecutive
                                     byte pairs, over the middle half of its stream; at most 4
==================================== ===========================================================

When the rate window holds cycles in which ``in_tready`` was low, the workload
and offroot runs list the first of them.

Known misses and open points
----------------------------

* ``offroot_bytes_per_cycle`` reads 11.1, against the specification's figure
  of about 12. It is reported and not judged.
* The interface document does not say whether a write to a counter address
  ends with ``apb_pslverr`` (counters are read-only but cleared by any write),
  so only the clearing is checked.
* It does not say when the violation of a ninth beat without ``in_tlast`` is
  counted, nor whether a zero-byte single-beat segment that is also short
  counts once or twice. ``ERRORS`` is taken from ``case.txt``.
* ``HIT_STALLS`` is read only as zero after a core reset. Counter wrap at
  2^32, offsets beyond the 2^21 wrap in ``case`` traffic, ``test_mode``,
  ``scan_en`` and the scan chains are not exercised here. ``in_tready`` is
  not checked for independence from ``in_tvalid``.

Mutants that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants below survive every run of the bench. Each changes only timing
inside the block, a value that is overwritten before it is used, or an order
that the interface leaves free, so no check at the ports can catch it in a
zero-delay simulation. The ``bind_any`` mutant is the exception, as the next
section shows.

=============================================== ==========================================
Mutant                                          Reason
=============================================== ==========================================
staging macro write clock inverted              the write lands half a cycle early, and no
(``pme_stage_ram``)                             staging word is read in the cycle in which
                                                it is written, so every read is unchanged
``bank_read`` set instead of cleared by reset   the bank register loads during reset, and
(``pme_slice``)                                 a lane takes it only in the cycle after a
                                                read granted to that lane
``s3_valid`` not reset (``pme_lane``)           it copies ``s2_valid``, which is reset, so
                                                it is clear two cycles into a reset of the
                                                minimum length
a context with an unfinished successor takes    the successor receives the end context at
another ready segment (``pme_slot_table``,      the hand-over and is bound like a fresh
``bind_any``)                                   segment, so reports, contexts and counters
                                                are the same, but passes are lost at each
                                                switch (see Linked segments)
no bypass into the head of a context request    a request waits one more cycle in the
buffer (``pme_buffer``)                         top's buffer at the same throughput, and no
                                                context latency is specified
staging read rotation forced to 1 or 2          with two lanes, value 2 gives the same lane
(``pme_slice``, ``fetch_favored``)              order as 0, so the rotation is unchanged
slice of a table read loaded in the cycles      ``TBL_ADDR`` cannot change during an access,
after the access starts instead of at its       and the slice answers three cycles later at
start (``pme_table_access``, ``read_slice``)    the earliest, so the same slice is selected
=============================================== ==========================================

Linked segments
~~~~~~~~~~~~~~~

The ``bind_any`` mutant lowers throughput. Stuck in every lane's copy of the
condition, it took the ``offroot`` run from 11.113 to 10.072 bytes a cycle
and the ``chain`` run's ``CONFLICTS`` from 2415 to 2228, and neither run
judges those figures. The bench's own ``workload`` case has 48 flows a
slice, so a slice rarely holds a flow's next segment while it matches the
one before. ``tests/cases/linked`` (written by ``python3 -m model.linked``)
is the workload's traffic with 8 flows a slice and 16 segments of 8 beats
each, which meets the full-rate conditions of the interface. The design
passes it at 16.000 bytes a cycle, and the mutant above fails it at 15.927.
It runs as ``+test=workload +cases=tests/cases/linked`` in an extra bench of
each sign-off configuration, since a design description holds at most 12
runs. An extra bench counts for coverage and mutants but not at a release.

The sign-off command draws the mutant in one gate of the synthesized
condition only, and that mutant survives the linked case too (run with
``signoff run signoff/pme_slice.toml --only lock,design,mutants`` on commit
``ddbddc1``), so it stays a survivor. Stimulus that holds the favored lane
busy while the other lane waits for a linked successor would be needed, and
none was written. The ``bank_read`` and ``s3_valid`` mutants were simulated
with the sign-off bench's runs at seeds 1 to 20 of ``segments``, ``onebyte``,
``credits`` and ``resets``, with a copy of the unmutated register beside the
mutated one. The two differed only in cycles whose values no lane read
(``bank_read``) or inside reset (``s3_valid``).

The same probe built three cases with 21 to 30% one-beat segments over the
whole run, on which the unmutated design reached 15.11 to 15.60 bytes a
cycle. The full-rate conditions of the interface also require each flow to
receive an equal share of its slice's bytes and at most one short segment in
four consecutive segments of a flow. Whether these cases met those two
conditions was not examined, so the figures are not judged.

Four-state reset check
----------------------

``scripts/reset_x_check.sh`` (``make check-reset-x``) simulates ``pme_top`` in
Icarus Verilog, where every register and SRAM word starts unknown, holds both
resets for their minimum lengths with the inputs idle, and then requires
``in_tready``, ``rpt_tvalid``, ``apb_pready``, ``apb_pslverr`` and
``scan_out`` to be known in each of the next 400 ``core_clk`` cycles. It uses
its own model of the clock-gate cell (``sim/ICGx1_ASAP7_75t_L.v``).
``make check-reset-x-selftest`` removes the reset of the ingress buffer's
segment flag in a copy of the RTL and sees the check fail, as it does for a
missing RTL folder. Icarus's ``$isunknown`` reported a known concatenation
as unknown here, so the check reduces the outputs with XOR and compares the
result with ``1'bx``.

SRAM clocks
-----------

``verif/pme_sram_clock_check.sv`` binds a checker into every SRAM macro model
and reads ``core_clk`` from a small module bound into ``pme_top``. For each
clock pin of each macro it compares, in every ``core_clk`` cycle after the
first core reset, the pin's rising edges with the macro's access in that
cycle (the chip enable, or the read or write enable of a register file's
read or write clock). An edge without an access, an access without an edge
and two edges in one cycle each stop the run with ``$error``. With
``+sram_counts=N`` it prints each pin's cumulative accesses and edges every N
cycles, for power windows.

The sign-off command's design check takes every ``bind`` as the bench
reaching inside the design, so the checker is not among the bench's files.
``make check-sram-clock`` builds the locked bench with the checker in
Verilator, runs ``+test=smoke`` to ``BENCH PASS`` with no fault, and requires
all 61 SRAM clock pins to have been clocked in exactly their accessed
cycles. ``make check-sram-clock-selftest`` holds the report FIFO's gates open
and a root table's gate shut in copies of the RTL, and sees each fail with
the checker's message, as does a missing RTL folder. Both run in ``make ci``
on the RTL only; the gate-level netlists are not checked this way.

Scan shift
----------

``scripts/scan_shift_check.py`` (``make check-scan``) simulates the final
netlist of each level in Icarus Verilog with the kit's cell models and the
project's SRAM models: the slice alone with its 8 chains, and the top with
the slice's netlist in its four copies and 40 chains. With ``test_mode`` and
``scan_en`` high and both clocks running, it drives a pseudo-random stream
into every ``scan_in`` and requires each ``scan_out`` to show its own stream
after the chain's length, inverted when the length is odd (``SDFHx1`` has
only QN). The lengths are found from the simulation and must add up to the
number of scan flip-flops in the netlist. The run-time copies of the cell
models give every flip-flop output 10 ps of delay, so that clock-tree buffers
cannot race the data, and leave out the gates that only feed timing checks.
``make check-scan-selftest`` moves the first SI pin of chain 3 onto that
flip-flop's own D net and sees chain 3 fail, as does a missing netlist.

Flat timing
-----------

``scripts/flat_timing.py`` (``make check-flat-timing``) reads both final
netlists in OpenSTA, links the top with its four slices, reads the top's
parasitics and then each slice copy's by path, and times every corner and
mode in a session of its own (SS and FF, ``func`` and ``shift``, with the
top's constraints as sign-off reads them). It reports setup at SS, hold at
both corners, and the clock arrival at every register clock pin, SRAMs and
the slices' registers included. Insertion is the latest late arrival from the
``core_clk`` port, against 595 ps, and skew is the larger of the late and the
early spread over every ``core_clk`` register of both levels, against 100 ps.
In ``shift`` the enable's constant is set on the scan flip-flops and not on
the port, because OpenSTA passes no rising edge through a clock gate whose
test enable is held at 1. ``make check-flat-timing-selftest`` sees the script
fail on a missing SPEF, on a slice netlist with an unknown cell, and with a
limit of 1 ps on insertion.

Static drop
-----------

``scripts/ir_sum.py`` (``make check-ir-sum``) adds the slice's and the top's
drop on each rail from their sign-off reports and requires at most 3%. Its
self-test, which CI runs, gives it reports in ``tests/cases/ir_sum/`` whose
sum is over the limit or whose figure cannot be read.
