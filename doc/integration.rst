Integration
===========

``pme_top`` is delivered as a hard macro with its GDS, LEF, Liberty, netlist,
SPEF and SDC. Its outline is 280.15 by 420.66 um (1.50:1), with its long
edges west and east (run record ``top_outline``); it is final only at RTL
freeze. The ports and their behavior are given in the interface document.
None of the views has been built yet.

Pins
----

============================ ===========================================
Group                        Edge
============================ ===========================================
``in_*``, ``rpt_*``          west, middle, facing the packet buffer
``apb_p*``                   south
``scan_*``, ``test_mode``    south
``core_rst_n``, ``apb_rst_n``, south
``apb_clk``
``core_clk``                 northeast corner, where the chip's clock spine
                             reaches the block
============================ ===========================================

Clocks
------

``core_clk`` enters at the northeast corner, and its insertion delay from the
pin to every register of the block is at most 595 ps, with at most 100 ps of
skew across the slices and the top. The ingress and report budgets (450 ps and
400 ps) count from the mean arrival of ``core_clk`` at the block's port
registers. The chip's clock tree must therefore clock the packet buffer's
port registers at that arrival, which the block's Liberty view gives as the
clock-to-port latency. ``apb_clk`` has no phase relation to ``core_clk``.

Power
-----

The block's supplies are VDD and VSS on its M8 and M9 mesh, fed at bump sites
at most 40 um apart for each rail. The static drop budget inside the block is
2.4% at the top level and 0.6% in each slice.
