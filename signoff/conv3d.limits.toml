kind = "block"
kit = "asap7"
cells = 100000                     # ceiling, twice the planned size of about 50,000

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

[[goal]]
figure = "bench_conv_cycles"
max = 50000
[[goal]]
figure = "bench_turnaround_cycles"
max = 8

# Outline at RTL freeze, core 351.0 by 234.09 um at 52% starting utilisation inside a 2.16 um ring
[[goal]]
figure = "die_area_um2"
max = 84712
