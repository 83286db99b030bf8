RTL freeze and the outline
==========================

The RTL is frozen as ``rtl/`` stands, last changed in commit ``0530218``.
No change was called for by the runs of scan insertion and layout, the review
table or a failing test. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
given in its commit and in a run record.

The outline follows from the measured areas of the synthesized netlists, with
every flip-flop counted at the area of its scan flip-flop (``SDFHx1``, 0.3645
um2), at the starting utilizations of the plan (cells and macros over the
core). The figures are from ``flow/floorplan.py`` on the synthesized databases
of the scan run of both levels (``build/*/floorplan/summary.txt``):

=============================== ================ ================
Item                            Slice            Top
=============================== ================ ================
Cells                           49,278           30,180
Flip-flops                      7,809            6,396
Cell area with scan (um2)       6,676.5          4,446.3
Macro area (um2)                4,345.4          10,395.0
Starting utilization            52.0%            49.9%
Core (um)                       208.872 x 101.52 277.992 x 418.50
Die (um)                        211.032 x 102.60 280.152 x 420.66
=============================== ================ ================

The top's utilization counts its core less the four slice footprints. The
block is 280.152 by 420.66 um (1.50:1), with the top's strip 66.96 um wide
and channels of 2.70 um between the slices (1.08 um since the top floorplan put the slices on a 2.16 um grid; see the floorplan section of the flow document). The outline is fixed here: the
flow derives it from the same measure, so a netlist that moved it would show
in the floorplan check (``scripts/check_floorplan.py``), which allows 2 points
of utilization.

The cell counts are about twice the plan's estimates (24,000 a slice and
14,000 at the top), as recorded in ``lanes-choice.rst``. They stay within the
sign-off ceiling of 1.5 times the planned size in the locked limits (72,000
and 42,000 logic cells).
