# vrs_partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                       # ceiling: twice the planned 20,000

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
