design = "grade/design.json"

# Release 1.2, the 1 GHz grade of revision 2: the patched copy of make eco-1.1-src, laid out afresh
# in the 1.0 outline.
[files]
synth = "build/conv3d_1g/synth/conv3d.v"
def = "build/conv3d_1g/eco/conv3d.def"
gds = "build/conv3d_1g/eco/conv3d.gds"

# MODES AND SCAN BUDGET AT 1 GHZ
# Half the core period on the scan ports in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/conv3d_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv3d_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# POWER
# The workload run keeps clk at exactly 1.000 ns, since the other runs move it off to sweep the
# crossings' phase.
[power]
workload = "test=workload"
