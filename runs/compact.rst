The compact derivative (runs 27 to 30)
======================================

The derivative is revision 2 (the release 1.1 RTL) at 850 MHz in the
cost-down slot (specification, Compact derivative). Its synthesis reads the
patched copy of ``make eco-1.1-src`` with its own constraints, which carry
1.0's numbers (59,515 cells, 18,104 registers, 40,612 um2 with the macros).
Every run used 8 threads for the layout. Slacks are in ps at SS in
functional mode unless stated. The path groups come from ``make
path-groups-1.3 STAGE=...``, which times the worst path of each group on the
database of a stage with wires estimated from placement.

Run 27: trial with the 1.0 floorplan scaled into the slot
---------------------------------------------------------

The trial kept the 1.0 order of macros and units and every 1.0 setting, and
scaled the bands and channels between the macros by 0.72, the ratio of the
space that the macros leave across the core (121.1 um against 168.0 um):
input band 14.4 um, pair and coefficient channels 5.8 um, output band
10.1 um, which leaves a centre column of 67.5 um. The pins were placed by
the 1.0 script on the new outline, and the chain ends beside their scan pins
as in the grade. It had the derivative's grid and no spare cells.

The floorplan check passed on the placed database: the slot's five goals,
a core ratio of 1.511, 70.2% utilisation, every pin on its 1.0 edge in 1.0's
order (239 pins), supply wires only on M1, M2, M8 and M9, and eight complete
chains. The same check failed, as it must, on copies of that database with
an M7 supply strap added (``VDD wires only as rails (M1, M2) and grid (M8,
M9): M1, M2, M7, M8, M9``), with chg_data[0] and chg_data[1] swapped
(``west pins in release 1.0's order: first difference at position 0``), and
on the 1.0 database, whose outline misses all five slot goals.

==================================  ==============  ==============  ===========
figure                              placement       after the tree  global route
==================================  ==============  ==============  ===========
worst path group                    -95.4 (infl)    +27.6 (lane)    -34.3 (infl)
lane_cmul                           -               +27.6           +45.5
infl_mul                            -95.4           +46.5           -34.3
chg_valid                           -               +98.5           +98.5
scan_in                             -               +170.4          +85.4
overflow, gcell edges               111             -               0
==================================  ==============  ==============  ===========

The placement figures are the placement report's, with ideal clocks and the
placement's own global route at an adjustment of 0.25 on every layer; its
overflow stood on M6 over the banks. At the flow's own settings (0.10 on M6
and M7) the global route of the tree's database had no overflow, and its
tightest gcell was 118% of what the detailed router can fill, at the north
end of u_bank3's pin channel, with 0.5% of the die over 100%. The setup
repair after the tree reached +34 ps on its own wire estimate.

The worst placement paths went from u_infl_mul's value registers to its
products over 22 to 28 fF of wire: with the centre column 28% narrower, the
lanes and the multiplier spread into the north and south bands. After the
tree the repair recovered them. The trial therefore kept the floorplan, and
the pin positions were fixed from it (integration notes, Release 1.3).

Run 28: spare cells and the first route
---------------------------------------

Run 28 added the spare cells after global placement, 1% of the placed logic
cells (658 in 47 groups). The first attempt stopped in placement: before
legalisation no logic cell of one bin stood on a row, so the group found no
place; the script now falls back to the free row nearest the bin's centre.
The global route had one overflowing gcell edge.

The route ended with 16 router markers, all V8 cut spacing at the two edges
of the tag macro, where an M9 strap crosses the macro's edge and the wide and
the narrow part of an M8 strap each got a via array under it (review C6).
The post-route ECO reached setup +22.9 and hold +15.3 at FF, and refused the
database for its markers.

Run 29: the first routed derivative
-----------------------------------

The wide M8 part over a macro now stops 0.2 um short of any M9 strap that
crosses the macro's edge. That removed the stacks that had joined the tag
macro's VDD under its west strap, and the floorplan's grid check stopped on
the tag macro's VDD cut off from the grid: the grid generator had dropped the
VDD strap over the tag macro that stood one strap gap after the VSS strap
before it (review C5). The tag macro's first pair moved 1.2 um west, so a
strap of each net stands wholly over it.

The route then had no marker. The ECO stage's extracted figures:

=================  ======  ======
figure             before  after
=================  ======  ======
setup WNS, SS      +36.7   +28.1
hold WNS, SS       +21.2   +32.4
hold WNS, FF       +10.3   +15.5
router markers     0       0
=================  ======  ======

The spare report on run 29 gave 658 spares in 47 groups, every logic cell
within 28.5 um of one, but only 0.78% of the 84,591 routed logic cells: the
clock trees, the repairs and the hold cells add about a third more cells
after placement (review C7). The clock report failed on the 47 spare flops,
whose clock is tied low (review C8); it now counts them apart. The
floorplan check, Vt mix, SRAM input hold (+75.0 ps at FF), scan shift and
four-state reset steps passed.

A whole sign-off of run 29 (``signoff run signoff/conv3d_compact.toml`` on
the database of commit 3fc4a71) passed all 25 checks that it reached: lock,
size, placement, structure, grid, bench, design, macros, crossings, equiv,
coverage, parasitics, electrical, corners, slack, frozen, mutants, lvs,
exceptions, constrained, clocks, sdc, routing, power and ir. The structure,
equivalence, crossing and frozen checks took the spare cells as they are.
The centred drop was 2.12% on VDD, at a clock buffer at the west edge, and
2.13% on VSS, at the tag macro's pin. The run was stopped while its drc,
gate simulation and goals checks were still running, 76 minutes in, when the
release run (run 31) had started its first two sign-offs beside it and the
machine had 33 GB in use, so those three checks were not judged on run 29.

Run 30: spare share
-------------------

The spares are now 1.3% of the placed logic cells: 846 in 47 groups of 18
cells and a tie, 1.00% of the 84,381 routed logic cells, every logic cell
within 28.2 um of a group. The placement moved with them; the route had no
marker, and the ECO stage read setup +23.3 at SS and hold +15.7 at FF.

The path groups of run 30 against the trial's:

==================  ==============  ============  ============
group               after the tree  global route  trial, GR
==================  ==============  ============  ============
lane_cmul           +55.0           +29.9         +45.5
infl_mul            +83.0           +83.0         -34.3
chg_valid           +163.2          +163.2        +98.5
scan_in             +257.4          +160.6        +85.4
macro_in            +216.2          +216.2        +153.6
all of clk          +31.2           +17.6         -34.3
==================  ==============  ============  ============

Drop at every bump alignment
----------------------------

The drop of run 30's layout, rebuilt byte for byte by the release run 35
(eco DEF sha256 d53278d5513e), at the centred alignment from run 35's whole
sign-off and at the eight others from ``make ir-alignments-1.3`` in the same
run (the second configuration ``signoff/conv3d_compact_bumps.toml``, its ir
check alone, four alignments side by side). The feed points of each
alignment lie on the derivative's own M9 straps under 16 um pads, at a
50 um pitch with VDD and VSS a quarter pitch apart, and were written by
``make ir-sources-1.3`` from the derivative's layout.

===========================  ================  ================
alignment (east, north)      VDD               VSS
===========================  ================  ================
centred                      1.89%, 11.9 mV    2.13%, 13.4 mV
half x (25, 0)               2.22%, 14.0 mV    1.81%, 11.4 mV
half y (0, 25)               1.83%, 11.5 mV    2.12%, 13.4 mV
half xy (25, 25)             2.19%, 13.8 mV    1.81%, 11.4 mV
quarter x (12.5, 0)          2.10%, 13.2 mV    2.00%, 12.6 mV
quarter y (0, 12.5)          1.75%, 11.0 mV    2.16%, 13.6 mV
quarter xy (12.5, 12.5)      2.02%, 12.8 mV    2.04%, 12.9 mV
three quarter x (37.5, 0)    2.15%, 13.6 mV    1.92%, 12.1 mV
three quarter y (0, 37.5)    1.97%, 12.4 mV    2.14%, 13.5 mV
===========================  ================  ================

Every alignment passes the 3% limit. The worst is VDD half a pitch east,
2.22% (14.0 mV), against 2.90% for 1.0 over its six alignments and the
3.9% that 1.0's grid scaled to the smaller bump count would read. The worst
point of both rails at every alignment is the tag macro's supply pin
(u_tags.u_macro, at 143.4 and 103.2 um for VDD, 102.9 um for VSS): the tag
macro sits in the centre column, where the M9 pairs stand furthest apart,
and takes its 1.0 mW through one strap of each net. Run 29's centred drop,
on the layout without the larger spare share, was 2.12% and 2.13%.

From the trial to the closed derivative
---------------------------------------

==================================  ===============  ===============  ===============  ==================
figure                              trial (run 27)   first route      first clean      closed (run 30,
                                                     (run 28)         route (run 29)   signed off in 35)
==================================  ===============  ===============  ===============  ==================
utilisation at placement            70.2%            -                -                70.2%, 70.3%
                                                                                       with spares
worst path group after the tree     +27.6 (lane)     -                -                +31.2 (all of clk)
global route overflow               0                1                0                1
router markers                      not routed       16 (V8)          0                0
setup at SS                         -                +22.9 (ECO)      +28.1 (ECO)      +29.7 (sign-off)
hold at FF                          -                +15.3 (ECO)      +15.5 (ECO)      +15.0 (sign-off)
spare cells, share of routed logic  none             658              658, 0.78%       846, 1.00%
largest reach to a group            -                -                28.5 um          28.2 um
drop, centred, VDD and VSS          -                -                2.12%, 2.13%     1.89%, 2.13%
worst drop over nine alignments     -                -                -                2.22% (VDD)
routed utilisation                  -                -                74.1%            73.93%, 73.75%
                                                                                       without spares
SRAM input hold beyond constraints  -                -                +75.0 ps (FF)    +74.7 ps (FF)
whole sign-off                      -                -                25 checks        SIGNOFF PASS
                                                                      passed, 3 not    (runs 36, 38)
                                                                      judged
==================================  ===============  ===============  ===============  ==================

Slacks in ps. The ECO figures are the post-route ECO stage's own extraction;
the sign-off figures are run 35's whole sign-off of the same database.
