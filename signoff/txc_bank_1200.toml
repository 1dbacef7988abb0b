include = "signoff/txc_bank_1200.limits.toml"
design = "designs/txc_bank.json"

[files]
synth = "build/txc_bank/synth.v"
def = "build/txc_bank/final.def"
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

# A bin entry's bits [63:46] are zero by its format, so the bank registers
# only bits [45:0] of flush_entry
[[allow]]
what = "unread_input"
names = ["flush_entry[46]", "flush_entry[47]", "flush_entry[48]", "flush_entry[49]", "flush_entry[50]", "flush_entry[51]", "flush_entry[52]", "flush_entry[53]", "flush_entry[54]", "flush_entry[55]", "flush_entry[56]", "flush_entry[57]", "flush_entry[58]", "flush_entry[59]", "flush_entry[60]", "flush_entry[61]", "flush_entry[62]", "flush_entry[63]"]
reason = "bits [63:46] of a bin entry are zero by the specification's entry format and carry nothing for the bank"

[power]
workload = "test=sustained"

# Partition budgets: every port is registered just inside the bank, which
# keeps 40% of the 833 ps period; the top keeps the other 60%, 500 ps (see
# the bank SDC)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The bank's own testbench drives its ports directly, for what the top cannot
# make: credits held back, a two-stage credit loop and inputs during reset
[[extra_bench]]
top = "txc_bank_tb"
files = ["tests/bank/txc_bank_tb.sv"]
plusargs = ["+test=stream", "+test=hold", "+test=reset", "+test=stray", "+test=random"]
