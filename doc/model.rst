Reference model
===============

The reference model in ``model/`` compiles a pattern set into the matcher's
tables, runs those tables two bytes at a time as the matcher does, and writes
the test cases that the testbench reads from ``tests/cases/``. It is plain
Python 3.11 with no other packages. The table formats and the matching rules
are those of the Interface document, sections Formats and Matching.

Compiler
--------

Byte classes. Two bytes are given one class when they occur at exactly the
same positions of the same patterns, so the automaton cannot tell them apart.
Bytes that no pattern uses form one class, which is class 0. Class 0 is also
the pad class of the half step, which is safe because a half step uses only
the first-byte list head, and that head depends on the first byte alone. A
pattern set that needs more than 16 classes is rejected.

One-byte automaton. A standard Aho-Corasick automaton is built over the class
strings of the patterns, with a full transition function ``delta(s, c)``. The
output of a state lists its own patterns in input order and then the output
of its failure state, so longer patterns come first.

Two-byte automaton. The two-byte states are the one-byte states reached from
the root at even offsets, found breadth first from the root over all class
pairs. For a two-byte state ``s`` and a class pair ``k = 16*a + b`` the entry
is:

================ ===========================================================
Field            Value
================ ===========================================================
target state     ``delta(delta(s, a), b)``
second-byte hit  set when the target's output is not empty
first-byte head  number of the output of ``delta(s, a)``, or 0 when empty
================ ===========================================================

First-byte heads number the distinct non-empty outputs of the middle states,
from 1 up to 511. The root's entries fill the root table. Entries for class
pairs with a class beyond the last one in use are never looked up and are
written as zero.

Node records. A node stores only the entries that differ from the root's entry
for the same class pair in any field. Differences in the first-byte head
count, so the half step finds the right head in every state. Differing pairs
are grouped into runs of consecutive class pairs with identical entries, each
at most 16 pairs long. A record holds four runs. A node with more uses the
following records, with the chain bit set on every record but the last, and a
node with no run still takes one record with a count of 0. State numbers are
record addresses, so a state whose node takes three records uses ``s`` to
``s+2`` and the next state starts at ``s+3`` or later.

================== =========================================================
Option             Placement
================== =========================================================
(default)          states in breadth-first order from record 1, no gaps
``alternate``      an unused record is left where needed so that the first
                   records of consecutive states alternate between banks
``spread``         the free records are shared out as gaps between states,
                   so addresses reach the top of the table
``per_record``     fewer than four runs per record, to force chains
================== =========================================================

Match list. The second-byte list of state ``s`` starts at entry ``s`` and the
first-byte list with head ``h`` at entry ``512 + h``. Further entries of a list
are taken in order from entry 1024. Lists share no entries.

The compiler fails with ``CompileError`` when a pattern is empty, a pattern ID
needs more than 27 bits, or the classes, records (up to address 511), heads or
list continuations do not fit.

Two-byte model and byte matcher
-------------------------------

The two-byte model loads the table writes into memories that start unknown,
and fails on any read of a word that was never written. It keeps a context
per flow (state, carried byte, offset) and steps each segment as the
Interface document, section Matching, gives: root table at state 0, records
with chaining, match-list walks, the half step with its carried byte, and the
repeated pair after a carry whose first-byte list is not reported again. It
also counts steps, steps from a nonzero state, chained passes and record
reads per bank.

The byte matcher is an independent Aho-Corasick automaton over raw bytes. It
reports every occurrence of every pattern in each flow's whole stream, with
the end offset counted from the flow's first byte modulo 2^21. Reports at one
end offset form one list walk, in the order of the automaton's output.

The generator refuses a case unless both give the same report words for every
flow, in the same order. The ingress rules of the Interface document, section
Ingress, are applied to the beats before either model sees them.

``python3 -m model.selftest`` compiles 3,000 random pattern sets with random
options, cuts random streams of up to four flows into random segments, and
compares the two models and a plain substring search. It takes about 12
seconds.

Case files
----------

``python3 -m model.generate`` writes every case, and ``python3 -m
model.generate NAME`` writes one. The seeds are fixed, so the files are the
same on every run. Every file starts with a comment line saying that it is
generated, and lines starting with ``#`` are comments.

=============== ===============================================================
File            Contents
=============== ===============================================================
``tables.txt``  one APB table write per line in write order, ``T IIII
                DDDDDDDD`` (table, index and data in hex, as ``TBL_ADDR`` and
                ``TBL_DATA``)
``beats.txt``   one ingress beat per line in send order, ``FFF KKKK L D...``
                (flow ID, ``in_tkeep``, ``in_tlast`` and 32 hex digits of
                ``in_tdata`` with byte 0 on the right)
``reports.txt`` expected report words, 16 hex digits each, in an order that is
                valid for every flow
``case.txt``    ``key value`` lines: purpose, counts of patterns, flows,
                segments, beats, bytes, reports and ``errors`` (the expected
                ``ERRORS`` count), table sizes and step counts
=============== ===============================================================

The tables are written in the order class map (32 words), root table (256
words), node records in address order (words 0 to 3) and match-list entries in
index order (word 0, then word 1). Only records and entries that a lookup or a
walk can read are written, and the testbench must run a context clear before
the first beat. Byte lanes beyond ``in_tkeep`` carry zeros, except in the
``segments`` and ``violations`` cases, where they carry letters that would
match if they were taken.

Cases
-----

============== ==================================================================
Case           Contents
============== ==================================================================
``smoke``      six patterns, four flows (one per slice), segments of both
               parities
``workload``   48 flows (12 per slice), full beats in segments of 1 or 8 beats,
               one segment per flow in turn, about 5,000 beats. Every step starts
               at the root, because the only matches are single-byte patterns
               on the first byte of a pair, so no record is read and no record is
               chained. One report per 128 bytes on average.
``offroot``    32 flows over two letters, with patterns of long runs of the same
               letters, so over 99% of steps start off the root. No record is
               chained, and states alternate between banks.
``steploop``   one flow, ``abab...`` in 12 segments of 128 bytes, one report per
               pair
``chain``      32 flows over three letters, with nodes of two and three records
               and spread placement. About half of the steps take a chained
               pass, and both banks are read.
``handover``   64 flows, each with a segment A of odd length (1 to 127) ending in
               ``h`` and a segment B starting with ``e``. Each flow gives exactly
               one report of ``he``, on the handed-over pair, and A and B of a
               flow follow each other in ``beats.txt`` so the gap between them can
               be varied.
``segments``   four streams of 3,000 bytes cut at random into segments of 1 to
               128 bytes and sent in random order
``firstbyte``  ``he``, ``she``, ``his`` and ``hers`` over ``thex shex hisx hersx``
               and over odd segments that end in one of the words, with and
               without a carried byte
``onebyte``    ``a`` and ``b`` over random ``a`` and ``b`` text in 32 flows, one
               report per byte
``violations`` three rounds of seven rule violations (``in_tkeep`` not
               contiguous on a last and on a middle beat, a short beat that is
               not the last, nine beats without ``in_tlast``, ``in_tid`` changing
               on a middle and on a last beat, a zero-byte segment) and one
               allowed zero-byte last beat, each between good segments of
               other flows. ``ERRORS`` ends at 21.
``reset``      16 flows of mixed segments with about one report per ten bytes,
               to interrupt with resets
============== ==================================================================

Every case stays within 1,500 table words and 6,000 beats, so that a
simulation of the whole block loads and runs it in a few seconds.
