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
