# The derivative's static drop with the chip's bump grid at another alignment, for the ir check alone:
# signoff run signoff/conv3d_compact_bumps.toml -D alignment=half_x --only ir
include = ["signoff/conv3d_compact.limits.toml", "signoff/conv3d_common.toml", "signoff/conv3d_scale_copy.toml", "signoff/conv3d_compact_base.toml",
           "signoff/bumps/compact/$alignment.toml"]
name = "conv3d_compact-bumps-$alignment"

[vars]
alignment = "half_xy"
