# tme_top: limits from the specification (the top level with its 4 slices)

kind = "block"
kit  = "asap7"

# planned size of the top's own logic: twice the estimate of 16,000 cells
cells = 32000

# two thirds of the 3% static drop per rail; each slice takes the rest
[limits]
ir_drop_pct = 2.0

# the top routes signals to M7, and M8 and M9 carry power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power as specified
[power]
macro_mw = { fakeram7_64x256 = 6.0, fakeram7_256x32 = 2.0 }

# core clock, 850 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.030]

# fabric clock, 400 MHz, asynchronous to the core clock
[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.030]

# scan shift clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ingest, AXI4-Stream from the abutting CXL controller
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# store port, AXI4 to the memory controller
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]

# control, AHB-Lite on the fabric clock
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# interrupt to the fabric
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.25]

# every port during scan shift, against the scan clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads of every port in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# rate: one line per two cycles with 250-cycle candidate reads (FIGURE cycles_per_line)
[[goal]]
figure = "bench_cycles_per_line"
max    = 2.0

# hit or miss decision within 8 cycles of the last beat (FIGURE decision_cycles)
[[goal]]
figure = "bench_decision_cycles"
max    = 8

# outline: about 4:1 on the row of four slices with their 12 um channels
[[goal]]
figure = "die_area_um2"
max    = 132000
