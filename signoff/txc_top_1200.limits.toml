# Top-level limits of the 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 36000

# Static drop of 2.5% per rail, shared as 2.1% here and 0.4% in the bank
[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock at 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port delays keep the 1.125 GHz grade's share of the period, rounded up:
# 355, 445 and 400 ps of 889 ps
[[timing.port]]
name = "req*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# L2 miss and fill port, on the far side of the core
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 50.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Control register port
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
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

# SRAM power at full rate, scaled from 1.125 to 1.2 GHz and rounded up
[power]
macro_mw.fakeram_256x64 = 2.14
macro_mw.fakeregfile_128x64 = 3.2

# Two tile requests per cycle at hit, from the sustained testbench run
[[goal]]
figure = "bench_sustained_rsp_per_kcycle"
min = 2000

# The outline of the 1.125 GHz grade, so that the grade drops into the
# same place in the core
[[goal]]
figure = "die_area_um2"
min = 65760
max = 68440
