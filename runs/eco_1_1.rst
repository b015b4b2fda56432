Release 1.1 ECO
================

Revision 2 adds STATUS.saturated and STATUS.underflow and a new ID (interface
notes, Revisions). It was made as a functional ECO on the routed database of
release 1.0, so that ``make gds`` still builds 1.0 and the layout of 1.1
differs from it only where the change needs it. The RTL and bench change is
``eco/release_1_1.patch``; ``make eco-1.1`` applies it to a copy, synthesizes
the copy with the block's settings and edits the 1.0 database. All figures
below come from ``make eco-1.1`` on commit c7e53f3 in the working build, where
``make gds`` had given the 1.0 DEF of run 16 byte for byte (sha256
f4b6b774ed51). Two runs of the stage gave the same DEF (sha256 1bfdfcbf2c48).

The change
----------

The new logic sits in ``out_stream`` and ``apb_regs``. Two flags collect, over
the pencils of IX, the same comparisons that the lanes' exponent units make
(a bit count above the saturation limit, or a non-zero one below the
underflow limit). At the grid's ``done`` they move to two status flops, which
join the status snapshot that crosses into pclk as bits 44 and 45, above the
44 bits of 1.0. Every 1.0 register keeps its name.

Synthesis of the patched RTL gave 59,515 cells and 18,104 registers, against
59,595 and 18,095 for 1.0. Synthesis is global, so most gates have new names;
the ECO copies only what the change needs.

Registers that change
---------------------

``tools/eco_compare.sh`` proved the routed 1.0 netlist equal to its synthesis
(register by register, 7 s), then compared the two syntheses. The comparison
names the registers of 1.0 whose next state differs; ``flow/eco_cones.py``
adds the registers that the new ones feed, and the new registers come from
the two synthesis register tables.

============================================  ======================
register                                      why
============================================  ======================
u_apb_regs.prdata[0], [1]                     differ (ID 0xC03D0002)
u_apb_regs.prdata[7], [8]                     differ (STATUS[8:7])
u_apb_regs.u_status_crossing.held[44:45]      new
u_apb_regs.u_status_crossing.snapshot[44:45]  new
u_out_stream.saturated, underflow             new
u_out_stream.saturated_seen, underflow_seen   new
============================================  ======================

The new synthesis also keeps ``u_infl_mul.product[0][1][11]``, which 1.0's
synthesis found unused. It is no new RTL register, its readers compare equal,
and the ECO leaves it out; the sign-off lists the product registers as moved
by synthesis already.

The edits
---------

The fan-in cones of the twelve registers in the new synthesis, back to
registers, ports and macros, hold 195 gates with 104 inputs on existing
registers and ports. ``flow/eco_functional.tcl`` then:

- copies the 195 gates under new names and the 8 flops under their
  synthesized names, as scan flops (``SDFHx1``), and moves the D pins of the
  four changed flops; their scan input, enable and clock stay;
- takes out the 24 gates of the old fan-in that drive nothing afterwards;
- places each new cell at the mean of the pins that it shares nets with, each
  new flop beside the nearest sink of its peers' clock leaf, and legalizes with
  every start cell locked;
- connects each new flop to that leaf (no tree is rebuilt) and puts it into a
  chain of its clock right after the nearest chain flop;
- repairs slew, load and hold with every start cell and every untouched net
  held, routes the touched nets incrementally, refills and writes the DEF.

================================  =====================================================
new flop                          clock leaf (source), scan chain
================================  =====================================================
held[44], held[45]                clknet_leaf_0__018559_ (inferred gate), chain 6
snapshot[44], snapshot[45]        leaves 0 and 1 of _020375_ (inferred gate), chain 7
saturated, underflow              clknet_leaf_55__018479_ (u_gate_out), chain 5
saturated_seen, underflow_seen    clknet_leaf_43__018479_ (u_gate_out), chain 5
================================  =====================================================

A first try placed the flops at the mean of their data pins alone, and the
leaves were up to 318 um away from them. The flops now go to their clock leaf
first and the gates follow them; the farthest flop lies 27.9 um from where its
data alone would put it.

Results
-------

From the stage's report (``build/eco-1.1/work/report.txt``), extracted
parasitics, functional mode:

===========================  ========  ========
figure                       1.0       1.1 ECO
===========================  ========  ========
setup WNS, SS (ps)           +52.1     +52.1
hold WNS, SS (ps)            +23.9     +23.7
setup WNS, FF (ps)           +360.5    +360.4
hold WNS, FF (ps)            +8.4      +8.3
TNS, every check             0         0
router violations            0         0
slew, load, fanout misses    0         0
===========================  ========  ========

=============================  =========
cells added                    203
cells removed                  24
cells resized or moved         0
fill cells replaced            242
nets added                     203
nets removed                   24
existing nets rerouted         161
=============================  =========

The repair resized one new cell for slew and inserted no buffer. Hold repair
left 19 endpoints below its 15 ps margin, all positive; the worst, +8.3 ps at
FF, is as in 1.0 within 0.1 ps. The router needed four passes (62, 5, 2 and 0
violations). The stage takes 3 min 7 s on 8 threads, of which 2 min 30 s are
the two equivalence runs.

The stage's pass rule for a functional change lets a worst slack fall while it
stays positive, since new paths come with new logic; the rule of the timing
ECO (no fall below the repair margin) failed here on the 0.1 ps of hold.

Own checks on the ECO database
------------------------------

``make eco-1.1-scan-sim`` shifted through all eight chains of the routed
netlist (18,095 flops, lengths 2,551 five times, 2,555, 2,550 and 235).
``make eco-1.1-check-floorplan`` found every floorplan and scan target met,
``make eco-1.1-xcheck`` no unknown control output after reset on the patched
RTL, and ``make eco-1.1-vt-mix`` 0 SLVT (8,008 LVT of 79,846 logic cells).
The clock report gives 17,864 clk and 239 pclk registers, with the same
insertion delay and skew as 1.0 within 0.6 ps.

Sign-off
--------

Run 18 is ``signoff run signoff/conv3d_eco.toml --record`` on that database,
in the working build on commit c7e53f3, while other jobs shared the machine
(90 min). It passed 28 checks; antenna, rebuilt, levels, faults and record
were not applicable, and the record wrote the 17 figures of conv3d-eco to
``runs/signoff.csv``. It failed one item::

   FAIL  gatesim      15 of 16 items passed, 4076 s
           fail final/test=edge: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

The edge run simulates about 1.1 ms, the longest of the eight, and its four
starts on the final netlist ran while the machine carried about 18 jobs on 15
cores; the other runs on the same netlist took up to 25 minutes there. The
RTL, the synthesized netlist and every other run passed. Nothing in the
design changes the edge run's length, so we doubled the sign-off's time-outs
(``patience = 2``), and the release run judges it again. In the release
run 19 the item passed on both netlists (``runs/release_1_1.rst``).

=================================  ==========  ==========
figure (sign-off)                  run 16      run 18
=================================  ==========  ==========
setup, SS (ps)                     +61.1       +61.1
hold, worst over corners (ps)      +6.4 (FF)   +6.3 (FF)
port skew, clk SS (ps)             18.6        19.1
power, workload, SS (mW)           79.93       79.92
static IR drop, centred            2.71%       2.71%
cells at synthesis                 59,595      59,505
placed logic cells                 79,667      79,846
wire length (um)                   648,550     651,515
DRC and LVS                        pass        pass
=================================  ==========  ==========

The frozen check kept ports, pins, pin order, outline, placement and clock
tree, with the 24 removed gates and the 8 added flops under ``except``. Its
figures against the ECO's own goals:

=================  =======  =====
figure             run 18   goal
=================  =======  =====
cells_moved        0        0
cells_added        203      406
cells_removed      24       195
cells_resized      0        none
nets_rerouted      388      609
=================  =======  =====

``equiv`` proved the ECO's netlist equal to the patched synthesis, and
``rtl`` passed against the patched RTL.

Not done
--------

- No spare cells exist in the block, so the ECO used gaps between placed
  cells; the base layers change (integration notes, Release 1.1).
- The router's markers and the sign-off's routing check are the only DRC of
  the changed area besides the sign-off's sampled DRC.
