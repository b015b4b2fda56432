include = ["signoff/conv3d.limits.toml", "signoff/conv3d_common.toml", "signoff/conv3d_scale_copy.toml", "signoff/bumps/centre.toml",
           "signoff/conv3d_eco_frozen.toml"]
name = "conv3d-eco"
design = "eco/design.json"

# Revision 2 at 850 MHz: the ECO on the routed database of the block. The RTL and bench are the
# mended revision 2 copy under build/rev2/src, written by make rev2-src.
[files]
synth = "build/eco-1.1/synth/conv3d.v"
def = "build/eco-1.1/final/conv3d.def"
gds = "build/eco-1.1/final/conv3d.gds"

# MODES AND SCAN BUDGET AT 850 MHZ
# Half the core period on the scan ports in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/conv3d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv3d_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# ECO TARGETS
# The patch synthesizes to 200 cells in the copied cones: 192 gates and 8 flops
# (build/eco-1.1/work/cones.txt).
[[goal]]
figure = "cells_moved"
max = 0
# no cell of the block's database moves: new cells go into gaps with every start cell locked

[[goal]]
figure = "cells_added"
max = 400
# the 200 copied cells, and at most one repair buffer for each of them

[[goal]]
figure = "cells_removed"
max = 192
# the dead fan-in of the four changed registers, which the new synthesis builds with 192 gates;
# more would mean that live logic was swept

[[goal]]
figure = "nets_rerouted"
max = 600
# three nets for each copied cell: its output and, on average, two inputs that reach existing logic
