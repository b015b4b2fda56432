include = ["signoff/conv3d.limits.toml", "signoff/conv3d_common.toml", "signoff/conv3d_base.toml", "signoff/bumps/centre.toml"]
