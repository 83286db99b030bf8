Slice power grid: pdngen run twice
==================================

The first floorplan of the full slice did not finish. After 46 minutes the
power-grid step still printed nothing past

::

   [INFO PDN-0001] Inserting grid: core

and held 45 GB of memory, so it was stopped. The same grid file, read in a
session of its own on the tap-cell database, built in seconds.

Cause. ``flow/pme_slice/pdn.tcl`` ended with ``pdngen``, and the flow's own
step calls ``pdngen`` again after sourcing the file. The second call builds
the grid over the first one's shapes and grows without bound. A first trial
with 0.544 um M6 straps also left 20 slivers on M5 without a via to M6
(``PDN-0110``) at the edges of the class maps.

Fix. Both grid files leave the call to the flow, and the M6 straps went back
to 0.288 um, with the drop estimate in the flow document redone for that
width.

================== ============================ ============
Item               Before                       After
================== ============================ ============
power-grid step    stopped at 46 min, 45 GB     3 s
PDN-0110 warnings  20 (0.544 um M6)             0
================== ============================ ============

Not checked: the drop itself, which needs the workload and a routed slice.
