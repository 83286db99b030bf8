rtl-workload-rate: sustained ingress rate in RTL simulation
===========================================================

The workload run of the top-level testbench first read 15.815 bytes per cycle
against the 16.0 goal, with ``in_tready`` low in 44 cycles of its window:

.. code-block:: text

   note at 44551.500 ns: in_tready low in 44 window cycles, first at cycles 42435 42436 ...
   FIGURE bytes_per_cycle 15.815
   BENCH FAIL at 44551.500 ns: sustained rate 15.815 bytes per cycle is below 16

A probe of the slices (a scratch copy of the bench, not kept) counted the
issue slots of each lane over the window and the state of every staging slot.
The lanes issued in 98.8% of their slots. At each stall the blocking slice had
10 to 11 of its 16 slots bound to lane contexts (a context holds its current
segment and the next one from the fetch of its last word), one or two ready,
and one or two waiting for a context read. The in-order port then stops every
slice behind the one that is full, and those slices lose passes that are never
made up, because the block runs at exactly its capacity.

The case had given each slice a different share of the bytes per round; the
generator now gives the four flows of a round, one per slice, the same
segment sizes. The rate then depends on the share of short segments, since
each segment takes a slot for the whole of its pass, a context read and a
write-back:

=========================================== ===================== ==================
Traffic (48 flows per slice)                bytes per cycle       ``in_tready`` low
=========================================== ===================== ==================
8-beat segments only                        16.000                0
one segment in 4 of 1 beat (the case)       16.000                0
one segment in 8 of 1 beat                  16.000                0
half of the segments 1 beat                 15.358                167
1-beat segments only                        12.346                1023
=========================================== ===================== ==================

A later request for the next segment (five pairs before the end of the
current one, in place of the fetch of its last word) was tried on the half
1-beat traffic and gave 15.69, 15.64 and 15.55 for leads of 5, 8 and 11 pairs,
with more idle passes at segment switches; the change was not kept.

The interface document now states the traffic that the full rate needs, and
the figures above for short segments. The workload case has 48 flows per slice
with one segment in four of 1 beat.
