kind = "block"
kit = "asap7"
# ceiling at twice the planned size of this level
cells = 28000

[limits]
# the 3% per rail is shared as 0.6% in a slice and 2.4% at the top
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power]
# assumed sram power for the drop
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "bench_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_step_loop_cycles"
max = 4

# outline fixed at rtl freeze: 280.152 x 420.66 um from the measured areas at 50%
[[goal]]
figure = "die_area_um2"
max = 117849
