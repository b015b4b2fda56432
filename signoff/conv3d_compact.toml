include = ["signoff/conv3d_compact.limits.toml", "signoff/conv3d_common.toml", "signoff/conv3d_scale_copy.toml", "signoff/conv3d_compact_base.toml",
           "signoff/bumps/compact/centre.toml"]
name = "conv3d_compact"

# SAME PORTS, NEW SLOT
# The neighbours see the ports of release 1.0 on the same edges in the same order; the outline and
# the pin positions are the slot's own, given in the integration notes.
[frozen]
start = "build/conv3d/final/conv3d.def"
keep = ["ports", "pin_order"]
reason = "derivative for the cost-down slot: every port of release 1.0 keeps its edge and its order along the edge, at new positions"
