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
