include = "signoff/pme_top.limits.toml"
design = "designs/pme_top.json"

[files]
synth = "build/pme_top/results/asap7/pme_top/base/1_2_yosys.v"
odb = "build/pme_top/results/asap7/pme_top/base/6_final.odb"
gds = "build/pme_top/results/asap7/pme_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pme_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pme_top/shift.sdc"]

[[macro]]
name = "pme_slice"
lef = "build/pme_slice/abstract/pme_slice.lef"
gds = "build/pme_slice/results/asap7/pme_slice/base/6_final.gds"
lib = { slow = "build/pme_slice/abstract/pme_slice_slow.lib", fast = "build/pme_slice/abstract/pme_slice_fast.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains on the placed database"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer (pme_reset_sync)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "held inactive while the chains shift, and test_mode bypasses the synchronizers"

# apb bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge*request", "u_apb_target*acknowledge", "u_startup*"]
modes = ["func"]
reason = "request, acknowledge and core-ready pass two-flop synchronizers (pme_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge*request_*", "u_apb_target*response_*"]
modes = ["func"]
reason = "address, data and response are held stable while the request or acknowledge is up"

[power]
mode = "func"
