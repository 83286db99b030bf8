Slice: final route with the new grid, tree and pins
===================================================

The slice was run again from its floorplan with the changes of
``slice_power_grid_drop.rst`` and ``slice_clock_tree.rst`` and with four
further fixes, each from a finding of the previous run or of the top's
routing:

- the clock pin on M5 is 0.024 um wide, the layer's minimum, because M5
  admits only the widths of its width table and the 0.048 um pin left the
  top's router no access point (``top_clock_trunk.rst``);
- each SRAM clock pin is driven by a buffer of its own beside the pin, on the
  parent net of the nearest leaf, because a leaf's long wire to the pin had
  clocked the class maps at 369 and 378 ps, 45 ps after the latest
  flip-flop;
- a leaf that is already the largest buffer is split in two, and leaves are
  upsized above 45 ps at placement instead of 55 ps, because one flip-flop
  still saw 74.7 ps at the typical corner;
- every ``scan_in`` port meets a buffer before the first scan flip-flop
  (sign-off's port-buffer item had found ``scan_in[6]`` bare), and repair
  keeps 20% of slew and load margin, because one output buffer's input had
  0.342 ns of slew against 0.32 ns after routing.

The tree's repair found no setup miss and inserted 5,930 hold buffers.
Global routing had no overflow (M2 37.7%, M3 36.1%, M4 21.3%, M5 8.8%, M6
15.7%), and its repair ended at +3.4 ps with 422 more hold buffers. Detailed
routing reached no violation in seven passes (19,329, 3,227, 2,368, 56, 10,
8, 0).

With the flow's extracted parasitics at SS the register clock pins, SRAMs
included, are clocked 249.4 to 324.7 ps after the slice's clock pin (median
294.7 ps), against 305 to 378 ps in the first route. The earliest are two
flip-flops of ``s1_pair`` at 249.4 ps, and the next at 266.5 ps. The scan
shift check passed on the final netlist (8 chains, 7,809 flip-flops, 36 s).

.. image:: pme_slice_route.png
   :width: 480

Whole sign-off
--------------

``signoff run signoff/pme_slice.toml --record`` on this run took 9 min 44 s
(``runs/signoff.csv`` holds its figures). Twenty-six checks passed and one
failed; frozen, antenna, rebuilt, levels, goals, faults and record did not
apply. Excerpt of its summary::

    FAIL  slack        35 of 36 items passed, 99 s
    PASS  clocks       10 of 10 items passed, 252 s
    PASS  drc          3 of 3 items passed, 481 s
            note: the deck ran on 49 of the die's 242 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 577 s
    figures: ... power_mw=86.286 period_ns=1 setup_slack_ns=-0.001001 hold_slack_ns=0.004371
             timed_endpoints=32938 ...
    SIGNOFF FAIL pme_slice (not signed off): 26 passed; failed: slack

The one miss is setup in functional mode at SS: -1.0 ps at 5 of 16,317
endpoints, -3.0 ps in all, from ``phase[0]`` to
``g_lane[1].u_lane/end_byte[0][6]``. Hold is +4.4 ps at FF. The drop
analysis read 0.393% of VDD and 0.598% of VSS. The deck checked 49 of the
242 windows that sign-off draws; the other windows were not checked in this
run. No ECO was run on this database.
