# Release 1.0: the RTL and bench of this checkout and the database of make gds.
design = "design.json"

[files]
synth = "build/conv3d/synth/conv3d.v"
def = "build/conv3d/final/conv3d.def"
gds = "build/conv3d/final/conv3d.gds"

# INFL_SCALE INTO THE CORE
# Revision 1 hands the register itself to the core. An APB reset clears it on the edge that clears
# CTRL.enable, and a grid start in the two clk edges before the enable's synchroniser follows can take
# it while it changes. Release 1.0 keeps that fault; revision 2 mends it.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.infl_scale"]
reason = "INFL_SCALE is written only while CTRL.enable is clear and the engine idle, and the core takes it only at a grid start, which needs the synchronised enable; an APB reset breaks this, a known fault of revision 1"
