include = ["signoff/conv3d.limits.toml", "signoff/conv3d_common.toml", "signoff/bumps/centre.toml"]
