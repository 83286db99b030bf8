Design review
=============

The plan was reviewed against the statement of work before design started, by
reading and calculation: ordinary operation, limits, errors and mode changes,
and the budgets. A second reading of the plan added the cases S1 to S5, and
simulation of the RTL added L1. The SRAM clock gates of release 1.2 were reviewed
in the same way and added G1 to G5. Each
row gives the failing case, its severity, the fix or the reason for none, and
the testbench run (``test=NAME`` of the top-level bench) or flow run that
covers it. A finding stays open until that run exists and passes; the status
of each run is in the verification document and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - First-byte matches keyed by the target state: "thex", "shex",
       "hisx" and "hersx" reach the root with four different first-byte
       lists, and "xheh" and "sheh" both end on state h.
     - high
     - Every transition and root entry carries its own 9-bit first-byte list
       head; the second-byte list stays with the target state.
     - ``test=firstbyte``
   * - R2
     - Half step chosen by the segment's own length: "s" then "he" loses
       she and he at offset 2.
     - high
     - A half step is taken when the carried byte plus the segment's length
       is odd, and only then is the last byte carried.
     - ``test=segments``
   * - R3
     - A context learned its next segment only at the old segment's last S3
       and lost a pass at every switch (15.75 B/cycle at 128-byte segments).
     - high
     - The next segment is bound when the current one issues its last pair,
       and its first word and class pair are prefetched.
     - ``test=workload`` (``FIGURE bytes_per_cycle``)
   * - R4
     - Level flow control across the registered slice boundary overran the
       slice, the expander and the context buffers.
     - high
     - Credits on ``seg_``, ``ctx_`` and ``hit_``; each receiver buffers a
       round trip; counters reset to zero and credits are granted after the
       receiver's reset.
     - ``test=credits``
   * - R5
     - The moment a flow leaves the slice was undefined: stall for good, or
       a stale context.
     - medium
     - A flow is in the slice until its write-back enters the context
       channel; look-up, hand-over and write-back in one cycle, with a
       bypass.
     - ``test=handover``
   * - R6
     - One cycle can push four hit records into a queue with one free entry.
     - high
     - A step pushes all its records or none, with room reserved for two
       records per lane beyond those in flight.
     - ``test=onebyte``
   * - R7
     - Gated flip-flops miss the synchronous reset when their gate is
       closed.
     - high
     - Every clock gate is held open in reset; the minimum reset length
       gives every gated flip-flop an edge in reset.
     - ``test=resets``; gate-level runs of sign-off from random and all-ones
       starts
   * - R8
     - The APB side had no view of a core reset, and a short core reset
       during a write could repeat a clear.
     - high
     - A core-ready flag through its own synchronizer; pslverr while low;
       the core acts only on a request that rises after its reset.
     - ``test=resets``
   * - R9
     - ``in_tready`` from a synchronously reset flop accepted a beat after
       the reset fell.
     - medium
     - ``in_tready`` and ``rpt_tvalid`` are ANDed with the synchronized core
       reset.
     - ``test=resets``
   * - R10
     - The outline met neither utilization target on one measure, and a
       71 um slice could not stack two node macros.
     - high
     - Utilization counts cells and macros over the core (the top less the
       slice footprints); outline about 234 x 351 um, slices about
       168 x 85 um, fixed at RTL freeze.
     - floorplan check in CI on the placed databases
   * - R11
     - Three 2048x39 macros side by side left a 5 um sliver beside slices 2
       and 3.
     - high
     - The flow-context macros face each other across an 8 um channel in
       the north half; the match list and expander move south.
     - top global placement run
   * - R12
     - A 2.2% top share of the drop is below what the kit gives at about
       4 W/mm2.
     - medium
     - 0.6% slice and 2.4% top; bumps at most 40 um apart; grid designed
       from a drop analysis.
     - sign-off ir at both levels and the drop-sum script (not run yet)
   * - R13
     - Two single-port banks lose a quarter of the slots when both lanes are
       off the root: 12 B/cycle at ``LANES = 2``.
     - high
     - None: the statement fixes a 2x2 bank crossbar with 28% headroom for
       conflicts on ordinary traffic. The off-root rate is stated.
     - ``test=offroot`` (``FIGURE offroot_bytes_per_cycle``)
   * - S1
     - One last-loser bit per bank lets the contexts of two interleave
       slots lose every conflict while the winners' flows keep the bank
       busy.
     - high
     - One last-loser record per interleave slot, so a context that lost
       wins at its next attempt.
     - ``test=chain``, which also runs the starve case: eight flows of one
       slice in one node record must finish within a quarter of the run of
       each other
   * - S2
     - An asynchronously asserted reset changes synchronous logic and the
       stream handshakes inside their setup window.
     - high
     - Both edges of each reset pass its synchronizer; synchronous resets,
       ``in_tready`` and ``rpt_tvalid`` use only its output.
     - ``test=resets``; crossings check of sign-off
   * - S3
     - Flow contexts survive a core reset that discards the segments in
       flight, so a later segment resumes from a stale state.
     - high
     - A core reset leaves the matcher stopped; ``CTRL.RUN`` can be set only
       after a completed context clear, and ingress resumes at a segment
       boundary.
     - ``test=resets``
   * - S4
     - Port delays measured from the ``core_clk`` pin do not fit beside a
       595 ps insertion delay.
     - medium
     - Port budgets count from the mean clock arrival at the port
       registers, as the sign-off measures them; the integration notes give
       that arrival, to which the chip's tree must clock the neighbor's
       registers.
     - sign-off clocks and sdc checks; flat timing script (not run yet)
   * - S5
     - A reserved pad class 15 leaves 15 byte classes where 16 are needed.
     - medium
     - The half step uses class 0 as its second class and ignores the
       target state and second-byte flag; all 16 classes are ordinary.
     - ``test=segments`` and the model's self-test
   * - L1
     - With 1-beat segments only, each segment takes a staging slot for its
       whole pass, a context read and a write-back, so the slices fall behind
       the in-order port: 12.3 bytes per cycle, and 15.4 with half of the
       segments 1 beat long.
     - medium
     - None in this release: the interface document states the traffic that
       the full rate needs (at most one segment in four shorter than 8
       beats) and the lower rates.
     - run record ``rtl-workload-rate``; ``test=workload``
   * - G1
     - Each SRAM clock pin hung straight on its ICGx1 gate, which the tree
       step's old handling left on its root net: 159 ps for one macro and
       270 ps for a node bank's two at SS, over the gate's 46 fF load limit,
       so insertion about 730 ps and skew about 306 ps.
     - high
     - The gate takes the place of the SRAM's own buffer: taken off the
       clock before the tree, hung after it beside its pins on the parent
       net of the nearest leaf, and sized for its load, with a ``BUFx12f``
       for each pin where the largest gate misses 45 ps of edge.
     - run records "Slice: SRAM gates in the tree and scan chains ordered
       after it" and "Release 1.2 development run"
   * - G2
     - A gate's clock arrives about one buffer level before the flip-flops,
       and the node banks' enable comes through the lanes' request logic
       and the arbiter, which start the slice's worst paths.
     - medium
     - None needed: at placement the node bank gate's enable had 159 ps of
       setup slack, and the routed slice's worst path is elsewhere.
     - run record "Release 1.2 development run"
   * - G3
     - Idle power is not measured by any run.
     - medium
     - The workload's last 487 cycles, after CTRL.RUN is cleared, are the
       idle window, measured by sign-off's power on that window.
     - run record "Release 1.1: power by window, SRAM accesses and hold
       buffers"
   * - G4
     - One gate for both ports of a register file clocks both pins in every
       read or write cycle, about 2.7 mW a slice at full rate.
     - low
     - Each port of a register file has its own gate.
     - ``make check-sram-clock``
   * - G5
     - ``scan_en`` opens the SRAM gates, so shift cycles write scan data into
       the tables.
     - low
     - None: the clocks ran in shift before as well, and the tables are
       loaded again after test.
     - not covered
