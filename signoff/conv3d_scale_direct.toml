# INFL_SCALE INTO THE CORE
# Revision 1, and revision 2 before the mend of the reset crossings, hand the register itself to the
# core. An APB reset clears it on the edge that clears CTRL.enable, and a grid start in the two clk
# edges before the enable's synchroniser follows can take it while it changes. Releases 1.0 and 1.1
# keep that fault (design review P1).
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.infl_scale"]
reason = "INFL_SCALE is written only while CTRL.enable is clear and the engine idle, and the core takes it only at a grid start, which needs the synchronised enable; an APB reset breaks this, a known fault of releases 1.0 and 1.1"
