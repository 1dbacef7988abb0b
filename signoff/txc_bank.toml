include = "signoff/txc_bank.limits.toml"
design = "designs/txc_bank.json"

[files]
synth = "build/txc_bank/synth.v"
def = "build/txc_bank/place.def"
gds = "build/txc_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_bank.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en low"

[power]
workload = "test=sustained"

# Partition budgets: every port is registered just inside the bank, which
# keeps 40% of the period; the top keeps the other 60% (see the bank SDC)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
