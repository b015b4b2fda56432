# INFL_SCALE INTO THE CORE
# Every level keeps a copy of the register in clk for the core, loaded only while the synchronised
# CTRL.enable is clear (design review P1).
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.infl_scale"]
reason = "INFL_SCALE is written only while CTRL.enable is clear and the engine idle; the core's copy takes it only while the synchronised enable is clear, and a grid start, which needs the enable, takes the copy, so the copy never changes while it can be taken, an APB reset included"
