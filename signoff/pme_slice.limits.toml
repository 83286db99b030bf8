kind = "block"
kit = "asap7"
# ceiling at twice the planned size of this level
cells = 48000

[limits]
# the 3% per rail is shared as 0.6% in a slice and 2.4% at the top
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[power]
# assumed sram power for the drop
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_32x46 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# outline fixed at rtl freeze: 211.032 x 102.60 um from the measured areas at 52%
[[goal]]
figure = "die_area_um2"
max = 21652
