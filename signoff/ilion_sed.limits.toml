# ILION-SED limits, from the partition hand-off sheet
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 93,000 logic cells of the frozen RTL at five taps,
# which replaces the hand-off sheet's estimate of 32,000 placed cells
cells = 186000

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 120 MHz at the slow corner
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# register clock, divided by two from the core clock, and its forwarded copy
[[timing.clock]]
name = ["clk_axil", "axil_aclk"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz, every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample input, west edge, from the adjacent ADC interface block
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# event stream, east edge
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# AXI4-Lite, north edge, timed against the forwarded register clock at its pin
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
against = "pin"

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# one column per cycle, sustained, from the workload run
[[goal]]
figure = "bench_columns_per_kcycle"
min = 1000

# outline at RTL freeze, 46% utilization: die 2,935 x 2,260 um
[[goal]]
figure = "die_area_um2"
max = 6633100
