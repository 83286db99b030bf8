lanes-choice: cell counts of the first synthesis and the value of LANES
=======================================================================

The plan sets ``LANES`` after the first synthesis to the value, 2 or 3, whose
cell count comes nearest the estimates of 24,000 cells a slice, 14,000 at the
top and 110,000 for the block.

============================ ============ ============ ==============
Figure                       Plan         LANES = 2    LANES = 3
============================ ============ ============ ==============
slice cells (ORFS synthesis) 24,000       49,278       not run
slice cells (Yosys and ABC,  ..           37,900       about 50,000
LVT, before buffering)
slice flip-flops             ..           7,809        10,166
top cells                    14,000       30,180       ..
block cells                  110,000      227,292      ..
============================ ============ ============ ==============

The ORFS figures come from the runs in ``slice_first_synthesis.rst`` and
``top_global_place.rst``. The two Yosys figures of the slice come from one
scratch synthesis of each value with the same script (Yosys, ABC, LVT cells,
no scan or buffering), made to compare the two values only.

``LANES`` stays at 2, the value nearest the plan at every level. Both values
are far above the estimates. The main causes are the flip-flops: each lane
context keeps two 128-bit words (2,048 flip-flops a slice), every slice port
is registered, and the top keeps eight-entry request and hit buffers for each
slice (about 3,200 flip-flops) and a register stage beside each slice. ASAP7
flip-flops have no enable, so each stored bit also takes a multiplexer. The
synthesized counts stay below the sign-off size ceiling (1.5 times 48,000 for
a slice and 28,000 for the top).
