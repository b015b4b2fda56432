# The grade's static drop with the chip's bump grid at another alignment, for the ir check alone:
# signoff run signoff/conv3d_1g_bumps.toml -D alignment=half_x --only ir
include = ["signoff/conv3d_1g.limits.toml", "signoff/conv3d_common.toml", "signoff/conv3d_scale_copy.toml", "signoff/conv3d_1g_base.toml", "signoff/bumps/$alignment.toml"]
name = "conv3d_1g-bumps-$alignment"

[vars]
alignment = "half_xy"
