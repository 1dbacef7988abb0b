# Bank partition limits of the 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 48000

# Static drop of 2.5% per rail, shared as 0.4% here and 2.1% at the top
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# SRAM power at full rate, scaled from 1.125 to 1.2 GHz and rounded up
[power]
macro_mw.fakeram_256x128 = 5.34
macro_mw.fakeram7_64x28 = 1.07

# The outline of the 1.125 GHz grade
[[goal]]
figure = "die_area_um2"
min = 11080
max = 11540
