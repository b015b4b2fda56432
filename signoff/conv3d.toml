include = "signoff/conv3d.limits.toml"
design = "design.json"

[files]
synth = "build/conv3d/synth/conv3d.v"
def = "build/conv3d/final/conv3d.def"
gds = "build/conv3d/final/conv3d.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv3d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv3d_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT DRIVERS, LOADS AND SHIFT-MODE BUDGETS
[[timing.port]]
name = "chg_*"
modes = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "pot_*"
modes = ["shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pot_*"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
