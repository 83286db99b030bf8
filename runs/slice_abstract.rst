Slice: views without a driver on the clock
==========================================

The slice's LEF and Liberty views are written from the slice after its clock
tree (``4_cts``), one corner a session. They were written by the flow's own
abstract step, which reads the stage's constraints as written by the flow. Those
give ``core_clk`` the same ``BUFx4_ASAP7_75t_L`` driving cell as every other
port, and ``write_timing_model`` counts that driver's delay into every arc of
the view, so the top would see each slice arc late by the buffer's delay.

Fix. ``scripts/write_abstract.tcl`` loads the database itself and reads
``flow/pme_slice/func.sdc`` with ``PME_VIEW`` set, which leaves the clock port
without a driving cell. The flow and sign-off read the same file without that
variable, so the clock port keeps its driver there. The Makefile runs the
script once for each corner.

A view written both ways from the same database shows the difference at the
fast corner:

==================================== ============= ==============
Arc (fast, smallest load)            clock driven  clock undriven
==================================== ============= ==============
``core_clk`` to ``hit_valid``        369.9 ps      360.4 ps
hold at ``rst_n``                    177.8 ps      168.3 ps
hold at ``scan_en``                  72.0 ps       63.4 ps
==================================== ============= ==============

The three arcs move by 8.6 to 9.5 ps. The slow corner was not written both ways.
The views hold the slice's clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` (190 and 311 ps at the fast corner), and rest on the
slice's placement parasitics and the SRAMs' typical-only views, so top timing
against them is an estimate. Editing ``func.sdc`` makes the flow synthesize the
slice again, because the clock period that synthesis reads comes from that
file.
