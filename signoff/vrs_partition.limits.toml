# vrs_partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 17000                       # ceiling: twice the 8,566 synthesized at hold-queue depth 16

[limits]
ir_drop_pct = 0.4                   # partition share of the 2% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 2.0      # estimate per SRAM macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline fixed at RTL freeze: 92.016 x 96.12 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 8845.0
