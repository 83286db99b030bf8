include = "signoff/pme_slice.limits.toml"
design = "designs/pme_slice.json"

[files]
synth = "build/pme_slice/results/asap7/pme_slice/base/1_2_yosys.v"
odb = "build/pme_slice/results/asap7/pme_slice/eco/6_final.odb"
gds = "build/pme_slice/results/asap7/pme_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pme_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pme_slice/shift.sdc"]

# every slice port meets a flip-flop of the top's register stage beside the pin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# chains pass the top unregistered, so the slice takes half of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ctx_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tbl_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "core_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[allow]]
what = "constant_output"
names = ["hit_head[10]"]
reason = "list heads stop below entry 1024, so the top bit of every head is 0; the port keeps the width of the top's list address"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice retimes the top's synchronized reset with plain flip-flops and has no synchronizer to bypass; the port keeps the slice's test interface equal to the top's"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains on the placed database"

# the top's memories, simulated around the slice in the top's bench
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the workload's traffic with each flow's segments following each other in its slice, written by
# python3 -m model.linked; a slice that binds a waiting successor as a fresh segment misses the full
# rate there, and no case of the bench's own shows it
[[extra_bench]]
top = "pme_tb"
files = ["rtl/pme_apb_bridge.sv", "rtl/pme_apb_target.sv", "rtl/pme_buffer.sv", "rtl/pme_context_ram.sv", "rtl/pme_context_table.sv", "rtl/pme_counters.sv", "rtl/pme_distributor.sv", "rtl/pme_expander.sv", "rtl/pme_ingress_buffer.sv", "rtl/pme_match_ram.sv", "rtl/pme_register_block.sv", "rtl/pme_report_buffer.sv", "rtl/pme_report_fifo.sv", "rtl/pme_report_ram.sv", "rtl/pme_reset_sync.sv", "rtl/pme_round_robin.sv", "rtl/pme_slice_stage.sv", "rtl/pme_startup.sv", "rtl/pme_sync.sv", "rtl/pme_table_access.sv", "rtl/pme_top.sv", "tb/pme_tb_pkg.sv", "tb/pme_tb.sv"]
plusargs = ["+test=workload +cases=tests/cases/linked"]
