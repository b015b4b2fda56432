design = "compact/design.json"

# Release 1.3, the compact derivative of revision 2: the patched copy of make eco-1.1-src at 850 MHz,
# laid out afresh in the cost-down slot. The signed-off layout is the post-route ECO's.
[files]
synth = "build/conv3d_compact/synth/conv3d.v"
def = "build/conv3d_compact/eco/conv3d.def"
gds = "build/conv3d_compact/eco/conv3d.gds"

# MODES AND SCAN BUDGET AT 850 MHZ
# Half the core period on the scan ports in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/conv3d_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv3d_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
