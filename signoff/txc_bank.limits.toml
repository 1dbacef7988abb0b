# Bank partition limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

# Static drop of 2.5% per rail, shared as 0.4% here and 2.1% at the top
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# SRAM power at full rate for IR analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x28 = 1.0

# Outline at RTL freeze: the data and tag SRAMs (5,969 um2) plus about
# 2,540 um2 of routed standard cells at 52% utilization, with a 1.08 um core
# margin, gives a die of about 11,310 um2. The band is 2% either side.
[[goal]]
figure = "die_area_um2"
min = 11080
max = 11540
