# The static drop with the chip's bump grid at another alignment over the block, for the ir check
# alone: signoff run signoff/conv3d_bumps.toml -D alignment=half_x --only ir
include = ["signoff/conv3d.limits.toml", "signoff/conv3d_common.toml", "signoff/conv3d_base.toml", "signoff/bumps/$alignment.toml"]
name = "conv3d-bumps-$alignment"

[vars]
alignment = "half_xy"
