Own checks
==========

Sign-off covers the bench, equivalence, timing and the layout. Two short
checks of our own cover what it does not: a scan shift simulation through
every chain of the placed netlist, and a four-state simulation of the RTL in
which no control output may be unknown after reset. Both run from the
repository root, each prints one line that starts with PASS or FAIL, and each
exits with a non-zero status when it fails or cannot run (a missing netlist or
model, a simulator error, a timeout). A third script measures the clock trees
and the utilisation of the routed block, which the integration notes quote. It
has no limit to pass, but it fails in the same way when it cannot measure.

================  ======================================  ==============================
target            script                                  input
================  ======================================  ==============================
``scan-sim``      ``checks/scan_shift/scan_shift.py``     placed, scan-stitched netlist
``xcheck``        ``checks/reset_x/reset_x.py``           RTL of ``design.json``
``clock-report``  ``flow/clock_report.tcl``               routed database, SS and FF
================  ======================================  ==============================

The two simulations use the simulator command that the tool include defines as
``SIM_FOUR_STATE`` and write everything under ``build/checks/``. The clock
report runs in the router and writes to ``build/conv3d/reports/``.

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

Clock figures
-------------

``make clock-report`` measures the routed database of the build
(``6_final.odb``, or another one named with ``CLOCK_DB=path``) in two sessions
of the router's timer, one with the SS and one with the FF libraries of the
derived set. Each session extracts parasitics with the kit's RC rules, as the
hand-off views do, then reads the functional constraints and propagates the
clocks. The report of each corner goes to ``clock_SS.txt`` and
``clock_FF.txt``, and the rows of both to ``clock_table.txt``, which the
target also prints. ``make signoff`` runs it after the sign-off command. Both
corners take about 22 seconds on 4 threads.

The report uses these definitions:

- The insertion delay at a clock pin is the arrival of the clock's rising
  edge there, less its arrival at the clock port, taken midway between the
  early and the late arrival. The 5% derates of the constraints put those
  about 80 ps apart at SS. The midpoint is also what sign-off reports as the
  clock arrival and what the port budgets count from. It includes the driver
  cell that the constraints put on the clock port.
- The registers of a clock are the flops that it reaches. Clock gates are
  not counted, and the ten memories are listed on their own, each by
  instance.
- The skew of a clock is its largest minus its smallest register insertion
  delay, over all its registers whether a path joins them or not, without
  uncertainty or reconvergence credit.
- The reference is the insertion delay at the register that the port budgets
  count from, as the constraints pick it in the same session.
- The utilisation is the standard-cell area (logic, registers, clock buffers,
  clock gates and tie cells, without well taps, decaps and fillers) over the
  core area less the macros' outlines. The report also gives cells, taps and
  macros over the whole core, which is how the 52% floorplan target is
  counted.

The script fails, with a message and exit status 1, when a database, rules
file, constraints file or library is missing, when extraction finds the
layout unrouted, when a listed clock is undefined or reaches no register,
when any register gets none of the listed clocks, when a register is clocked
on the falling edge, when an arrival cannot be read for a pin, when a macro
lacks exactly one clock pin with one listed clock, when a clock has no
reference register for its budgets, or when the database holds no macro. It
writes its files only once every figure stands, so a failed run leaves none.

Result on the routed database of run 16, from ``make signoff`` in a clean
clone of commit df237d0, times in ps:

=====  ======  =========  =====  =====  =====  =====  =========
clock  corner  registers  min    mean   max    skew   reference
=====  ======  =========  =====  =====  =====  =====  =========
clk    SS      17,858     461.9  486.8  538.6  76.7   486.9
clk    FF      17,858     249.3  265.6  305.2  56.0   265.7
pclk   SS      237        277.6  282.4  287.4  9.7    282.4
pclk   FF      237        147.9  152.9  156.1  8.2    152.7
=====  ======  =========  =====  =====  =====  =====  =========

===============  ================  =====  =====
memory           cell              SS     FF
===============  ================  =====  =====
u_bank0.u_macro  fakeram7_2048x39  546.0  320.3
u_bank1.u_macro  fakeram7_2048x39  548.5  320.3
u_bank2.u_macro  fakeram7_2048x39  537.9  310.6
u_bank3.u_macro  fakeram7_2048x39  535.8  308.5
u_bank4.u_macro  fakeram7_2048x39  531.9  295.0
u_bank5.u_macro  fakeram7_2048x39  530.1  293.7
u_bank6.u_macro  fakeram7_2048x39  530.6  293.4
u_bank7.u_macro  fakeram7_2048x39  532.0  295.6
u_coef.u_macro   fakeram7_2048x39  543.3  307.0
u_tags.u_macro   fakeram7_256x32   527.0  290.3
===============  ================  =====  =====

All ten memories are on clk, each behind a buffer of its own, and reach the
clock 40 to 62 ps (SS) after the mean register. The standard cells take
13,742.03 um2 of the 51,331.67 um2 that the macros leave of the core, which is
26.8%. With the 354.09 um2 of taps and the 30,833.92 um2 of macros over the
whole core of 82,165.59 um2 it is 54.7%, the figure that sign-off reports.
Sign-off's own timer, on its own extraction, gives mean register arrivals of
491.5 ps (SS) and 269.2 ps (FF) for clk and 289.1 and 157.7 ps for pclk, so
the two agree within 7 ps. Run 14 (commit bbc037e) read 472.4 and 257.0 ps
for clk with 73.1 and 53.0 ps of skew.

The report was seen to fail on these inputs, none of which were kept. The
last three are copies of the functional constraints with one line added: a
set_disable_timing on the named buffer, or a create_clock on the port with
``stray`` added to ``CLOCK_NAMES``.

=================================  ===========================================================
input                              what the script printed
=================================  ===========================================================
``CLOCK_NAMES='clk core_clk'``     "clock core_clk is not defined in constraints/conv3d_func.sdc"
run 14's placed database           extraction refused the layout, with 67,729 faults (unrouted
                                   nets), before any figure
a database path that is missing    "LAYOUT_DB names no file (...)"
a missing library file             "library .../asap7sc7p5t_INVBUF_RVT_SS_nldm_999999.lib is
                                   missing"
``sram_clock_buffer_9`` disabled   "macro u_tags.u_macro has no arrival of one listed clock
                                   (clocks: '')"
``clkbuf_leaf_43_clk`` disabled    "10 registers get none of the clocks clk pclk,
                                   beat_data[0]$_DFFE_PP\_/CLK first"
a clock ``stray`` on ``apb_psel``  "clock stray reaches no register"
=================================  ===========================================================

Each ended with ``clock-report: SS failed`` and a non-zero exit status, and
left no report.

Limits
~~~~~~

- The figures come from the router's timer and extraction, not from
  sign-off's, which differ by up to 7 ps in the mean.
- Registers clocked on the falling edge are refused rather than measured.
  The block has none.
- The skew is global. The skew that sign-off holds at the port registers
  counts only registers on port paths.
- In the router's session the constraints' helper counts the ten memories
  among the registers when it picks the reference register. That moves its
  mean by 0.04 ps at SS and 0.03 ps at FF, which is negligible.

Release 1.1 checks
------------------

The ECO of release 1.1 runs the same own checks on its database, under
``make eco-1.1-scan-sim``, ``eco-1.1-xcheck`` (on the patched RTL),
``eco-1.1-vt-mix``, ``eco-1.1-check-floorplan`` and ``eco-1.1-clock-report``.
The scan shift simulation reads the routed netlist there, written without
taps, decaps and fill (``NETLIST_LOGIC_ONLY``), since the kit has no model of
a decap. Three more belong to the ECO alone, and a fourth to the mend of the
reset crossings:

===============================  ==========================================================
script                           what it fails on
===============================  ==========================================================
``flow/eco_report.py``           router markers, slew, load or fanout misses that rose,
``--functional``                 a total negative slack worse than before, a worst slack
                                 below zero
``flow/compare_pins.py``         a pin of one LEF that the other lacks, or that differs in
                                 direction, use, layer or shape
``make eco-1.1-bench-base``      the revision 2 bench's status run passing on the mended
                                 revision 1 RTL, or ending without an error line
``make mend-bench-base``         any of the three reset runs passing, or ending without an
                                 error line, on either revision before the mend: the
                                 revision 1 bench on the frozen RTL, the revision 2 bench
                                 on the frozen RTL with the 1.1 patch
===============================  ==========================================================

Each was seen to fail once. ``eco_report.py --functional`` failed on the
ECO's own summary with the fast corner's hold slack set to -1.2 ps ("FAIL:
hold_fast_wns fell from 8.4 to -1.2 ps"); without ``--functional`` it failed
on the real summary, whose hold fell by 0.1 ps. ``compare_pins.py`` failed on
a copy of a macro abstract with one pin rectangle moved ("FAIL: pin rd_out[0]
differs in direction, use, layer or shape"). The bench target fails unless
the status run fails, and it passes on the revision 1 RTL only because the
run fails there (verification notes, Release 1.1 bench). ``make
mend-bench-base`` passed, every reset run failing on both revisions before
the mend. It failed when given the mended revision 1 RTL in place of the
frozen one ("mend-bench-base: bad scale_reset gives no error before the
mend", verification notes, Reset crossings).

Release 1.3 checks
------------------

The compact derivative runs the own steps of the grade on its database,
under ``make scan-sim-1.3``, ``xcheck-1.3``, ``vt-mix-1.3``,
``check-floorplan-1.3``, ``clock-report-1.3`` and ``macro-hold-1.3``, and
two more: ``make spare-report-1.3`` and ``make ir-alignments-1.3``, the drop
at the eight bump alignments besides the centred one that the sign-off
reads. The shared scripts take the derivative's own settings:

===============================  ==========================================================
script                           what the derivative adds, and what it fails on
===============================  ==========================================================
``flow/check_floorplan.py``      the slot's die and core goals, the core ratio, a
                                 starting utilisation of at least 70% without spare cells
                                 (``--utilisation``), pair channels of 5 to 7 um
                                 (``--pair-channel``), every port on the edge and in the
                                 order of 1.0's placed DEF (``--pins-like``), and supply
                                 wires below M8 only as the cell rails on M1 and M2 and
                                 the via stacks' landing pads; spare cells stay off the
                                 scan checks
``flow/spare_report.py``         a spare cell that is not RVT or belongs to no group, a
                                 group whose mix differs from the others, a spare input
                                 not on a TIELO net, a spare output connected, a logic
                                 cell more than 30 um from the nearest group, a 40 um bin
                                 of the core with logic cells and no group
``flow/compare_pins.py``         a pin of one LEF that the other lacks, or that differs in
``--same-order``                 direction, use or layer, or a signal pin on another edge
                                 or at another place in its edge's order
``flow/clock_report.tcl``        as for 1.0; flops whose names start with ``spare_`` have
                                 their clock tied low and are counted apart
``flow/vt_mix.py``               as for 1.0; spare cells are counted apart from the logic
                                 cells
===============================  ==========================================================

The floorplan check was seen to fail on three bad inputs (runs record of the
derivative, run 27): a copy of the trial's database with an M7 supply strap
added, a copy with chg_data[0] and chg_data[1] swapped, and the 1.0
database, whose outline misses the slot. The spare report was seen to fail
on two copies of the signed-off DEF, which were not kept: without group 26
it printed "FAIL  u_exp_unit.cache[1][108]$_DFFE_PP\_ is 33.7 um from the
nearest group" and "FAIL  1 bins with logic cells and no group, such as
(column, row) (3, 3)", and with spare_g3_nand2_0 made LVT it printed "FAIL  1
spare cells are not RVT" and "FAIL  1 groups differ from the common mix".
Each exited with status 1. The clock report failed on the 47 spare flops
before they were counted apart (review C8).
The pin comparison with ``--same-order`` was seen to fail on two copies of
the derivative's abstract of run 35, which were not kept: with the shapes of
chg_data[0] and chg_data[1] swapped it printed "FAIL: west edge: 66 pins, 66
in the base; first difference at position 0", and with chg_data[0] moved to
the east edge "FAIL: east edge: 72 pins, 71 in the base; first difference at
position 3" and the same for the west edge. Each exited with status 1.

The view check of the derivative reads its own list of known differences,
``flow/view_differences_compact.tsv``. With 1.0's list it failed on run 35's
views, as it must, since every port group of the released derivative read
within 5 ps of the routed block and a listed difference that does not appear
is a failure ("pot\_ setup is listed but differs by -3.66 ps only"). On the
mended derivative the views read apb\_ setup 17 ps less than the block at SS
and 8 ps at FF, for the reconvergence credit that 1.0's list names, and the
list now gives both; the grade's list gives the same group at 7 and 8 ps.

Limits
~~~~~~

- The clock report excuses every flop whose name starts with ``spare_``. A
  spare flop that a later change puts on the clock tree would drop out of
  the figures unless it is renamed.
- The spare report measures reach from the centre of each logic cell to the
  centre of the nearest spare gate, not along the routes that a metal-only
  change would take.
- Bins are counted on the same grid of at most 40 um over the core as the
  placement script uses. The script makes a group in every bin that holds
  logic cells at global placement or has free rows (48 in the mended
  derivative); the released derivative's script made groups only in the
  first kind of bin, and the mended layout then had logic cells in a bin
  without a group, which the report failed (run 40, ``runs/reset_mend.rst``).
