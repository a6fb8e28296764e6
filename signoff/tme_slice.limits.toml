# tme_slice: limits from the specification (the slice, hardened and placed 4 times)

kind = "block"
kit  = "asap7"

# planned size: twice the slice estimate of 25,000 cells
cells = 50000

# a third of the 3% static drop per rail; the top takes the rest
[limits]
ir_drop_pct = 1.0

# slices route on M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power as specified
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_64x256 = 6.0 }

# core clock, 850 MHz, uncertainty 8 ps hold and 30 ps setup
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.030]

# scan shift clock, 100 MHz
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# outline: the 46% slice utilization of the frozen RTL's cells as placed, with 2% for the placement grid
[[goal]]
figure = "die_area_um2"
max    = 20000
