Integration notes
=================

conv3d is a hard block. The accelerator places four copies, one per
concurrent simulation, each between its charge-spreading units (west, by
abutment) and its interpolation units (east, across a channel). These notes
give what the chip level needs to place, clock, feed, time and test the
block. The ports and registers are specified in the interface notes, and the
figures below come from the released 1.0 layout (run 16) unless a row says
otherwise. Release 1.1 is an ECO on that layout, and the section on it gives
all that differs. Release 1.2 is a 1 GHz grade with a layout of its own, and
its section does the same for the grade. Release 1.3 is the compact
derivative. Every level is now built with the mend of the reset crossings,
and the section on the mend gives what that changes for the chip.

Release 1.1
-----------

Release 1.1 is revision 2 of the block. It adds STATUS.saturated and
STATUS.underflow and reads ID 0xC03D0002 (interface notes, Revisions). It
was made as a functional ECO on the routed database of release 1.0, so
everything that the chip sees is as in 1.0 except the register contents:

- The ports, pin shapes and pin positions are those of 1.0. The LEF abstract
  of 1.1 was compared pin by pin with that of 1.0 and is the same
  (``make handoff-1.1`` writes the comparison beside the views).
- The outline, macros, power grid, clock trees and port budgets are unchanged,
  and so are the convolution time and the pass turnaround.
- Eight flops were added and joined to chains 5, 6 and 7, which are longer
  (Scan). Test patterns must be generated again for 1.1.
- Software tells the revisions apart by ID. On 1.0, STATUS[8:7] read 0.

The block carries no spare cells. A later change that needs new gates can
only be made the way 1.1 was, with new cells in the gaps between the placed
ones, so once the chip's base layers are fixed any logic change of the block
needs new base layers as well as metal.

Release 1.2: the 1 GHz grade
----------------------------

Release 1.2 is a second speed grade of revision 2 (conv3d_1g), with clk at
1 GHz in place of 850 MHz. Its function, registers and ID (0xC03D0002) are
those of release 1.1, and so are the convolution time, the pass turnaround
and the time from the last word in to the last word out, counted in clk
cycles. It is a layout of its own, made in the 1.0 outline with the 1.0
pins, so that the chip can place either grade in the same slot. The timing,
clock, power, drop and Vt figures elsewhere in these notes are those of 1.0
and do not apply to the grade.

The chip sees the following as in 1.0:

- The die (355.32 by 238.41 um) and core (351.0 by 234.09 um).
- Every signal pin's position, layer and order, so the table under Pins and
  edges holds for the grade. The grade's sign-off keeps them against the
  1.0 routed database in its frozen table.
- The M9 straps, and so the supply pins that the chip's bumps feed. The grid
  is strengthened below M9 only, in the M8 mesh and the via stacks. ``make
  handoff-1.2`` compares the grade's LEF abstract with that of 1.0, VDD and
  VSS included.
- Signals on M1 to M7 and supply on M8 and M9. The chip runs no signal on
  M8 or M9 over the block and connects only to the M9 straps, so the work
  below M9 is no change for the chip. Unlike 1.0, the grade also has upright
  M7 supply straps over each macro, under its M9 straps, which join the
  macros' via stacks to the M8 mesh. They are supply on a signal layer. The
  abstract blocks M7 over the whole block and gives supply pins on M8 and M9
  only, so they change nothing for the chip's router.
- RVT and LVT cells only.
- The port budgets in time: 410 ps on chg\_, 590 ps on pot\_ and 5 ns on
  apb\_, so the spreading and interpolation units keep their own timing.
- pclk at 100 MHz, and both clocks at 100 MHz in scan shift.

An added M9 shape would be a change for the chip, which plans its bumps,
pads and vias over the block from the 1.0 abstract, and would be stated here
as one. The grade adds none, and its M9 straps are those of 1.0.

What differs for the chip:

==========================  ===============================  ==================================
item                        1.0                              1 GHz grade
==========================  ===============================  ==================================
clk period, func, SS        1.176 ns                         1.000 ns
functional constraints      ``constraints/conv3d_func.sdc``  ``constraints/conv3d_1g_func.sdc``
scan ports, func            588 ps                           500 ps
clk and pclk crossings      bounded to 1,176 ps              bounded to 1,000 ps
timing views                1.0's Liberty for SS, TT and FF  the grade's own for SS, TT and FF
clock tree buffers          RVT                              LVT
clk insertion delay         487 ps SS, 266 ps FF             353 ps SS, 209 ps FF (run 25)
clk skew                    76.7 ps SS, 56.0 ps FF           60.8 ps SS, 27.2 ps FF (run 25)
macro powers                5.0 and 1.0 mW                   5.88 and 1.18 mW
power, workload, SS         79.9 mW                          93.0 mW (run 25)
worst drop                  2.90% (VSS), six alignments      1.57% (VSS), nine alignments
LVT share of logic cells    10.1% of cells, 7.65% of area    9.54% of cells, 10.0% of area
leakage against 1.0, TT     1.00 (27.3 uW)                   1.58 (43.0 uW), most in the LVT
scan chain lengths          as under Scan                    2,549 to 2,554 on clk, 235 on pclk
==========================  ===============================  ==================================

The shift constraints are those of 1.0, and the 3% drop limit is the same.
The 1.0 figures are those of run 16, as elsewhere in these notes.

The port budgets count from the clk edge at the block's registers (Clocks and
resets), so the chip's tree must be balanced against the grade's own
insertion delay, not that of 1.0. The hand-off timing views and SDC files
carry it, as for 1.0. The chains are stitched again on the grade's
placement, so test patterns must be generated for the grade.

At equal activity the power rises with the clock by about 18%, from 79.9 mW
to about 94 mW. The sign-off read 93.0 mW on the workload (run 25), of which
1.7 mW is leakage at SS, two thirds of it in LVT cells (TT Liberty figures). The static drop
at the centred bump feed is 0.89% on VDD and 1.49% on VSS, against 2.71% and
2.56% for 1.0, because the grade's M8 mesh now crosses the macros. Over the
six alignments of 1.0 and three more (a quarter pitch each way, three
quarters of a pitch east and north), the worst is 1.57% on VSS and 1.02% on
VDD, both with the bump grids a quarter pitch each way, so the grade, like
1.0, needs no particular alignment (runs record "The 1 GHz grade", run 25's
database).

``make handoff-1.2`` compares the grade's abstract with 1.0's: the 239 signal
pins are equal in every shape, and VDD and VSS are equal on M9. Their M8
shapes differ, since the mesh below M9 is the grade's own; the chip reaches
the block's supply on M9 only, so this is no change for it.

``make eco-1.2`` builds the grade. It synthesizes the mended revision 2 copy
of the RTL (the 1.0 RTL with the 1.1 patch and the mend) at 1.000 ns, lays it out with the 1.0
floorplan scripts and the grade's settings, routes it, and runs the
post-route ECO, whose Vt stage returns an LVT logic cell to its RVT twin
wherever the cell keeps 30 ps of setup slack. The twins share footprint and
pins, so nothing moves. The grade's database is ``build/conv3d_1g/eco/``.
``make handoff-1.2`` writes the views listed under Views (GDS, LEF, Liberty
for each corner, netlists, SPEF and SDC) into ``build/conv3d_1g/handoff/``,
with a manifest that names release 1.2, and ``make check-views-1.2`` checks
them as for 1.0.

Release 1.3: the compact derivative
-----------------------------------

Release 1.3 is revision 2 laid out afresh for the cost-down slot (level
conv3d_compact), at 850 MHz. Its function, registers, ID (0xC03D0002),
ports, clocks and budgets are those of release 1.1. The outline, the pin
positions, the grid, the clock trees and the spare cells are its own, so the
chip takes it as a new abstract and new views.

The chip sees the following as in 1.0 and 1.1:

- Every port, with its direction and layer (M4 on the west and east edges,
  M5 on the north edge), on the same edge and in the same order along it.
  The sign-off's frozen table keeps ports and pin order against the 1.0
  routed database, and ``make handoff-1.3`` compares the abstract's pins
  with 1.0's by edge and order.
- The port budgets: 410 ps on chg\_, 590 ps on pot\_, 5 ns on apb\_ and
  588 ps on the scan ports in functional mode. The apb\_ ports and chain 7's
  scan ports count from the pclk edge at the block's registers, and the
  others from the clk edge there (Clocks and resets).
- clk at 1.176 ns and pclk at 10 ns, both at 10 ns in scan shift.
- Signals on M1 to M7 and supply on M8 and M9. Below M8 the derivative has
  only the cell rails and the via stacks, and no supply strap on M7.
- RVT and LVT cells only.
- The function, the ID and the cycle figures: exactly 49,780 cycles from the
  first word in to the last word out, a turnaround of 2 cycles, and 41,589
  cycles from the last word in to the last word out.

What differs for the chip:

==========================  ===============================  =====================================
item                        1.0                              compact derivative
==========================  ===============================  =====================================
die                         355.32 by 238.41 um              308.61 by 205.74 um
core                        351.0 by 234.09 um               304.29 by 201.42 um
pin positions               table under Pins and edges       table below
M9 straps and supply pins   1.0's                            the derivative's own (abstract)
functional constraints      ``constraints/conv3d_func.sdc``  ``constraints/conv3d_compact_func.sdc``
clk insertion delay         487 ps SS, 266 ps FF             470 ps SS, 250 ps FF (run 35)
clk skew                    76.7 ps SS, 56.0 ps FF           78.8 ps SS, 58.3 ps FF (run 35)
power, workload, SS         79.9 mW                          80.0 mW (run 35)
worst drop                  2.90% (VSS), six alignments      2.22% (VDD), nine alignments (run 35)
LVT share of logic cells    10.1% of cells, 7.65% of area    4.14% of cells, 4.13% of area
leakage against 1.0, TT     1.00 (27.3 uW)                   0.83 (22.6 uW)
spare cells                 none                             846 in 47 groups, RVT (below)
scan chain lengths          as under Scan                    2,547 to 2,554 on clk, 235 on pclk
==========================  ===============================  =====================================

The derivative's constraints carry the same numbers as 1.0's. The chains are
stitched on the derivative's placement, so test patterns must be generated
for it. The chip's tree must be balanced against the derivative's own
insertion delay, which the hand-off views carry.

The chip's bumps keep their 50 um pitch, with VDD and VSS staggered by a
quarter pitch and 16 um pads, and feed the derivative's own M9 straps, so the
bump map over the block is new. The sign-off feed points are
``signoff/bumps/compact/centre.toml``; ``make ir-sources-1.3`` writes them
and those of the eight other alignments from the derivative's layout.

Pin positions
~~~~~~~~~~~~~

The table is written by ``flow/pin_table.py`` from the placed database of the
trial (run 27). The pins are placed by the 1.0 script on the new outline, so
the positions of every later run are the same. The spreading units abut the
west edge and are drawn to these positions.

=====  ================  =========  =====  ============================
edge   pins              direction  layer  position along the edge (um)
=====  ================  =========  =====  ============================
west   chg_data[63:0]    input      M4     54.492 to 148.236
west   chg_first         input      M4     149.724
west   chg_valid         input      M4     151.212
north  scan_in[7:0]      input      M5     105.804 to 112.524
north  scan_en           input      M5     113.484
north  rst_n             input      M5     114.444
north  presetn           input      M5     115.404
north  pclk              input      M5     116.364
north  apb_psel          input      M5     117.324
north  apb_penable       input      M5     118.284
north  apb_pwrite        input      M5     119.244
north  apb_paddr[11:0]   input      M5     120.204 to 130.764
north  apb_pwdata[31:0]  input      M5     131.724 to 161.484
north  clk               input      M5     162.444
north  apb_prdata[31:0]  output     M5     163.404 to 193.164
north  apb_pready        output     M5     194.124
north  apb_pslverr       output     M5     195.084
north  scan_out[7:0]     output     M5     196.044 to 202.764
east   pot_data[63:0]    output     M4     50.796 to 144.540
east   pot_exp[4:0]      output     M4     146.028 to 151.980
east   pot_first         output     M4     153.468
east   pot_valid         output     M4     154.956
=====  ================  =========  =====  ============================

239 signal pins; positions are pin centres, from the south-west corner of the
308.61 by 205.74 um block (y on the west and east edges, x on the north edge).
Bits of a bus are 1.488 um apart on M4 and 0.96 um apart on M5.

Spare cells
~~~~~~~~~~~

The mended derivative's base layers carry 816 spare cells in 48 groups, one
group in each 38.0 by 33.6 um bin of the core that holds logic or free rows,
so every logic cell has a group within 30 um (25.9 um at most, run 41).
Each group holds one TIELOx1 and one cell of each of SDFHx1, INVx1,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, AO22x1 (a 2-input mux with the
group's inverter on the select), AND2x2, AND3x1, AO21x1, AO32x1, AO332x1,
BUFx3, FAx1, OA332x1 and OR2x2, all RVT. The released derivative had 846 in
47 groups, with an AND4x1 in each (run 30). Their names start with ``spare_g`` and the group number, such as
``spare_g26_nand2_0``, and the tie of a group is ``spare_g26_tie`` on net
``spare_g26_low``.

Every spare input is on its group's tie net and every output is open, so a
metal-only change uses a spare by moving its inputs from the tie net to the
nets it needs and connecting its output. The spare flip-flops are not on a
scan chain, and their clock is tied low, so one that is put to use needs its
CLK on the clk tree and its SE on scan_en, with SI tied or on a chain. The
cells and tie nets are marked do-not-touch in the database. ``make
spare-report-1.3`` lists their count, area, Vt and reach, and the Vt mix
counts them apart from the function's cells.

``make eco-1.3`` builds the derivative into ``build/conv3d_compact/``: it
synthesizes the mended revision 2 copy of the RTL at 1.176 ns, lays it out with its
own floorplan, grid and spare cells, routes it and runs the post-route ECO
with its Vt stage. ``make handoff-1.3`` writes the views listed under Views
into ``build/conv3d_compact/handoff/``, with a manifest that names release
1.3, and ``make check-views-1.3`` checks them as for 1.0.

Mend of the reset crossings
---------------------------

Every level that we build, sign off and hand off carries the mend of the
reset crossings (design review P1 to P3). It changes nothing that software
sees in normal operation: the registers, the IDs (0xC03D0001 for revision 1,
0xC03D0002 for revision 2), the cycle figures and the port budgets stay.

==============  ========  ==================================================================
level           revision  how it is built
==============  ========  ==================================================================
conv3d          1         the mended revision 1 RTL (``build/rev1/src``), laid out again by
                          the 1.0 flow
conv3d-eco      2         a functional ECO on the routed database of the mended conv3d, to
                          the mended revision 2 RTL (``build/rev2/src``)
conv3d_1g       2         the mended revision 2 RTL, laid out by the grade's flow
conv3d_compact  2         the mended revision 2 RTL, laid out by the derivative's flow
==============  ========  ==================================================================

The mended block is laid out again by the 1.0 flow in the same outline, with
the same floorplan, pins, straps and settings. Both ends of the revision 2
ECO carry the mend, so the ECO copies only the data cones of the 1.1 change,
as release 1.1's ECO did. The chip takes each level as a new layout with new
views:

- Pins, outline, macros and M9 straps are those of the released layout of
  the same level. The frozen tables hold the grade's ports, pins and pin
  order, and the derivative's ports and pin order, against the routed
  database of the 850 MHz block.
- The clock trees, the scan chains and the cells are new. The chip's scan
  patterns must be generated again for every level, and its clock tree
  balanced against each level's new insertion delay, which the hand-off
  views carry. The grade's and the derivative's figures are below.
- The released layouts keep the three faults, and software cannot tell
  them from the mended ones by the ID (interface notes, Revisions).

The figures of each level as now built, from run 44, which rebuilt the
grade and the derivative byte for byte as runs 40 and 41:

==========================  ======================  ======================  ======================  ======================
item                        block                   ECO to revision 2       1 GHz grade             compact derivative
==========================  ======================  ======================  ======================  ======================
clk insertion delay         471 ps SS, 257 ps FF    471 ps SS, 257 ps FF    365 ps SS, 214 ps FF    487 ps SS, 262 ps FF
clk skew                    62.1 ps SS, 43.1 ps FF  62.1 ps SS, 43.2 ps FF  56.1 ps SS, 38.1 ps FF  165.2 ps SS, 83.6 ps FF
power, workload, SS         79.9 mW                 79.9 mW                 93.0 mW                 80.2 mW
drop, centred feed          2.71% VDD, 2.56% VSS    2.71% VDD, 2.56% VSS    0.89% VDD, 1.26% VSS    1.89% VDD, 2.12% VSS
worst drop, nine feeds      2.92% (VSS)             not run                 1.35% (VSS, run 40)     2.22% (VDD)
LVT share of logic cells    12.1% of cells          12.1% of cells          9.70% of cells          4.13% of cells
TT leakage of logic cells   29.7 uW                 not measured            42.7 uW                 23.5 uW
spare cells                 none                    none                    none                    816 in 48 groups, RVT
scan chain lengths          2,547 to 2,552 on clk,  as the block, 8 more    2,545 to 2,555 on clk,  2,548 to 2,555 on clk,
                            233 on pclk             flops                   235 on pclk             235 on pclk
==========================  ======================  ======================  ======================  ======================

The grade's released figures (run 25) and the derivative's (run 35) are
those of the sections above. ``make handoff``, ``handoff-1.1``,
``handoff-1.2`` and ``handoff-1.3`` wrote the views of all four levels in
the clone of run 44 after its sign-off, each with its Vt-mix and IR reports,
and the four view checks passed. Every port group reads within 5 ps of the
routed block except where the reconvergence credit of a shared clock branch
is more than a plain port delay can carry: apb\_ setup on every level (7 to
17 ps less) and, on the block and the ECO, pot\_ hold at FF (11 ps less).
The derivative's abstract keeps 1.0's pin names, directions, layers, edges
and order.

Views
-----

``make handoff`` writes every view of the block (level conv3d) from the
routed database into ``build/conv3d/handoff/``, after ``make gds`` in a clean
checkout, and ``make handoff-1.1`` the same views of revision 2 (level
conv3d-eco) into ``build/eco-1.1/handoff/`` from the ECO's database. Run each
after ``make signoff``, whose IR report it copies when the sign-off read the
same DEF. The manifest of each names the release of its level and the run.

=====================================  ==================================================
file                                   content
=====================================  ==================================================
conv3d.gds                             merged layout; the macros are empty cells
conv3d.def, conv3d.odb                 routed database (the ODB is the router's own
                                       format, the DEF the portable one)
conv3d.lef                             abstract: signal pins, obstructions on M1 to M7,
                                       every M8 and M9 shape of the grid as VDD and VSS
                                       pins
conv3d_SS.lib, _TT.lib, _FF.lib        timing views, one corner a session
conv3d_SS.spef, _TT.spef, _FF.spef     extracted parasitics
conv3d.v, conv3d_physical.v            final netlist without and with taps, decaps and
                                       fillers
conv3d_func_SS.sdc and so on           constraints for each mode and corner, port
                                       delays as plain numbers
vt_mix.txt                             instances and cell area of each Vt
ir_drop.txt, ir_drop_map.png           static drop of each rail, its worst instance and
                                       a drop map
ir_feed_points.csv, ir_VDD/VSS.*       feed points assumed, the solver's log and
                                       voltages
MANIFEST.tsv                           every file with its sha256, the commit, the run
=====================================  ==================================================

The timing views are written from the functional constraints without
``set_driving_cell``, each in a session with one corner loaded, so that each
carries its own corner's clock-to-output. They include the block's clock
insertion delay and its setup and hold margins, but their delay arcs carry no
derate. The hand-off SDC files therefore keep the block's 5% delay derates:
keep them on the block, and add no check derate of the chip's own on it.

The block's own constraints count port delays from a register inside the block
and source a helper script of the sign-off installation, so the chip cannot
read them. The hand-off SDC files are the block's constraints read on the
routed database at each corner, written back by the timer, with each port
delay turned into a number counted from the clock port (``flow/plain_sdc.py``).
``make check-views`` reads the abstract and each corner's timing view as a
black box in a top of the block's ports under those files and compares the
worst slack of each port group with the routed block's own timing. On run
16 the views read less than the block where the block takes reconvergence
credit between a launching register and its reference register, which a
plain delay cannot carry: the pot\_ outputs by up to 12 ps, the worst scan
hold by up to 10 ps and APB read data by 19 ps at SS. Every other group agrees
within 2.8 ps (runs record "Hand-off views"), so the views read more than
the block nowhere by over half a picosecond.

Pins and edges
--------------

The table is written by ``flow/pin_table.py`` from the abstract of run 16.

=====  ================  =========  =====  ============================
edge   pins              direction  layer  position along the edge (um)
=====  ================  =========  =====  ============================
west   chg_data[63:0]    input      M4     70.860 to 164.604
west   chg_first         input      M4     166.092
west   chg_valid         input      M4     167.580
north  scan_in[7:0]      input      M5     129.180 to 135.900
north  scan_en           input      M5     136.860
north  rst_n             input      M5     137.820
north  presetn           input      M5     138.780
north  pclk              input      M5     139.740
north  apb_psel          input      M5     140.700
north  apb_penable       input      M5     141.660
north  apb_pwrite        input      M5     142.620
north  apb_paddr[11:0]   input      M5     143.580 to 154.140
north  apb_pwdata[31:0]  input      M5     155.100 to 184.860
north  clk               input      M5     185.820
north  apb_prdata[31:0]  output     M5     186.780 to 216.540
north  apb_pready        output     M5     217.500
north  apb_pslverr       output     M5     218.460
north  scan_out[7:0]     output     M5     219.420 to 226.140
east   pot_data[63:0]    output     M4     67.116 to 160.860
east   pot_exp[4:0]      output     M4     162.348 to 168.300
east   pot_first         output     M4     169.788
east   pot_valid         output     M4     171.276
=====  ================  =========  =====  ============================

Positions are pin centres from the south-west corner of the 355.32 by
238.41 um block, y on the west and east edges and x on the north edge. Bits
run in bus order at a 1.488 um pitch on the west and east edges and 0.96 um on
the north edge. The spreading units abut the west edge, and the input
registers sit within a few microns of its pins. The wires to the
interpolation units cross a channel, which the 590 ps output budget allows
for.

Clocks and resets
-----------------

clk runs at 850 MHz and pclk at 100 MHz, asynchronous to each other. Both
come from the tester at 100 MHz in scan shift. Each clock enters at its pin on
the north edge and runs through a buffered tree, with the clock gates inside
it, to the registers. On clk the ten memories hang at the ends of the tree,
each behind a buffer of its own.

The insertion delay is the arrival of the clock's rising edge at a register's
clock pin, counted from the edge at the block's clock pin, midway between the
early and the late arrival. The skew is the largest minus the smallest
insertion delay over all registers of the clock. ``make clock-report``
measures both on the routed database with extracted parasitics, one corner a
session (own checks notes, section Clock figures). Run 16, times in ps:

=====  ======  =========  =====  =====  =====  ====  ==========
clock  corner  registers  min    mean   max    skew  memories
=====  ======  =========  =====  =====  =====  ====  ==========
clk    SS      17,858     462    487    539    77    527 to 549
clk    FF      17,858     249    266    305    56    290 to 320
pclk   SS      237        278    282    287    9.7   none
pclk   FF      237        148    153    156    8.2   none
=====  ======  =========  =====  =====  =====  ====  ==========

The port budgets do not count from the clock pins. In the block's
constraints every input and output delay is set against the clock at the
register whose insertion delay is nearest the mean of its clock's registers,
so the 410 ps input budget of the west stream and the 590 ps output budget of
the east stream start when the clk edge reaches the block's registers, 487 ps
after it reaches the clk pin at SS and 266 ps at FF. The APB budgets start
282 ps (SS) and 153 ps (FF) after the edge at pclk. The chip's tree should
therefore reach the block's clk pin that much earlier than the registers of
the spreading and interpolation units that face it, or the difference comes
out of the chip's side of the budgets. The hand-off timing views and SDC
files count from the clock pins and carry the insertion delay, so a chip
timing run with them needs no correction.

Each reset is asserted asynchronously and released through the block's own
four-stage synchronisers, so the chip may drive rst_n and presetn from any
clock. Either reset may be used alone. rst_n stops the core and loses a grid
in flight, while the memories, and so the coefficient table, keep their
contents. presetn clears the APB registers and lets a running grid complete.
The interface notes give each effect and the first transfer taken after each
reset.

Scan
----

Full scan in eight chains, stitched by location after placement. The ECO of
release 1.1 put each new flop into a chain of its clock right after the
nearest chain flop.

=====  ===========  ===========  ======  ===========  ===========
chain  in           out          clock   flops (1.0)  flops (1.1)
=====  ===========  ===========  ======  ===========  ===========
0 - 4  scan_in[0]   scan_out[0]  clk     2,551 each   2,551 each
       to [4]       to [4]
5      scan_in[5]   scan_out[5]  clk     2,551        2,555
6      scan_in[6]   scan_out[6]  clk     2,548        2,550
7      scan_in[7]   scan_out[7]  pclk    233          235
=====  ===========  ===========  ======  ===========  ===========

scan_en selects shift; both clocks then run at 100 MHz from the tester. The
first two stages of each reset synchroniser are not scanned. Chip and write
enables of every memory are forced off while scan_en is 1, so scan shift
never writes a memory. ``make scan-sim`` shifts a pattern through every chain
of the netlist (own checks notes).

Power
-----

The grid is M8 (horizontal, on the row grid and over the macros) and M9
(vertical straps, 1.6 um wide, in VDD and VSS pairs). The abstract gives every
M8 and M9 shape as a supply pin, and the chip must run no signal on M8 or M9
over the block. The chip feeds the straps from its bumps at a 50 um pitch,
VDD and VSS staggered by a quarter pitch each way, through 16 um pads. The
sign-off feed points stand in ``signoff/bumps/centre.toml`` and in the
hand-off's ``ir_feed_points.csv``.

The chip places the bumps, so the drop was checked with the bump grid moved
over the block. The second sign-off configuration
(``signoff/conv3d_bumps.toml``) ran the ir check at five other alignments,
and an estimate swept 16 alignments a quarter pitch apart (runs record
"Static IR drop at the bump feed"). Run 16, worst drop of each rail:

=======================  ===============  ===============
alignment                VDD              VSS
=======================  ===============  ===============
centred (sign-off)       2.71%, 17.1 mV   2.56%, 16.1 mV
half a pitch in x        2.30%            2.57%
half a pitch in y        2.70%            2.66%
half a pitch in both     2.29%            2.67%
quarter pitch in x       2.73%            2.61%
quarter pitch in y       2.75%            2.90%, 18.2 mV
=======================  ===============  ===============

The worst case is the grid a quarter pitch north of the centred pattern,
2.90% at the VSS pin of u_bank0. Every alignment tried passes, so the chip
needs no particular one. The whole 3% static drop of the
specification is taken by the block, because it is the only level below the
bumps. A chip that adds a level of its own grid must share the 3% between the
levels, because their drops add.

On the bench's workload run at 850 MHz and SS, the sign-off's power check
gives 79.9 mW, 70.2 mW of it in the macros with the specification's 5 mW for
each 2048x39 macro and 1 mW for the tag macro (run 16).

Vt mix
------

``make vt-mix`` counts the routed database, and the hand-off's
``vt_mix.txt`` is the same report. Run 16:

=========  ===  =======  ==========  ======
cells      Vt   count    area (um2)  area
=========  ===  =======  ==========  ======
logic      RVT  71,655   12,690.6    92.35%
logic      LVT  8,012    1,051.4     7.65%
physical   RVT  181,585  33,836.4    96.72%
physical   LVT  9,248    1,147.5     3.28%
=========  ===  =======  ==========  ======

No cell is SLVT. Physical cells are taps, decaps and fillers; each Vt has its
own, so that the implant layers line up.

GDS merge
---------

The kit has no layout for the SRAM macros, so the GDS holds
``fakeram7_2048x39`` (nine instances) and ``fakeram7_256x32`` (one) as empty
cells of their abstract's size. The chip's merge must fill both cells with the
memories' layout. DRC and LVS of the block ran without them.

Estimates
---------

These figures rest on models that the kit does not make exact:

- The SRAM timing views are typical only, so every slack that touches a
  macro is an estimate.
- The macro powers are the specification's 5 mW and 1 mW plus the
  typical-only Liberty's internal power, so the power and the drop are
  estimates.
- DRC ran on a sample of the die's windows, and LVS traced metal to the
  cells' pins, since the kit has no LVS deck.

Software sequence
-----------------

1. Release presetn and rst_n.
2. Load the influence table (COEF_INDEX, then COEF_LO and COEF_HI for each of
   the 2,048 words) and write INFL_SCALE.
3. Set CTRL.enable.
4. Send grids. Each grid's potential follows a fixed time after its last
   charge beat.
5. To load a new table, clear CTRL.enable, wait 8 pclk cycles, read STATUS
   until busy is 0, and repeat from step 2.
