Top: synthesis and global placement
===================================

Synthesis of ``pme_top`` with the slice as a black box first stopped in the
netlist reader:

::

   [ERROR STA-0171] .../1_2_yosys.v line 194340, syntax error
     pme_slice #(
       .LANES(32'b00000000000000000000000000000010),
       .b(32'b00000000000000000000000000000001),
       .l(32'b00000000000000000000000000000001)
     ) u_slice0 (

The front end copies the slice's parameter and its generate indices onto the
black-box instances. Reading the slice from its Liberty view instead failed
earlier (``does not have a parameter named 'l'``). The fix is a hook after
elaboration (``flow/hooks/slice_instances.tcl``) that drops the three
parameters, with the top synthesized flat, because keeping hierarchy needs an
area for the black box. The top then has 30,180 cells (planned 14,000) and
6,396 flip-flops.

The first global placement stopped in the flow's own check:

::

   [ERROR FLW-0902] 38 unconstrained endpoint(s)

Of these, 32 are the slices' scan outputs, which are tied low until the
chains are stitched and have no arc in the abstract, 4 are the top's
registers for ``hit_head[10]``, which the slice ties low (list heads stop
below entry 1024), and 2 are the first stages of the reset synchronizers. The
resets got an input delay of 0 against their own clocks, so that the
``set_max_delay`` bound has a launching clock. The 32 scan outputs are listed
in ``PME_UNTIMED_ENDPOINTS`` of the top's configuration and printed as
warnings. The final run listed the ``hit_head[10]`` registers there too;
since then the constraints hold the slices' ``hit_head[10]`` pins at 0 by
case analysis instead, which the sign-off command's early run on the top's
netlist accepts (lock, sdc, constrained and exceptions pass).

================================== =========== ============
Figure                             first run   final
================================== =========== ============
stage reached                      3_3 failed  3_3 passed
setup, top-internal paths (slow)   ..          no violation
setup WNS (ps, 3_place views)      ..          -1271.5
setup TNS (ps)                     ..          -964,514
hold WNS (ps, 3_place views)       ..          -1726.3
overflow                           ..          0.0998
utilization, plan's measure        ..          50.1%
core                               ..          333.07 by 349.38 um
================================== =========== ============

Every violation was on a path to or from a slice pin. The slice abstract was
written from the placed slice before its clock tree, and its Liberty view
carried a clock-tree delay of -1762 ps on every arc. With views written from
the slice after its clock tree (``ABSTRACT_SOURCE = 4_cts``, now the default),
the same placed top reads:

================================== ============
Figure                             4_cts views
================================== ============
setup WNS (ps, slow)               +103.8
setup TNS (ps)                     0
hold WNS (ps, fast, ideal clock)   -18.7
================================== ============

The hold misses are SRAM inputs again, for the top's tree and repair. The floorplan check passes (utilization 50.1%,
channels 2.7 um, slices R0, MX, R0, MX, pin sides, ``core_clk`` at the
northeast corner).
