# The static drop with the chip's bump grid at another alignment over the block, for the ir check
# alone: signoff run signoff/conv3d_bumps.toml -D alignment=half_x --only ir
include = ["signoff/conv3d.limits.toml", "signoff/conv3d_common.toml", "signoff/conv3d_scale_copy.toml", "signoff/conv3d_base.toml", "signoff/bumps/$alignment.toml"]
name = "conv3d-bumps-$alignment"

[vars]
alignment = "half_xy"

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
