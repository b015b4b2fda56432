kind = "block"
kit = "asap7"
cells = 100000                     # ceiling, twice the planned size of about 50,000; the grade synthesizes the same RTL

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

# 1 GHz grade: the core clock of a 32 Gb/s lane rate, one 32-bit flit per cycle
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# Stream budgets as at 850 MHz: the spreading units and the channel to the interpolation units keep their delays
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

# Macro powers of the 850 MHz specification scaled with the clock, 5.0 and 1.0 mW times 1.176
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 5.88
macro_mw.fakeram7_256x32 = 1.18

[[goal]]
figure = "bench_conv_cycles"
max = 50000
[[goal]]
figure = "bench_turnaround_cycles"
max = 8

# Drop-in for the 850 MHz outline: die 355.32 by 238.41 um, core 351.0 by 234.09 um
[[goal]]
figure = "die_area_um2"
min = 84711
max = 84712
[[goal]]
figure = "core_area_um2"
min = 82165
max = 82166
