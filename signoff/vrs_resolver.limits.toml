# vrs_resolver: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                       # ceiling: twice the planned 12,000 of the top's own

[limits]
ir_drop_pct = 1.6                   # top share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 2.0      # estimate per SRAM macro

[timing]
max_delay_ns = 1.111                # crossings and asynchronous inputs

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# quad input and release, west edge, arbiter abuts
[[timing.port]]
name = ["quad_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# ROP write and retire groups, south edge
[[timing.port]]
name = ["rop*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# APB, north edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_px_per_cycle"
min = 16.0

[[goal]]
figure = "bench_first_write_cycles"
max = 11

[[goal]]
figure = "bench_forward_cycles"
max = 1

# outline fixed at RTL freeze: 500 x 100 um strip
[[goal]]
figure = "die_area_um2"
max = 50000.0
