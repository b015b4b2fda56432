# The edge run, the longest, simulates about 1.1 ms; on the gate netlists it took over 20 minutes,
# the default time-out, while other jobs shared the machine, so every time-out is doubled.
patience = 2

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT DRIVERS, LOADS AND SHIFT-MODE BUDGETS
# The modes and the functional scan budget follow the core period, so each configuration sets them.
[[timing.port]]
name = "chg_*"
modes = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "pot_*"
modes = ["shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pot_*"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, so the byte address bits are ignored; no register is wider than 19 bits, so the upper write data bits are not stored"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_clk.front", "u_rst_core_pclk.front"]
reason = "rst_n is asserted asynchronously and enters each domain through its own four-stage reset synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_rst_apb_clk.front", "u_rst_pclk.front"]
reason = "presetn is asserted asynchronously and enters each domain through its own four-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable", "u_apb_regs.u_clear_crossing.request", "u_apb_regs.u_clear_crossing.seen", "u_apb_regs.u_coef_crossing.answer", "u_apb_regs.u_coef_crossing.request", "u_apb_regs.u_status_crossing.taken", "u_apb_regs.u_status_crossing.toggle"]
reason = "CTRL.enable as a level, and the request and acknowledge flags of the coefficient, ERRORS-clear and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_coef_crossing.held_data", "u_apb_regs.u_coef_crossing.held_index", "u_apb_regs.u_coef_crossing.held_fetch"]
reason = "coefficient word, index and kind are held in pclk from the request until its acknowledge, and taken in clk only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_coef_port.coef_rdata", "u_apb_regs.u_coef_crossing.answer_lost"]
reason = "the fetched word and the lost flag are held in clk from the answer until the next request, and taken in pclk only on the synchronised answer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_status_crossing.held"]
reason = "the status snapshot is held in clk from its toggle until the pclk side has taken it, and taken only on the synchronised toggle"

# STATIC IR DROP
# Bumps at a 50 um pitch, VDD and VSS staggered by a quarter pitch each way, each feeding the straps
# of its net under its 16 um pad along the whole pad. The feed points of each alignment of the
# bump grid stand in signoff/bumps/, written by make ir-sources.

# RETIMED REGISTERS
[[retimed]]
registers = ["u_exp_unit.align_zero*", "g_lane*.u_lane.in_zero*", "g_lane*.u_lane.u_align.*", "g_lane*.u_rfft_pack.u_align.*", "u_infl_mul.product*"]
reason = "synthesis moves the zero-pencil gating of the alignment shifters across their input registers and splits the multipliers' product registers; the equivalence proof of the netlist against the RTL and the gate simulation of every bench run cover them"
