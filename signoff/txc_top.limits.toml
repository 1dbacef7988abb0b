# Top-level limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

# Static drop of 2.5% per rail, shared as 2.1% here and 0.4% in the bank
[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Request and response lanes
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# L2 miss and fill port, on the far side of the core
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Control register port
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SRAM power at full rate for IR analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 3.0

# Two tile requests per cycle at hit, from the sustained testbench run
[[goal]]
figure = "bench_sustained_rsp_per_kcycle"
min = 2000

# Outline at RTL freeze: two banks of the 52% outline (about 106.4 um high)
# with a channel of at most 12 um and the port strips give a die about
# 236.5 um high and 1.2 times as wide, about 67,100 um2. The band is 2%
# either side.
[[goal]]
figure = "die_area_um2"
min = 65760
max = 68440
