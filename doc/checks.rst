Own checks
==========

Sign-off covers the bench, equivalence, timing and the layout. Two short
checks of our own cover what it does not: a scan shift simulation through
every chain of the placed netlist, and a four-state simulation of the RTL in
which no control output may be unknown after reset. Both run from the
repository root, each prints one line that starts with PASS or FAIL, and each
exits with a non-zero status when it fails or cannot run (a missing netlist or
model, a simulator error, a timeout).

==============  ======================================  ==============================
target          script                                  input
==============  ======================================  ==============================
``scan-sim``    ``checks/scan_shift/scan_shift.py``     placed, scan-stitched netlist
``xcheck``      ``checks/reset_x/reset_x.py``           RTL of ``design.json``
==============  ======================================  ==============================

Both use the simulator command that the tool include defines as
``SIM_FOUR_STATE``. The scripts write everything under ``build/checks/``.

Scan shift simulation
---------------------

``make scan-sim`` writes the placed database as a Verilog netlist and
simulates it in shift mode. Another netlist, such as the routed one, can be
named with ``SCAN_NETLIST=path``.

The chains are read from the netlist, not from the stitching record. From
``scan_in[i]`` the script follows the net through buffers and inverters to the
one scan input (SI) it reaches, then from that flop's QN to the next, until it
reaches ``scan_out[i]``. This gives each chain's length and its inversion
parity. Every ASAP7 scan flop inverts, so a chain of odd length inverts. A net
that reaches no scan input, or more than one, is reported with the flop before
it. The chain is then also traced back from its scan output, so that its
designed length is simulated and the break shows as a missing pattern.

The netlist runs with the kit's cell models where they lie and the memories'
behavioural models from ``tb/models/``. The kit models only its RVT cells, so
each LVT cell of the netlist becomes a generated module around its RVT twin.
Every flop starts unknown. Both clocks run at 100 MHz in phase, ``scan_en`` is
1, both resets are held inactive and the other inputs are 0. Each chain gets
a random bit every cycle for the length of the longest chain plus 200 cycles.
Output bit k must equal input bit k - N of the same chain, inverted when the
chain inverts, for every cycle from N on, where N is the traced length. An
unknown output bit counts as a mismatch. The script also searches for the
delay at which the pattern does appear, which helps to diagnose a length that
is off by a few flops.

The chip enable and write enable pins of all ten memories are watched at every
rising clk edge and at every rise of either pin. Any value other than 0 while
``scan_en`` is 1, unknown included, fails the check (design review, R18).

Result on the placed netlist of the current flow (18,012 scan flops):

=====  =====  =======  ==========  ========  ==========================
chain  flops  inverts  clock       compared  pattern at scan_out
=====  =====  =======  ==========  ========  ==========================
0      2,540  no       clk         200       after 2,540 cycles, true
1      2,540  no       clk         200       after 2,540 cycles, true
2      2,540  no       clk         200       after 2,540 cycles, true
3      2,540  no       clk         200       after 2,540 cycles, true
4      2,540  no       clk         200       after 2,540 cycles, true
5      2,540  no       clk         200       after 2,540 cycles, true
6      2,539  yes      clk         201       after 2,539 cycles, inverted
7      233    yes      pclk        2,507     after 233 cycles, inverted
=====  =====  =======  ==========  ========  ==========================

No memory enable rose during the 2,740 shift cycles. The whole target takes
about 8 seconds: 1 to write the netlist, 4 to trace the chains and 3 to
simulate.

The check was seen to fail on three copies of that netlist, which were not
kept:

======================================================  ==========================================================
change in the copy                                      what the check printed
======================================================  ==========================================================
SI of flop 1,200 of chain 3 left open                   "the scan path after u_xbar.read_hub[1][0][21]$_DFFE_PP\_
                                                        reaches no scan input or scan output", "scan_out[3]
                                                        traces back through 1340 flops to the break", and in
                                                        simulation 200 of 200 bits unknown, pattern never seen
SE of flop 700 of chain 5 tied to 0                     the trace passed; in simulation 200 of 200 bits differed
                                                        on chain 5, pattern never seen
scan_en input of the gate in front of u_bank2's chip    "memory enables while scan_en = 1: 1423 at 1, 812
enable tied to 0                                        unknown", the first at 1 in shift cycle 811
======================================================  ==========================================================

Each ended with ``SCAN SHIFT FAIL`` and exit status 1, while the other chains
still passed.

Four-state reset check
----------------------

``make xcheck`` simulates the RTL in four states with the memories'
behavioural models and the kit's model of the clock gate cell. Every register
and memory word starts unknown. The bench drives both resets low from time 0,
holds them for 10 pclk cycles, and releases rst_n on a falling clk edge and
presetn on the next falling pclk edge. The RTL's assertions are turned on once
the resets have reached the logic.

From the release on, the bench checks at every rising edge for 800 clk cycles
and 94 pclk cycles that these are neither unknown nor floating:

- pot_valid and pot_first, at clk edges
- apb_pready and apb_pslverr, at pclk edges
- the chip enable and write enable pins of u_bank0 to u_bank7, u_coef and
  u_tags, at clk edges

Within the window the bench reads ID, sets CTRL.enable, writes INFL_SCALE
while enabled (refused with PSLVERR) and reads STATUS. Then it starts a grid of
256 beats, enough for the lanes to write FX pencils to the banks and tags to
u_tags. The script fails if the outputs were not unknown before reset (the
simulator did not run in four states), or if the window held no memory access,
fewer than four APB completions or no refused access, because such a run
would prove little. On the current RTL it passes in under a second, with 170
clk edges that carry a chip enable, four APB completions and one PSLVERR.

The check was seen to fail on two copies of the RTL, which were not kept:

================================================  ======================================================
change in the copy                                what the check printed
================================================  ======================================================
coef_crossing: the pclk request flag without      u_coef chip enable and write enable unknown from clk
reset                                             edge 7 after reset, 514 unknown values
apb_regs: the access state without reset          apb_pready unknown from pclk edge 6 and apb_pslverr at
                                                  edge 6, 264 unknown values; no access completed
================================================  ======================================================

Both ended with ``RESET-X FAIL`` and exit status 1.

Limits
~~~~~~

- A clock gate whose enable lacks the reset term (design review, R5) is not
  found. The gate's enable is unknown until the reset has cleared the pass
  state, and the simulator takes the unknown clock edges as rising edges, so
  the gated flops see the reset anyway. We removed the reset from the output
  gate's enable in a copy and the check passed. This check does not cover
  that part of R5.
- A register that first matters in a later pass is outside the window. With
  the reset of out_stream's window_valid removed, the check passed, because
  that unit's clock stays off until IX and pot_valid itself is reset.
- The chain simulation has no delays, so it shows the connection and order of
  each chain, not its hold timing in shift mode, which sign-off times.
