kind = "block"
kit = "asap7"
cells = 100000                     # ceiling, twice the planned size of about 50,000; the derivative synthesizes the revision 2 RTL

[limits]
ir_drop_pct = 3

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "chg_*"
modes = ["func"]
input_ns = [0.0, 0.410]
[[timing.port]]
name = "pot_*"
modes = ["func"]
output_ns = [0.0, 0.590]
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.fakeram7_256x32 = 1.0

# The neighbours schedule on the convolution time of revision 2
[[goal]]
figure = "bench_conv_cycles"
min = 49780
max = 49780
[[goal]]
figure = "bench_turnaround_cycles"
max = 8

# Cost-down slot, 25% below the 84,712 um2 of 1.0 at 3:2: core 5,635 sites by 746 rows inside a 2.16 um ring
[[goal]]
figure = "die_width_um"
min = 308.60
max = 308.62
[[goal]]
figure = "die_height_um"
min = 205.73
max = 205.75
[[goal]]
figure = "die_area_um2"
min = 63493
max = 63494
[[goal]]
figure = "core_width_um"
min = 304.28
max = 304.30
[[goal]]
figure = "core_height_um"
min = 201.41
max = 201.43
