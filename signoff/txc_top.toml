include = "signoff/txc_top.limits.toml"
design = "designs/txc_top.json"

[files]
synth = "build/txc_top/synth.v"
def = "build/txc_top/place.def"
gds = "build/txc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "txc_bank"
lef = "build/txc_bank/txc_bank.lef"
gds = "build/txc_bank/final.gds"
lib = { slow = "build/txc_bank/txc_bank.SS.lib", typical = "build/txc_bank/txc_bank.TT.lib", fast = "build/txc_bank/txc_bank.FF.lib" }

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en low"

[power]
workload = "test=sustained"

# Scan ports in functional mode: held by case analysis, timed against the request budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every other port in shift mode, against the scan budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock and reset drivers in functional mode
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
