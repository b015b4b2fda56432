include = ["signoff/conv3d_1g.limits.toml", "signoff/conv3d_common.toml", "signoff/conv3d_scale_copy.toml", "signoff/conv3d_1g_base.toml",
           "signoff/bumps/centre.toml"]
name = "conv3d_1g"

# DROP-IN
# The chip places either grade in one slot, so the outline, every signal pin and the pin order
# stay those of the routed 1.0 database. Placement and clock tree are the grade's own.
[frozen]
start = "build/conv3d/final/conv3d.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for the 850 MHz block: the chip's slot, pin positions, layers and order are those of release 1.0"
