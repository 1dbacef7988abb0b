include = "signoff/txc_top.limits.toml"
design = "designs/txc_top_eco.json"

# Release 1.2: the flush cause counters as a functional ECO on the routed
# top of release 1.1. synth is the resynthesized RTL of the patched copy.
[files]
synth = "build/txc_top_eco/synth.v"
def = "build/txc_top_eco/final.def"
gds = "build/txc_top_eco/final.gds"

# The start is release 1.1's routed top, which the ECO's first stage checks
# byte for byte. The cells taken off are those of the ECO's record,
# build/txc_top_eco/eco_removed.txt.
[frozen]
start = "build/txc_top_eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_bin.was_open*", "u_bin.timed_out*", "u_ctl.cause_*", "u_ctl.full_event*", "u_ctl.timeout_event*",
    "u_ctl.forced_event*", "eco_clock_*", "spare_*_SDFHx1_*",
    "_31647_", "_31648_", "_31649_", "_31650_", "_31651_", "_31652_", "_31653_", "_31654_",
    "_31655_", "_31656_", "_31657_", "_31658_", "_31659_", "_31660_", "_31661_", "_31662_",
    "_31663_", "_31664_", "_31665_", "_31666_", "_31667_", "_31668_", "_31669_", "_31670_",
    "_31671_", "_31672_", "_31673_", "_31674_", "_31675_", "_31676_", "_31677_", "_31678_",
    "rebuffer6290", "rebuffer6291",
]
reason = "functional ECO: the new registers of the flush cause counters are new clock sinks, on leaves of the tree and on copies of four leaf drivers (eco_clock_*); the spare flip-flops are new sinks on leaves of the free clock; the listed cells are the inverters and buffers that drove ctl_rdata before, taken off by the patch (build/txc_top_eco/eco_removed.txt)"

[[mode]]
name = "func"
sdc = ["constraints/txc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The layout was made with a copy of the kit's LEF whose M4 obstruction
# reaches the pins
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lef = "build/txc_top/fakeregfile_128x64.lef"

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

# l2_req_addr is the byte address of a 64-byte line, so its low six bits are 0
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]", "l2_req_addr[5]"]
reason = "the L2 request addresses whole 64-byte lines, so the interface fixes bits [5:0] at 0"

# The mip level ignores the cone width's sign and reads only the top four bits
# of its mantissa
[[allow]]
what = "unread_input"
names = ["req0_data[96]", "req0_data[97]", "req0_data[98]", "req0_data[99]", "req0_data[100]", "req0_data[101]", "req0_data[111]",
         "req1_data[96]", "req1_data[97]", "req1_data[98]", "req1_data[99]", "req1_data[100]", "req1_data[101]", "req1_data[111]"]
reason = "the level uses only the cone width's exponent and mantissa bits [9:6], not its sign or mantissa bits [5:0]"

# rst_n is asserted asynchronously and released by the two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.rst_sync_n", "u_reset_sync.stage"]
modes = ["func"]
reason = "rst_n clears the two stages of the reset synchronizer, which release it on clk"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en low"

# Bumps stand at 50 um for each rail, VDD and VSS alternating along the M9
# straps, with 16 um pads. Each pad feeds its rail at five points on the
# strap below it.
[power]
workload = "+test=sustained +cases=build/eco/src/tests/cases/"
sources.VDD = [
    ["M9", 8.28, 9.64], ["M9", 8.28, 13.14], ["M9", 8.28, 16.64], ["M9", 8.28, 20.14], ["M9", 8.28, 23.64],
    ["M9", 58.28, 9.64], ["M9", 58.28, 13.14], ["M9", 58.28, 16.64], ["M9", 58.28, 20.14], ["M9", 58.28, 23.64],
    ["M9", 108.28, 9.64], ["M9", 108.28, 13.14], ["M9", 108.28, 16.64], ["M9", 108.28, 20.14], ["M9", 108.28, 23.64],
    ["M9", 158.28, 9.64], ["M9", 158.28, 13.14], ["M9", 158.28, 16.64], ["M9", 158.28, 20.14], ["M9", 158.28, 23.64],
    ["M9", 208.28, 9.64], ["M9", 208.28, 13.14], ["M9", 208.28, 16.64], ["M9", 208.28, 20.14], ["M9", 208.28, 23.64],
    ["M9", 258.28, 9.64], ["M9", 258.28, 13.14], ["M9", 258.28, 16.64], ["M9", 258.28, 20.14], ["M9", 258.28, 23.64],
    ["M9", 8.28, 59.64], ["M9", 8.28, 63.14], ["M9", 8.28, 66.64], ["M9", 8.28, 70.14], ["M9", 8.28, 73.64],
    ["M9", 58.28, 59.64], ["M9", 58.28, 63.14], ["M9", 58.28, 66.64], ["M9", 58.28, 70.14], ["M9", 58.28, 73.64],
    ["M9", 108.28, 59.64], ["M9", 108.28, 63.14], ["M9", 108.28, 66.64], ["M9", 108.28, 70.14], ["M9", 108.28, 73.64],
    ["M9", 158.28, 59.64], ["M9", 158.28, 63.14], ["M9", 158.28, 66.64], ["M9", 158.28, 70.14], ["M9", 158.28, 73.64],
    ["M9", 208.28, 59.64], ["M9", 208.28, 63.14], ["M9", 208.28, 66.64], ["M9", 208.28, 70.14], ["M9", 208.28, 73.64],
    ["M9", 258.28, 59.64], ["M9", 258.28, 63.14], ["M9", 258.28, 66.64], ["M9", 258.28, 70.14], ["M9", 258.28, 73.64],
    ["M9", 8.28, 109.64], ["M9", 8.28, 113.14], ["M9", 8.28, 116.64], ["M9", 8.28, 120.14], ["M9", 8.28, 123.64],
    ["M9", 58.28, 109.64], ["M9", 58.28, 113.14], ["M9", 58.28, 116.64], ["M9", 58.28, 120.14], ["M9", 58.28, 123.64],
    ["M9", 108.28, 109.64], ["M9", 108.28, 113.14], ["M9", 108.28, 116.64], ["M9", 108.28, 120.14], ["M9", 108.28, 123.64],
    ["M9", 158.28, 109.64], ["M9", 158.28, 113.14], ["M9", 158.28, 116.64], ["M9", 158.28, 120.14], ["M9", 158.28, 123.64],
    ["M9", 208.28, 109.64], ["M9", 208.28, 113.14], ["M9", 208.28, 116.64], ["M9", 208.28, 120.14], ["M9", 208.28, 123.64],
    ["M9", 258.28, 109.64], ["M9", 258.28, 113.14], ["M9", 258.28, 116.64], ["M9", 258.28, 120.14], ["M9", 258.28, 123.64],
    ["M9", 8.28, 159.64], ["M9", 8.28, 163.14], ["M9", 8.28, 166.64], ["M9", 8.28, 170.14], ["M9", 8.28, 173.64],
    ["M9", 58.28, 159.64], ["M9", 58.28, 163.14], ["M9", 58.28, 166.64], ["M9", 58.28, 170.14], ["M9", 58.28, 173.64],
    ["M9", 108.28, 159.64], ["M9", 108.28, 163.14], ["M9", 108.28, 166.64], ["M9", 108.28, 170.14], ["M9", 108.28, 173.64],
    ["M9", 158.28, 159.64], ["M9", 158.28, 163.14], ["M9", 158.28, 166.64], ["M9", 158.28, 170.14], ["M9", 158.28, 173.64],
    ["M9", 208.28, 159.64], ["M9", 208.28, 163.14], ["M9", 208.28, 166.64], ["M9", 208.28, 170.14], ["M9", 208.28, 173.64],
    ["M9", 258.28, 159.64], ["M9", 258.28, 163.14], ["M9", 258.28, 166.64], ["M9", 258.28, 170.14], ["M9", 258.28, 173.64],
    ["M9", 8.28, 209.64], ["M9", 8.28, 213.14], ["M9", 8.28, 216.64], ["M9", 8.28, 220.14], ["M9", 8.28, 223.64],
    ["M9", 58.28, 209.64], ["M9", 58.28, 213.14], ["M9", 58.28, 216.64], ["M9", 58.28, 220.14], ["M9", 58.28, 223.64],
    ["M9", 108.28, 209.64], ["M9", 108.28, 213.14], ["M9", 108.28, 216.64], ["M9", 108.28, 220.14], ["M9", 108.28, 223.64],
    ["M9", 158.28, 209.64], ["M9", 158.28, 213.14], ["M9", 158.28, 216.64], ["M9", 158.28, 220.14], ["M9", 158.28, 223.64],
    ["M9", 208.28, 209.64], ["M9", 208.28, 213.14], ["M9", 208.28, 216.64], ["M9", 208.28, 220.14], ["M9", 208.28, 223.64],
    ["M9", 258.28, 209.64], ["M9", 258.28, 213.14], ["M9", 258.28, 216.64], ["M9", 258.28, 220.14], ["M9", 258.28, 223.64],
]
sources.VSS = [
    ["M9", 30.08, 9.64], ["M9", 30.08, 13.14], ["M9", 30.08, 16.64], ["M9", 30.08, 20.14], ["M9", 30.08, 23.64],
    ["M9", 80.08, 9.64], ["M9", 80.08, 13.14], ["M9", 80.08, 16.64], ["M9", 80.08, 20.14], ["M9", 80.08, 23.64],
    ["M9", 130.08, 9.64], ["M9", 130.08, 13.14], ["M9", 130.08, 16.64], ["M9", 130.08, 20.14], ["M9", 130.08, 23.64],
    ["M9", 180.08, 9.64], ["M9", 180.08, 13.14], ["M9", 180.08, 16.64], ["M9", 180.08, 20.14], ["M9", 180.08, 23.64],
    ["M9", 230.08, 9.64], ["M9", 230.08, 13.14], ["M9", 230.08, 16.64], ["M9", 230.08, 20.14], ["M9", 230.08, 23.64],
    ["M9", 30.08, 59.64], ["M9", 30.08, 63.14], ["M9", 30.08, 66.64], ["M9", 30.08, 70.14], ["M9", 30.08, 73.64],
    ["M9", 80.08, 59.64], ["M9", 80.08, 63.14], ["M9", 80.08, 66.64], ["M9", 80.08, 70.14], ["M9", 80.08, 73.64],
    ["M9", 130.08, 59.64], ["M9", 130.08, 63.14], ["M9", 130.08, 66.64], ["M9", 130.08, 70.14], ["M9", 130.08, 73.64],
    ["M9", 180.08, 59.64], ["M9", 180.08, 63.14], ["M9", 180.08, 66.64], ["M9", 180.08, 70.14], ["M9", 180.08, 73.64],
    ["M9", 230.08, 59.64], ["M9", 230.08, 63.14], ["M9", 230.08, 66.64], ["M9", 230.08, 70.14], ["M9", 230.08, 73.64],
    ["M9", 30.08, 109.64], ["M9", 30.08, 113.14], ["M9", 30.08, 116.64], ["M9", 30.08, 120.14], ["M9", 30.08, 123.64],
    ["M9", 80.08, 109.64], ["M9", 80.08, 113.14], ["M9", 80.08, 116.64], ["M9", 80.08, 120.14], ["M9", 80.08, 123.64],
    ["M9", 130.08, 109.64], ["M9", 130.08, 113.14], ["M9", 130.08, 116.64], ["M9", 130.08, 120.14], ["M9", 130.08, 123.64],
    ["M9", 180.08, 109.64], ["M9", 180.08, 113.14], ["M9", 180.08, 116.64], ["M9", 180.08, 120.14], ["M9", 180.08, 123.64],
    ["M9", 230.08, 109.64], ["M9", 230.08, 113.14], ["M9", 230.08, 116.64], ["M9", 230.08, 120.14], ["M9", 230.08, 123.64],
    ["M9", 30.08, 159.64], ["M9", 30.08, 163.14], ["M9", 30.08, 166.64], ["M9", 30.08, 170.14], ["M9", 30.08, 173.64],
    ["M9", 80.08, 159.64], ["M9", 80.08, 163.14], ["M9", 80.08, 166.64], ["M9", 80.08, 170.14], ["M9", 80.08, 173.64],
    ["M9", 130.08, 159.64], ["M9", 130.08, 163.14], ["M9", 130.08, 166.64], ["M9", 130.08, 170.14], ["M9", 130.08, 173.64],
    ["M9", 180.08, 159.64], ["M9", 180.08, 163.14], ["M9", 180.08, 166.64], ["M9", 180.08, 170.14], ["M9", 180.08, 173.64],
    ["M9", 230.08, 159.64], ["M9", 230.08, 163.14], ["M9", 230.08, 166.64], ["M9", 230.08, 170.14], ["M9", 230.08, 173.64],
    ["M9", 30.08, 209.64], ["M9", 30.08, 213.14], ["M9", 30.08, 216.64], ["M9", 30.08, 220.14], ["M9", 30.08, 223.64],
    ["M9", 80.08, 209.64], ["M9", 80.08, 213.14], ["M9", 80.08, 216.64], ["M9", 80.08, 220.14], ["M9", 80.08, 223.64],
    ["M9", 130.08, 209.64], ["M9", 130.08, 213.14], ["M9", 130.08, 216.64], ["M9", 130.08, 220.14], ["M9", 130.08, 223.64],
    ["M9", 180.08, 209.64], ["M9", 180.08, 213.14], ["M9", 180.08, 216.64], ["M9", 180.08, 220.14], ["M9", 180.08, 223.64],
    ["M9", 230.08, 209.64], ["M9", 230.08, 213.14], ["M9", 230.08, 216.64], ["M9", 230.08, 220.14], ["M9", 230.08, 223.64],
]

# The ECO's own targets. No cell of the start moves or changes size, and
# setup at SS and hold at FF stay within 5 ps of release 1.1's sign-off
# (+47.4 ps and +10.6 ps, run top-28).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0424

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0056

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
