include = "signoff/pme_top.limits.toml"
design = "designs/pme_top.json"

[files]
synth = "build/pme_top/results/asap7/pme_top/base/1_2_yosys.v"
odb = "build/pme_top/results/asap7/pme_top/eco/6_final.odb"
gds = "build/pme_top/results/asap7/pme_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pme_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pme_top/shift.sdc"]

# scan ports in functional use, with scan_en held low; the tester uses them only in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# functional ports while the chains shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and test_mode carry no budget, only their driver
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "pme_slice"
lef = "build/pme_slice/abstract/pme_slice.lef"
gds = "build/pme_slice/results/asap7/pme_slice/eco/6_final.gds"
lib = { slow = "build/pme_slice/abstract/pme_slice_slow.lib", typical = "build/pme_slice/abstract/pme_slice_typical.lib", fast = "build/pme_slice/abstract/pme_slice_fast.lib" }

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

[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the register block treats every access alike, so the APB4 protection type is accepted and ignored"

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
# the M9 straps under a 16 um bump of each rail, bumps every 40 um; the two lines below are
# generated: make top-floorplan writes them to build/pme_top/floorplan/bumps.toml (flow/floorplan.py
# --bumps) from the floorplan's M9 straps, and they are copied here whenever the outline changes
sources.VDD = [["M9", 15.680, 3.000], ["M9", 15.680, 10.000], ["M9", 15.680, 17.000], ["M9", 5.680, 3.000], ["M9", 5.680, 10.000], ["M9", 5.680, 17.000], ["M9", 55.680, 3.000], ["M9", 55.680, 10.000], ["M9", 55.680, 17.000], ["M9", 45.680, 3.000], ["M9", 45.680, 10.000], ["M9", 45.680, 17.000], ["M9", 95.680, 3.000], ["M9", 95.680, 10.000], ["M9", 95.680, 17.000], ["M9", 85.680, 3.000], ["M9", 85.680, 10.000], ["M9", 85.680, 17.000], ["M9", 135.680, 3.000], ["M9", 135.680, 10.000], ["M9", 135.680, 17.000], ["M9", 125.680, 3.000], ["M9", 125.680, 10.000], ["M9", 125.680, 17.000], ["M9", 175.680, 3.000], ["M9", 175.680, 10.000], ["M9", 175.680, 17.000], ["M9", 165.680, 3.000], ["M9", 165.680, 10.000], ["M9", 165.680, 17.000], ["M9", 215.680, 3.000], ["M9", 215.680, 10.000], ["M9", 215.680, 17.000], ["M9", 205.680, 3.000], ["M9", 205.680, 10.000], ["M9", 205.680, 17.000], ["M9", 255.680, 3.000], ["M9", 255.680, 10.000], ["M9", 255.680, 17.000], ["M9", 245.680, 3.000], ["M9", 245.680, 10.000], ["M9", 245.680, 17.000], ["M9", 15.680, 43.000], ["M9", 15.680, 50.000], ["M9", 15.680, 57.000], ["M9", 5.680, 43.000], ["M9", 5.680, 50.000], ["M9", 5.680, 57.000], ["M9", 55.680, 43.000], ["M9", 55.680, 50.000], ["M9", 55.680, 57.000], ["M9", 45.680, 43.000], ["M9", 45.680, 50.000], ["M9", 45.680, 57.000], ["M9", 95.680, 43.000], ["M9", 95.680, 50.000], ["M9", 95.680, 57.000], ["M9", 85.680, 43.000], ["M9", 85.680, 50.000], ["M9", 85.680, 57.000], ["M9", 135.680, 43.000], ["M9", 135.680, 50.000], ["M9", 135.680, 57.000], ["M9", 125.680, 43.000], ["M9", 125.680, 50.000], ["M9", 125.680, 57.000], ["M9", 175.680, 43.000], ["M9", 175.680, 50.000], ["M9", 175.680, 57.000], ["M9", 165.680, 43.000], ["M9", 165.680, 50.000], ["M9", 165.680, 57.000], ["M9", 215.680, 43.000], ["M9", 215.680, 50.000], ["M9", 215.680, 57.000], ["M9", 205.680, 43.000], ["M9", 205.680, 50.000], ["M9", 205.680, 57.000], ["M9", 255.680, 43.000], ["M9", 255.680, 50.000], ["M9", 255.680, 57.000], ["M9", 245.680, 43.000], ["M9", 245.680, 50.000], ["M9", 245.680, 57.000], ["M9", 15.680, 83.000], ["M9", 15.680, 90.000], ["M9", 15.680, 97.000], ["M9", 5.680, 83.000], ["M9", 5.680, 90.000], ["M9", 5.680, 97.000], ["M9", 55.680, 83.000], ["M9", 55.680, 90.000], ["M9", 55.680, 97.000], ["M9", 45.680, 83.000], ["M9", 45.680, 90.000], ["M9", 45.680, 97.000], ["M9", 95.680, 83.000], ["M9", 95.680, 90.000], ["M9", 95.680, 97.000], ["M9", 85.680, 83.000], ["M9", 85.680, 90.000], ["M9", 85.680, 97.000], ["M9", 135.680, 83.000], ["M9", 135.680, 90.000], ["M9", 135.680, 97.000], ["M9", 125.680, 83.000], ["M9", 125.680, 90.000], ["M9", 125.680, 97.000], ["M9", 175.680, 83.000], ["M9", 175.680, 90.000], ["M9", 175.680, 97.000], ["M9", 165.680, 83.000], ["M9", 165.680, 90.000], ["M9", 165.680, 97.000], ["M9", 215.680, 83.000], ["M9", 215.680, 90.000], ["M9", 215.680, 97.000], ["M9", 205.680, 83.000], ["M9", 205.680, 90.000], ["M9", 205.680, 97.000], ["M9", 255.680, 83.000], ["M9", 255.680, 90.000], ["M9", 255.680, 97.000], ["M9", 245.680, 83.000], ["M9", 245.680, 90.000], ["M9", 245.680, 97.000], ["M9", 15.680, 123.000], ["M9", 15.680, 130.000], ["M9", 15.680, 137.000], ["M9", 5.680, 123.000], ["M9", 5.680, 130.000], ["M9", 5.680, 137.000], ["M9", 55.680, 123.000], ["M9", 55.680, 130.000], ["M9", 55.680, 137.000], ["M9", 45.680, 123.000], ["M9", 45.680, 130.000], ["M9", 45.680, 137.000], ["M9", 95.680, 123.000], ["M9", 95.680, 130.000], ["M9", 95.680, 137.000], ["M9", 85.680, 123.000], ["M9", 85.680, 130.000], ["M9", 85.680, 137.000], ["M9", 135.680, 123.000], ["M9", 135.680, 130.000], ["M9", 135.680, 137.000], ["M9", 125.680, 123.000], ["M9", 125.680, 130.000], ["M9", 125.680, 137.000], ["M9", 175.680, 123.000], ["M9", 175.680, 130.000], ["M9", 175.680, 137.000], ["M9", 165.680, 123.000], ["M9", 165.680, 130.000], ["M9", 165.680, 137.000], ["M9", 215.680, 123.000], ["M9", 215.680, 130.000], ["M9", 215.680, 137.000], ["M9", 205.680, 123.000], ["M9", 205.680, 130.000], ["M9", 205.680, 137.000], ["M9", 255.680, 123.000], ["M9", 255.680, 130.000], ["M9", 255.680, 137.000], ["M9", 245.680, 123.000], ["M9", 245.680, 130.000], ["M9", 245.680, 137.000], ["M9", 15.680, 163.000], ["M9", 15.680, 170.000], ["M9", 15.680, 177.000], ["M9", 5.680, 163.000], ["M9", 5.680, 170.000], ["M9", 5.680, 177.000], ["M9", 55.680, 163.000], ["M9", 55.680, 170.000], ["M9", 55.680, 177.000], ["M9", 45.680, 163.000], ["M9", 45.680, 170.000], ["M9", 45.680, 177.000], ["M9", 95.680, 163.000], ["M9", 95.680, 170.000], ["M9", 95.680, 177.000], ["M9", 85.680, 163.000], ["M9", 85.680, 170.000], ["M9", 85.680, 177.000], ["M9", 135.680, 163.000], ["M9", 135.680, 170.000], ["M9", 135.680, 177.000], ["M9", 125.680, 163.000], ["M9", 125.680, 170.000], ["M9", 125.680, 177.000], ["M9", 175.680, 163.000], ["M9", 175.680, 170.000], ["M9", 175.680, 177.000], ["M9", 165.680, 163.000], ["M9", 165.680, 170.000], ["M9", 165.680, 177.000], ["M9", 215.680, 163.000], ["M9", 215.680, 170.000], ["M9", 215.680, 177.000], ["M9", 205.680, 163.000], ["M9", 205.680, 170.000], ["M9", 205.680, 177.000], ["M9", 255.680, 163.000], ["M9", 255.680, 170.000], ["M9", 255.680, 177.000], ["M9", 245.680, 163.000], ["M9", 245.680, 170.000], ["M9", 245.680, 177.000], ["M9", 15.680, 203.000], ["M9", 15.680, 210.000], ["M9", 15.680, 217.000], ["M9", 5.680, 203.000], ["M9", 5.680, 210.000], ["M9", 5.680, 217.000], ["M9", 55.680, 203.000], ["M9", 55.680, 210.000], ["M9", 55.680, 217.000], ["M9", 45.680, 203.000], ["M9", 45.680, 210.000], ["M9", 45.680, 217.000], ["M9", 95.680, 203.000], ["M9", 95.680, 210.000], ["M9", 95.680, 217.000], ["M9", 85.680, 203.000], ["M9", 85.680, 210.000], ["M9", 85.680, 217.000], ["M9", 135.680, 203.000], ["M9", 135.680, 210.000], ["M9", 135.680, 217.000], ["M9", 125.680, 203.000], ["M9", 125.680, 210.000], ["M9", 125.680, 217.000], ["M9", 175.680, 203.000], ["M9", 175.680, 210.000], ["M9", 175.680, 217.000], ["M9", 165.680, 203.000], ["M9", 165.680, 210.000], ["M9", 165.680, 217.000], ["M9", 215.680, 203.000], ["M9", 215.680, 210.000], ["M9", 215.680, 217.000], ["M9", 205.680, 203.000], ["M9", 205.680, 210.000], ["M9", 205.680, 217.000], ["M9", 255.680, 203.000], ["M9", 255.680, 210.000], ["M9", 255.680, 217.000], ["M9", 245.680, 203.000], ["M9", 245.680, 210.000], ["M9", 245.680, 217.000], ["M9", 15.680, 243.000], ["M9", 15.680, 250.000], ["M9", 15.680, 257.000], ["M9", 5.680, 243.000], ["M9", 5.680, 250.000], ["M9", 5.680, 257.000], ["M9", 55.680, 243.000], ["M9", 55.680, 250.000], ["M9", 55.680, 257.000], ["M9", 45.680, 243.000], ["M9", 45.680, 250.000], ["M9", 45.680, 257.000], ["M9", 95.680, 243.000], ["M9", 95.680, 250.000], ["M9", 95.680, 257.000], ["M9", 85.680, 243.000], ["M9", 85.680, 250.000], ["M9", 85.680, 257.000], ["M9", 135.680, 243.000], ["M9", 135.680, 250.000], ["M9", 135.680, 257.000], ["M9", 125.680, 243.000], ["M9", 125.680, 250.000], ["M9", 125.680, 257.000], ["M9", 175.680, 243.000], ["M9", 175.680, 250.000], ["M9", 175.680, 257.000], ["M9", 165.680, 243.000], ["M9", 165.680, 250.000], ["M9", 165.680, 257.000], ["M9", 215.680, 243.000], ["M9", 215.680, 250.000], ["M9", 215.680, 257.000], ["M9", 205.680, 243.000], ["M9", 205.680, 250.000], ["M9", 205.680, 257.000], ["M9", 255.680, 243.000], ["M9", 255.680, 250.000], ["M9", 255.680, 257.000], ["M9", 245.680, 243.000], ["M9", 245.680, 250.000], ["M9", 245.680, 257.000], ["M9", 15.680, 283.000], ["M9", 15.680, 290.000], ["M9", 15.680, 297.000], ["M9", 5.680, 283.000], ["M9", 5.680, 290.000], ["M9", 5.680, 297.000], ["M9", 55.680, 283.000], ["M9", 55.680, 290.000], ["M9", 55.680, 297.000], ["M9", 45.680, 283.000], ["M9", 45.680, 290.000], ["M9", 45.680, 297.000], ["M9", 95.680, 283.000], ["M9", 95.680, 290.000], ["M9", 95.680, 297.000], ["M9", 85.680, 283.000], ["M9", 85.680, 290.000], ["M9", 85.680, 297.000], ["M9", 135.680, 283.000], ["M9", 135.680, 290.000], ["M9", 135.680, 297.000], ["M9", 125.680, 283.000], ["M9", 125.680, 290.000], ["M9", 125.680, 297.000], ["M9", 175.680, 283.000], ["M9", 175.680, 290.000], ["M9", 175.680, 297.000], ["M9", 165.680, 283.000], ["M9", 165.680, 290.000], ["M9", 165.680, 297.000], ["M9", 215.680, 283.000], ["M9", 215.680, 290.000], ["M9", 215.680, 297.000], ["M9", 205.680, 283.000], ["M9", 205.680, 290.000], ["M9", 205.680, 297.000], ["M9", 255.680, 283.000], ["M9", 255.680, 290.000], ["M9", 255.680, 297.000], ["M9", 245.680, 283.000], ["M9", 245.680, 290.000], ["M9", 245.680, 297.000], ["M9", 15.680, 323.000], ["M9", 15.680, 330.000], ["M9", 15.680, 337.000], ["M9", 5.680, 323.000], ["M9", 5.680, 330.000], ["M9", 5.680, 337.000], ["M9", 55.680, 323.000], ["M9", 55.680, 330.000], ["M9", 55.680, 337.000], ["M9", 45.680, 323.000], ["M9", 45.680, 330.000], ["M9", 45.680, 337.000], ["M9", 95.680, 323.000], ["M9", 95.680, 330.000], ["M9", 95.680, 337.000], ["M9", 85.680, 323.000], ["M9", 85.680, 330.000], ["M9", 85.680, 337.000], ["M9", 135.680, 323.000], ["M9", 135.680, 330.000], ["M9", 135.680, 337.000], ["M9", 125.680, 323.000], ["M9", 125.680, 330.000], ["M9", 125.680, 337.000], ["M9", 175.680, 323.000], ["M9", 175.680, 330.000], ["M9", 175.680, 337.000], ["M9", 165.680, 323.000], ["M9", 165.680, 330.000], ["M9", 165.680, 337.000], ["M9", 215.680, 323.000], ["M9", 215.680, 330.000], ["M9", 215.680, 337.000], ["M9", 205.680, 323.000], ["M9", 205.680, 330.000], ["M9", 205.680, 337.000], ["M9", 255.680, 323.000], ["M9", 255.680, 330.000], ["M9", 255.680, 337.000], ["M9", 245.680, 323.000], ["M9", 245.680, 330.000], ["M9", 245.680, 337.000], ["M9", 15.680, 363.000], ["M9", 15.680, 370.000], ["M9", 15.680, 377.000], ["M9", 5.680, 363.000], ["M9", 5.680, 370.000], ["M9", 5.680, 377.000], ["M9", 55.680, 363.000], ["M9", 55.680, 370.000], ["M9", 55.680, 377.000], ["M9", 45.680, 363.000], ["M9", 45.680, 370.000], ["M9", 45.680, 377.000], ["M9", 95.680, 363.000], ["M9", 95.680, 370.000], ["M9", 95.680, 377.000], ["M9", 85.680, 363.000], ["M9", 85.680, 370.000], ["M9", 85.680, 377.000], ["M9", 135.680, 363.000], ["M9", 135.680, 370.000], ["M9", 135.680, 377.000], ["M9", 125.680, 363.000], ["M9", 125.680, 370.000], ["M9", 125.680, 377.000], ["M9", 175.680, 363.000], ["M9", 175.680, 370.000], ["M9", 175.680, 377.000], ["M9", 165.680, 363.000], ["M9", 165.680, 370.000], ["M9", 165.680, 377.000], ["M9", 215.680, 363.000], ["M9", 215.680, 370.000], ["M9", 215.680, 377.000], ["M9", 205.680, 363.000], ["M9", 205.680, 370.000], ["M9", 205.680, 377.000], ["M9", 255.680, 363.000], ["M9", 255.680, 370.000], ["M9", 255.680, 377.000], ["M9", 245.680, 363.000], ["M9", 245.680, 370.000], ["M9", 245.680, 377.000], ["M9", 15.680, 403.000], ["M9", 15.680, 410.000], ["M9", 15.680, 417.000], ["M9", 5.680, 403.000], ["M9", 5.680, 410.000], ["M9", 5.680, 417.000], ["M9", 55.680, 403.000], ["M9", 55.680, 410.000], ["M9", 55.680, 417.000], ["M9", 45.680, 403.000], ["M9", 45.680, 410.000], ["M9", 45.680, 417.000], ["M9", 95.680, 403.000], ["M9", 95.680, 410.000], ["M9", 95.680, 417.000], ["M9", 85.680, 403.000], ["M9", 85.680, 410.000], ["M9", 85.680, 417.000], ["M9", 135.680, 403.000], ["M9", 135.680, 410.000], ["M9", 135.680, 417.000], ["M9", 125.680, 403.000], ["M9", 125.680, 410.000], ["M9", 125.680, 417.000], ["M9", 175.680, 403.000], ["M9", 175.680, 410.000], ["M9", 175.680, 417.000], ["M9", 165.680, 403.000], ["M9", 165.680, 410.000], ["M9", 165.680, 417.000], ["M9", 215.680, 403.000], ["M9", 215.680, 410.000], ["M9", 215.680, 417.000], ["M9", 205.680, 403.000], ["M9", 205.680, 410.000], ["M9", 205.680, 417.000], ["M9", 255.680, 403.000], ["M9", 255.680, 410.000], ["M9", 255.680, 417.000], ["M9", 245.680, 403.000], ["M9", 245.680, 410.000], ["M9", 245.680, 417.000]]
sources.VSS = [["M9", 33.080, 23.000], ["M9", 33.080, 30.000], ["M9", 33.080, 37.000], ["M9", 23.080, 23.000], ["M9", 23.080, 30.000], ["M9", 23.080, 37.000], ["M9", 73.080, 23.000], ["M9", 73.080, 30.000], ["M9", 73.080, 37.000], ["M9", 63.080, 23.000], ["M9", 63.080, 30.000], ["M9", 63.080, 37.000], ["M9", 113.080, 23.000], ["M9", 113.080, 30.000], ["M9", 113.080, 37.000], ["M9", 103.080, 23.000], ["M9", 103.080, 30.000], ["M9", 103.080, 37.000], ["M9", 153.080, 23.000], ["M9", 153.080, 30.000], ["M9", 153.080, 37.000], ["M9", 143.080, 23.000], ["M9", 143.080, 30.000], ["M9", 143.080, 37.000], ["M9", 193.080, 23.000], ["M9", 193.080, 30.000], ["M9", 193.080, 37.000], ["M9", 183.080, 23.000], ["M9", 183.080, 30.000], ["M9", 183.080, 37.000], ["M9", 233.080, 23.000], ["M9", 233.080, 30.000], ["M9", 233.080, 37.000], ["M9", 223.080, 23.000], ["M9", 223.080, 30.000], ["M9", 223.080, 37.000], ["M9", 273.080, 23.000], ["M9", 273.080, 30.000], ["M9", 273.080, 37.000], ["M9", 263.080, 23.000], ["M9", 263.080, 30.000], ["M9", 263.080, 37.000], ["M9", 33.080, 63.000], ["M9", 33.080, 70.000], ["M9", 33.080, 77.000], ["M9", 23.080, 63.000], ["M9", 23.080, 70.000], ["M9", 23.080, 77.000], ["M9", 73.080, 63.000], ["M9", 73.080, 70.000], ["M9", 73.080, 77.000], ["M9", 63.080, 63.000], ["M9", 63.080, 70.000], ["M9", 63.080, 77.000], ["M9", 113.080, 63.000], ["M9", 113.080, 70.000], ["M9", 113.080, 77.000], ["M9", 103.080, 63.000], ["M9", 103.080, 70.000], ["M9", 103.080, 77.000], ["M9", 153.080, 63.000], ["M9", 153.080, 70.000], ["M9", 153.080, 77.000], ["M9", 143.080, 63.000], ["M9", 143.080, 70.000], ["M9", 143.080, 77.000], ["M9", 193.080, 63.000], ["M9", 193.080, 70.000], ["M9", 193.080, 77.000], ["M9", 183.080, 63.000], ["M9", 183.080, 70.000], ["M9", 183.080, 77.000], ["M9", 233.080, 63.000], ["M9", 233.080, 70.000], ["M9", 233.080, 77.000], ["M9", 223.080, 63.000], ["M9", 223.080, 70.000], ["M9", 223.080, 77.000], ["M9", 273.080, 63.000], ["M9", 273.080, 70.000], ["M9", 273.080, 77.000], ["M9", 263.080, 63.000], ["M9", 263.080, 70.000], ["M9", 263.080, 77.000], ["M9", 33.080, 103.000], ["M9", 33.080, 110.000], ["M9", 33.080, 117.000], ["M9", 23.080, 103.000], ["M9", 23.080, 110.000], ["M9", 23.080, 117.000], ["M9", 73.080, 103.000], ["M9", 73.080, 110.000], ["M9", 73.080, 117.000], ["M9", 63.080, 103.000], ["M9", 63.080, 110.000], ["M9", 63.080, 117.000], ["M9", 113.080, 103.000], ["M9", 113.080, 110.000], ["M9", 113.080, 117.000], ["M9", 103.080, 103.000], ["M9", 103.080, 110.000], ["M9", 103.080, 117.000], ["M9", 153.080, 103.000], ["M9", 153.080, 110.000], ["M9", 153.080, 117.000], ["M9", 143.080, 103.000], ["M9", 143.080, 110.000], ["M9", 143.080, 117.000], ["M9", 193.080, 103.000], ["M9", 193.080, 110.000], ["M9", 193.080, 117.000], ["M9", 183.080, 103.000], ["M9", 183.080, 110.000], ["M9", 183.080, 117.000], ["M9", 233.080, 103.000], ["M9", 233.080, 110.000], ["M9", 233.080, 117.000], ["M9", 223.080, 103.000], ["M9", 223.080, 110.000], ["M9", 223.080, 117.000], ["M9", 273.080, 103.000], ["M9", 273.080, 110.000], ["M9", 273.080, 117.000], ["M9", 263.080, 103.000], ["M9", 263.080, 110.000], ["M9", 263.080, 117.000], ["M9", 33.080, 143.000], ["M9", 33.080, 150.000], ["M9", 33.080, 157.000], ["M9", 23.080, 143.000], ["M9", 23.080, 150.000], ["M9", 23.080, 157.000], ["M9", 73.080, 143.000], ["M9", 73.080, 150.000], ["M9", 73.080, 157.000], ["M9", 63.080, 143.000], ["M9", 63.080, 150.000], ["M9", 63.080, 157.000], ["M9", 113.080, 143.000], ["M9", 113.080, 150.000], ["M9", 113.080, 157.000], ["M9", 103.080, 143.000], ["M9", 103.080, 150.000], ["M9", 103.080, 157.000], ["M9", 153.080, 143.000], ["M9", 153.080, 150.000], ["M9", 153.080, 157.000], ["M9", 143.080, 143.000], ["M9", 143.080, 150.000], ["M9", 143.080, 157.000], ["M9", 193.080, 143.000], ["M9", 193.080, 150.000], ["M9", 193.080, 157.000], ["M9", 183.080, 143.000], ["M9", 183.080, 150.000], ["M9", 183.080, 157.000], ["M9", 233.080, 143.000], ["M9", 233.080, 150.000], ["M9", 233.080, 157.000], ["M9", 223.080, 143.000], ["M9", 223.080, 150.000], ["M9", 223.080, 157.000], ["M9", 273.080, 143.000], ["M9", 273.080, 150.000], ["M9", 273.080, 157.000], ["M9", 263.080, 143.000], ["M9", 263.080, 150.000], ["M9", 263.080, 157.000], ["M9", 33.080, 183.000], ["M9", 33.080, 190.000], ["M9", 33.080, 197.000], ["M9", 23.080, 183.000], ["M9", 23.080, 190.000], ["M9", 23.080, 197.000], ["M9", 73.080, 183.000], ["M9", 73.080, 190.000], ["M9", 73.080, 197.000], ["M9", 63.080, 183.000], ["M9", 63.080, 190.000], ["M9", 63.080, 197.000], ["M9", 113.080, 183.000], ["M9", 113.080, 190.000], ["M9", 113.080, 197.000], ["M9", 103.080, 183.000], ["M9", 103.080, 190.000], ["M9", 103.080, 197.000], ["M9", 153.080, 183.000], ["M9", 153.080, 190.000], ["M9", 153.080, 197.000], ["M9", 143.080, 183.000], ["M9", 143.080, 190.000], ["M9", 143.080, 197.000], ["M9", 193.080, 183.000], ["M9", 193.080, 190.000], ["M9", 193.080, 197.000], ["M9", 183.080, 183.000], ["M9", 183.080, 190.000], ["M9", 183.080, 197.000], ["M9", 233.080, 183.000], ["M9", 233.080, 190.000], ["M9", 233.080, 197.000], ["M9", 223.080, 183.000], ["M9", 223.080, 190.000], ["M9", 223.080, 197.000], ["M9", 273.080, 183.000], ["M9", 273.080, 190.000], ["M9", 273.080, 197.000], ["M9", 263.080, 183.000], ["M9", 263.080, 190.000], ["M9", 263.080, 197.000], ["M9", 33.080, 223.000], ["M9", 33.080, 230.000], ["M9", 33.080, 237.000], ["M9", 23.080, 223.000], ["M9", 23.080, 230.000], ["M9", 23.080, 237.000], ["M9", 73.080, 223.000], ["M9", 73.080, 230.000], ["M9", 73.080, 237.000], ["M9", 63.080, 223.000], ["M9", 63.080, 230.000], ["M9", 63.080, 237.000], ["M9", 113.080, 223.000], ["M9", 113.080, 230.000], ["M9", 113.080, 237.000], ["M9", 103.080, 223.000], ["M9", 103.080, 230.000], ["M9", 103.080, 237.000], ["M9", 153.080, 223.000], ["M9", 153.080, 230.000], ["M9", 153.080, 237.000], ["M9", 143.080, 223.000], ["M9", 143.080, 230.000], ["M9", 143.080, 237.000], ["M9", 193.080, 223.000], ["M9", 193.080, 230.000], ["M9", 193.080, 237.000], ["M9", 183.080, 223.000], ["M9", 183.080, 230.000], ["M9", 183.080, 237.000], ["M9", 233.080, 223.000], ["M9", 233.080, 230.000], ["M9", 233.080, 237.000], ["M9", 223.080, 223.000], ["M9", 223.080, 230.000], ["M9", 223.080, 237.000], ["M9", 273.080, 223.000], ["M9", 273.080, 230.000], ["M9", 273.080, 237.000], ["M9", 263.080, 223.000], ["M9", 263.080, 230.000], ["M9", 263.080, 237.000], ["M9", 33.080, 263.000], ["M9", 33.080, 270.000], ["M9", 33.080, 277.000], ["M9", 23.080, 263.000], ["M9", 23.080, 270.000], ["M9", 23.080, 277.000], ["M9", 73.080, 263.000], ["M9", 73.080, 270.000], ["M9", 73.080, 277.000], ["M9", 63.080, 263.000], ["M9", 63.080, 270.000], ["M9", 63.080, 277.000], ["M9", 113.080, 263.000], ["M9", 113.080, 270.000], ["M9", 113.080, 277.000], ["M9", 103.080, 263.000], ["M9", 103.080, 270.000], ["M9", 103.080, 277.000], ["M9", 153.080, 263.000], ["M9", 153.080, 270.000], ["M9", 153.080, 277.000], ["M9", 143.080, 263.000], ["M9", 143.080, 270.000], ["M9", 143.080, 277.000], ["M9", 193.080, 263.000], ["M9", 193.080, 270.000], ["M9", 193.080, 277.000], ["M9", 183.080, 263.000], ["M9", 183.080, 270.000], ["M9", 183.080, 277.000], ["M9", 233.080, 263.000], ["M9", 233.080, 270.000], ["M9", 233.080, 277.000], ["M9", 223.080, 263.000], ["M9", 223.080, 270.000], ["M9", 223.080, 277.000], ["M9", 273.080, 263.000], ["M9", 273.080, 270.000], ["M9", 273.080, 277.000], ["M9", 263.080, 263.000], ["M9", 263.080, 270.000], ["M9", 263.080, 277.000], ["M9", 33.080, 303.000], ["M9", 33.080, 310.000], ["M9", 33.080, 317.000], ["M9", 23.080, 303.000], ["M9", 23.080, 310.000], ["M9", 23.080, 317.000], ["M9", 73.080, 303.000], ["M9", 73.080, 310.000], ["M9", 73.080, 317.000], ["M9", 63.080, 303.000], ["M9", 63.080, 310.000], ["M9", 63.080, 317.000], ["M9", 113.080, 303.000], ["M9", 113.080, 310.000], ["M9", 113.080, 317.000], ["M9", 103.080, 303.000], ["M9", 103.080, 310.000], ["M9", 103.080, 317.000], ["M9", 153.080, 303.000], ["M9", 153.080, 310.000], ["M9", 153.080, 317.000], ["M9", 143.080, 303.000], ["M9", 143.080, 310.000], ["M9", 143.080, 317.000], ["M9", 193.080, 303.000], ["M9", 193.080, 310.000], ["M9", 193.080, 317.000], ["M9", 183.080, 303.000], ["M9", 183.080, 310.000], ["M9", 183.080, 317.000], ["M9", 233.080, 303.000], ["M9", 233.080, 310.000], ["M9", 233.080, 317.000], ["M9", 223.080, 303.000], ["M9", 223.080, 310.000], ["M9", 223.080, 317.000], ["M9", 273.080, 303.000], ["M9", 273.080, 310.000], ["M9", 273.080, 317.000], ["M9", 263.080, 303.000], ["M9", 263.080, 310.000], ["M9", 263.080, 317.000], ["M9", 33.080, 343.000], ["M9", 33.080, 350.000], ["M9", 33.080, 357.000], ["M9", 23.080, 343.000], ["M9", 23.080, 350.000], ["M9", 23.080, 357.000], ["M9", 73.080, 343.000], ["M9", 73.080, 350.000], ["M9", 73.080, 357.000], ["M9", 63.080, 343.000], ["M9", 63.080, 350.000], ["M9", 63.080, 357.000], ["M9", 113.080, 343.000], ["M9", 113.080, 350.000], ["M9", 113.080, 357.000], ["M9", 103.080, 343.000], ["M9", 103.080, 350.000], ["M9", 103.080, 357.000], ["M9", 153.080, 343.000], ["M9", 153.080, 350.000], ["M9", 153.080, 357.000], ["M9", 143.080, 343.000], ["M9", 143.080, 350.000], ["M9", 143.080, 357.000], ["M9", 193.080, 343.000], ["M9", 193.080, 350.000], ["M9", 193.080, 357.000], ["M9", 183.080, 343.000], ["M9", 183.080, 350.000], ["M9", 183.080, 357.000], ["M9", 233.080, 343.000], ["M9", 233.080, 350.000], ["M9", 233.080, 357.000], ["M9", 223.080, 343.000], ["M9", 223.080, 350.000], ["M9", 223.080, 357.000], ["M9", 273.080, 343.000], ["M9", 273.080, 350.000], ["M9", 273.080, 357.000], ["M9", 263.080, 343.000], ["M9", 263.080, 350.000], ["M9", 263.080, 357.000], ["M9", 33.080, 383.000], ["M9", 33.080, 390.000], ["M9", 33.080, 397.000], ["M9", 23.080, 383.000], ["M9", 23.080, 390.000], ["M9", 23.080, 397.000], ["M9", 73.080, 383.000], ["M9", 73.080, 390.000], ["M9", 73.080, 397.000], ["M9", 63.080, 383.000], ["M9", 63.080, 390.000], ["M9", 63.080, 397.000], ["M9", 113.080, 383.000], ["M9", 113.080, 390.000], ["M9", 113.080, 397.000], ["M9", 103.080, 383.000], ["M9", 103.080, 390.000], ["M9", 103.080, 397.000], ["M9", 153.080, 383.000], ["M9", 153.080, 390.000], ["M9", 153.080, 397.000], ["M9", 143.080, 383.000], ["M9", 143.080, 390.000], ["M9", 143.080, 397.000], ["M9", 193.080, 383.000], ["M9", 193.080, 390.000], ["M9", 193.080, 397.000], ["M9", 183.080, 383.000], ["M9", 183.080, 390.000], ["M9", 183.080, 397.000], ["M9", 233.080, 383.000], ["M9", 233.080, 390.000], ["M9", 233.080, 397.000], ["M9", 223.080, 383.000], ["M9", 223.080, 390.000], ["M9", 223.080, 397.000], ["M9", 273.080, 383.000], ["M9", 273.080, 390.000], ["M9", 273.080, 397.000], ["M9", 263.080, 383.000], ["M9", 263.080, 390.000], ["M9", 263.080, 397.000]]

# the workload's traffic with each flow's segments following each other in its slice, written by
# python3 -m model.linked; a slice that binds a waiting successor as a fresh segment misses the full
# rate there, and no case of the bench's own shows it
[[extra_bench]]
top = "pme_tb"
files = ["tb/pme_tb_pkg.sv", "tb/pme_tb.sv"]
plusargs = ["+test=workload +cases=tests/cases/linked"]
