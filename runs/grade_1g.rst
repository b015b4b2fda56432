The 1 GHz grade (runs 21 to 25)
===============================

The grade is revision 2 (the release 1.1 RTL) laid out afresh in the 1.0
outline with clk at 1.000 ns (specification, 1 GHz grade). Its synthesis
reads the patched copy of ``make eco-1.1-src`` with the grade's constraints
(60,974 cells, 18,106 registers, 40,776 um2). Every run below used 8 threads
for the layout. Slacks are in ps at SS in functional mode unless stated. The
path groups come from ``flow/path_groups.tcl``, which times the worst path of
each group named in the plan and counts the Vt of the cells on it.

Baseline: the 1.0 layout at 1 GHz
---------------------------------

The plan expected the grade to miss where the 1.0 layout had the least slack.
Timing 1.0's clock-tree database against the grade's constraints (estimated
wires) confirms it for the multipliers:

==========  ==================  =========================================
group       1.0 layout at 1 ns  worst path
==========  ==================  =========================================
lane_cmul   -144.5              twiddle register to product register, 19
                                LVT and 5 RVT cells
infl_mul    -109.6              factor to product, 21 LVT and 3 RVT
chg_valid   +8.5                chg_valid to the input data registers
scan_in     +114.4              scan_in[5] to its chain head
pot_out     +108.4              pot_data register to its pin
==========  ==================  =========================================

Run 21: trial with the 1.0 floorplan and settings
-------------------------------------------------

The trial kept every 1.0 script and setting (floorplan, regions, grid,
scan stitch, clock tree, repair margins) and only read the grade's
constraints, with scan flops, clock gates, OCV and uncertainty in. The
flow's repair then meets the period on its own: it moves the critical
paths to LVT (26 of 27 cells on the lane multiplier's path after the tree).

==========  =========  ============  =========  ==================================
group       placement  after tree    routed     Vt on the routed path (LVT/RVT)
==========  =========  ============  =========  ==================================
lane_cmul   +22.4      +40.7         +48.8      20 / 1
infl_mul    +28.7      +45.5         +55.8      19 / 1
sram_xbar   +672.7     +458.8        +544.1     0 / 1
exp_align   +298.1     +217.1        +238.4     0 / 11
chg_valid   +202.3     +26.7         +32.5      4 / 6
chg_other   +168.5     +167.6        +176.6     0 / 8
pot_out     +233.8     +100.1        +110.4     2 / 1
scan_in     +207.5     +173.2        +75.3      0 / 6
scan_out    +221.1     +163.3        +193.7     0 / 2
apb_in      +4714.5    +4658.4       +4718.3    0 / 3
apb_out     +4656.4    +4560.9       +4608.5    1 / 3
all of clk  -82.5      +29.5         +42.1
==========  =========  ============  =========  ==================================

Placement uses ideal clocks, so the port groups only show their real size
once the tree is built: the input delays count from the tree's mean arrival,
and the hold cells on the inputs cost setup. The placement's one miss
(u_pass_ctrl.beats to u_in_packer.advance) was repaired before the tree. The
routed column uses the sign-off's own parasitics at SS.

The sign-off command on run 21, ``--only slack,electrical,clocks,frozen,sdc``,
passed every item::

    pass setup/func/SS: 0.023967 ns (at least 0), chg_valid to beat_data[28]$_DFFE_PP_/D
    pass hold/func/FF: 0.006093 ns (at least 0), scan_in[5] to g_lane[0].u_lane.u_normalise.out_re[21]$_DFFE_PP_/SI
    pass port_skew/func/SS/clk: 0.020553 ns (at most 0.05), pot_first$_SDFF_PP0_/CLK at 0.4797, mean 0.4592
    pass ports: 0 changes / pins: 0 changes / pin_order: 0 changes / outline: 0 changes

The trial therefore closed the period on the 1.0 floorplan, with 24 ps at
its worst path and 6.1 ps of hold. It reached that with 16.7% of the logic
cells in LVT (12.3% of their area), and a TT leakage of 34.1 uW, 1.25 times
1.0's 27.3 uW (``flow/vt_mix.py``). The chg_valid path shows where the
margin goes: the input delay counts from a register at the tree's late
mean, the input register's clock arrives 82 ps earlier, and four hold cells
(BUFx4, 164 ps) sit after the enable mux for the hold of chg_data at FF.

Experiments at the tree: runs 22 and 23
---------------------------------------

Each idea was judged after the clock tree, where the port groups are real,
against run 21 at the same stage.

==========  ======  ===================  ============================
group       run 21  run 22: input        run 23: as 22, LVT clock
                    region, chain ends   buffers
==========  ======  ===================  ============================
lane_cmul   +40.7   +31.6                +31.2
infl_mul    +45.5   +37.6                +44.6
chg_valid   +26.7   +14.5                +92.0
chg_other   +167.6  +202.5               +266.8
pot_out     +100.1  +120.8               +121.4
scan_in     +173.2  +165.0               +217.5
scan_out    +163.3  +235.6               +242.7
all of clk  +29.5   +31.6                +31.2
==========  ======  ===================  ============================

Run 22 put the 66 input registers in an 8 um strip beside the chg\_ pins and
moved each scan chain's head and tail next to its pins. The strip made
chg_valid worse (+14.5): its path is set by the hold cells and the clock
arrival at the registers, not by distance, so the region was dropped. The
chain ends gave the scan outputs 72 ps and were kept; the scan inputs stay
hold-bound. Run 23 built the trees from LVT buffers. The clk tree's
insertion fell from 482-534 ps to 394-438 ps, the timer's spread over the
registers from 136 to 110 ps, and the hold cells after the tree from 8,228
to 5,841. Less insertion means less OCV between launch and capture, which
gave chg_valid 65 ps. The LVT trees were kept.

Run 24: chain ends, LVT trees and the Vt stage
-----------------------------------------------

Run 24 is the grade's settings at that point, routed, with the post-route ECO
stage and its Vt step (``flow/eco.tcl``): every LVT logic cell whose worst
setup slack stays at least 30 ps after the swap goes back to RVT, in batches
of 200 from the highest slack, and a swap that breaks the margin is undone.
On run 21's routed layout the same stage returned 8,168 of 12,843 LVT cells
and took TT leakage to 0.91 of 1.0's; on run 24 it returned 6,537 of 10,464.

==========================  ======  =========================
figure                      run 21  run 24, after the ECO
==========================  ======  =========================
setup WNS, SS (ECO's own)   +25.4   +27.5
hold WNS, FF (ECO's own)    +15.5   +15.4
lane_cmul / infl_mul        (n/a)   +29.4 / +27.5
chg_valid                   +32.5   +37.0
scan_in / scan_out          +75.3   +171.6 / +230.5
LVT share of logic cells    6.19%   9.59%
TT leakage against 1.0      0.91    1.58
clk register skew, SS       -       60.2 ps (mean 354.0 ps)
clk register skew, FF       -       28.2 ps (mean 209.5 ps)
==========================  ======  =========================

The Vt stage leaves the internal paths near its 30 ps margin, as intended.
The LVT clock buffers, which the stage does not touch, are most of the
leakage that run 24 adds over run 21 after its Vt stage. The clock report
(``make clock-report-1.2``) reads insertion and skew per corner; 1.0 had a
mean of 487 ps and 76.7 ps of skew at SS.

Lanes were not regrouped. The plan asked for each lane's cells to sit
together, but the lanes' worst paths (the complex multiplier, the influence
multiplier) lie inside one cluster each and met the period after the repair
with 40 to 55 ps, and the one path between units that the plan named, the
exponent broadcast to both lanes' alignment shifters, had more than 200 ps at
every stage. With no path asking for it, a fence around each lane would only
have added the risk that the regions of run 4 showed (-805 ps), so it was not
tried.

Run 25: the grade's grid
------------------------

Run 25 adds the grade's grid (``flow/pdn_1g.tcl``) to run 24's settings.
The 1.0 mesh on M8 stopped 0.5 um short of every macro, so each bank was fed
only down its own M9 straps, and the macro stacks carried the rest. The
grade's macro stacks end on M7 straps over the macros, and the M8 mesh runs
straight across the core and the macros, with V7 and V8 arrays at every
crossing of its own net. The M9 straps are shape for shape those of 1.0, so
the feed points of ``signoff/bumps/`` stay valid. Before the run, an
estimate on the 1.0 placement with the 1 GHz powers (the router's own grid
analysis, calibrated against run 16's sign-off within -0.11 to +0.43 points)
read a worst drop of 1.19% with the grade's grid against 3.30% with 1.0's.
The floorplan check allows the M7 straps over the macros and only there
(``--macro-strap-layers M7``).

The layout routed with 17 gcell edges over the adjusted capacity, none short
of tracks, and no router marker. The ECO stage returned 6,241 of 10,178 LVT
cells to RVT and read +28.1 ps of setup at SS and +15.3 ps of hold at FF.

The whole sign-off of ``signoff/conv3d_1g.toml`` with ``--record`` on this
layout (55 min; the layout of commit d98c769) gave::

    SIGNOFF PASS conv3d_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pass setup/func/SS: 0.035516 ns (at least 0), g_lane[0].u_lane.u_core.twiddle_re[2]$_DFFE_PP_/QN to g_lane[0].u_lane.u_core.u_cmul.product_re_c[35]$_DFFE_PP_/D
    pass hold/func/FF: 0.014662 ns (at least 0), u_coef_port.access_wdata[38]$_DFFE_PP_/QN to u_coef_port.access_wdata[3]$_DFFE_PP_/SI
    pass port_skew/func/FF/clk: 0.015028 ns (at most 0.05)
    pass drop/VDD: 0.89286 % (at most 3), 5.62 mV at clkbuf_leaf_4_clk (48.87, 36.45)
    pass drop/VSS: 1.4859 % (at most 3), 9.36 mV at clkbuf_leaf_1_clk (121.176, 64.26)
    pass ports: 0 changes / pins: 0 changes / pin_order: 0 changes / outline: 0 changes
    pass die_area_um2: 84712, core_area_um2: 82166

Record was not applicable because the run wrote the grade's figures into
``runs/signoff.csv`` for the first time. From run 21 to run 25:

=============================  ==========================  ==========================
figure                         run 21 (trial)              run 25
=============================  ==========================  ==========================
setup, SS                      +24.0 ps, chg_valid         +35.5 ps, lane multiplier
hold, FF                       +6.1 ps, scan_in[5]         +14.7 ps, a scan hop
port skew                      20.6 ps                     15.0 ps
clk insertion, SS (mean)       459 ps                      356 ps
drop, centred, worst rail      not run (3.3% estimated)    1.49% (VSS)
power, workload, SS            not run                     93.0 mW
LVT share of logic cells       16.7% (before any ECO)      9.54%
TT leakage against 1.0         1.25 (before any ECO)       1.58
=============================  ==========================  ==========================

The worst drop now sits at clock buffers, not at a macro pin, and is half
of 1.0's 2.90% at 1.18 times the macro power. The estimate before the run
(1.19% at half_xy on the 1.0 placement) was close. During the estimate's
calibration the router's grid analysis read 1.7 times the sign-off's drop on
1.0's grid until M9's sheet resistance was halved; why the sign-off's M9
behaves so was not found, and the sign-off's figure is the one that counts.

The own steps on run 25's database all passed: scan shift through the eight
chains (18,098 flops), the four-state reset check, the floorplan and scan
check, the Vt mix and the clock report (SS: mean 352.9 ps, skew 60.8 ps;
FF: 208.6 ps, 27.2 ps).

While run 25 was being prepared, a build target of the grade was started
with ``THREADS=4``. The flow's thread count is one of the stamps' inputs, so
make began the grade again from the floorplan; it was stopped and the grade
rebuilt with 8 threads before run 25.

Hold at the SRAM inputs
-----------------------

The SRAM timing views are typical only, so the repairs of the flow and of
the ECO stage give each macro clock pin 58 ps of hold uncertainty, 50 ps
beyond the constraints' 8 (design review G13). ``make macro-hold`` checks
what is left of that margin on a routed database: one session a corner, the
functional constraints as the sign-off reads them, parasitics extracted in
the session, and every input of the ten SRAMs but the clock. It fails on an
input with less than 50 ps of hold slack, or on an untied input with no timed
path. It ran on the grade's database of run 25 (eco DEF sha256
a0f6f9f7d156, rebuilt by ``make eco-1.2`` on commit edc62af) and, as a probe
with the same command, on the 1.0 and 1.1 databases of the release run 26
(final DEFs f4b6b774ed51 and 1bfdfcbf2c48):

=============  ================  ================  ================  ================
database       SS, worst         TT, worst         FF, worst         under 50 ps
=============  ================  ================  ================  ================
grade          +153.1 ps         +101.9 ps         +73.2 ps          none
1.0            +125.7 ps         +73.1 ps          +44.3 ps          2 at FF
1.1            +125.6 ps         +73.0 ps          +44.3 ps          2 at FF
=============  ================  ================  ================  ================

All 510 inputs were timed at every corner, and none is tied. The grade's
worst input at FF is u_bank0's wd_in[3]. On 1.0 and 1.1, u_bank7's wd_in[18]
(44.3 ps) and u_bank6's wd_in[0] (47.3 and 47.2 ps) stand under the margin at
FF, so those two layouts keep less than the flow meant to keep; their
sign-off hold, with the constraints' 8 ps, passes. The check is one of the
grade's own steps in ``make signoff`` (``macro-hold-1.2``) and is not among
1.0's or 1.1's, whose layouts are released and stay as they are. With the
margin raised to 80 ps (``MACRO_HOLD_MARGIN=80``) the check failed on the
grade's database at FF, on 20 inputs, as it should.

The path-group report (``flow/path_groups.tcl``) now has a group for setup
into the SRAM inputs, ``macro_in``. On run 25's database, with the SS
parasitics that the ir check of the half x alignment extracted, it reads
+126.1 ps, from u_xbar's bank_addr[86] to u_bank0's addr_in[9], through the
eight hold buffers that design review G13 found there; lane_cmul reads +35.3
ps against the sign-off's +35.5 ps on the same path.

Drop at every bump alignment
----------------------------

The ir check ran on run 25's database (eco DEF sha256 a0f6f9f7d156, rebuilt
by ``make eco-1.2`` on commit edc62af) with the second configuration
``signoff/conv3d_1g_bumps.toml``, at the five other alignments of release 1.0
and at the three that design review G11 adds: a quarter pitch each way,
where 1.0's estimate sweep put its worst VDD case, and three quarters of a
pitch east and north. The feed points of the three were written by
``flow/ir_sources.py`` from the 1.0 final DEF (sha256 f4b6b774ed51), which
wrote the six existing files byte for byte again. The first alignment ran
under ``make ir-alignments-1.2``; the other seven were then started side by
side with the same command lines (``signoff run
signoff/conv3d_1g_bumps.toml -D alignment=NAME --only ir``), since each run
is mostly one thread and takes 40 to 70 minutes on a loaded machine. The
centred figures are run 25's whole sign-off.

===========================  ================  ================
alignment (east, north)      VDD               VSS
===========================  ================  ================
centred                      0.89%, 5.62 mV    1.49%, 9.36 mV
half x (25, 0)               0.94%, 5.91 mV    1.54%, 9.71 mV
half y (0, 25)               0.82%, 5.15 mV    1.45%, 9.12 mV
half xy (25, 25)             0.93%, 5.83 mV    1.50%, 9.45 mV
quarter x (12.5, 0)          0.93%, 5.85 mV    1.52%, 9.57 mV
quarter y (0, 12.5)          1.01%, 6.37 mV    1.50%, 9.42 mV
quarter xy (12.5, 12.5)      1.02%, 6.42 mV    1.57%, 9.86 mV
three quarter x (37.5, 0)    0.93%, 5.84 mV    1.49%, 9.38 mV
three quarter y (0, 37.5)    0.81%, 5.10 mV    1.44%, 9.10 mV
===========================  ================  ================

Every alignment passes the 3% limit. The worst is VSS with both grids a
quarter pitch each way, 1.57% (9.86 mV), against 2.90% for 1.0 over its six
alignments. The worst VSS instance is the same clock buffer at every
alignment (clkbuf_leaf_1_clk at 121.2, 64.3 um); the worst VDD instance is
clkbuf_leaf_4_clk (48.9, 36.5 um), or the clock buffer clkbuf_1_1__f_clk
(211.7, 158.5 um) with the grids half or three quarters of a pitch north.
Three quarters of a pitch north, the case that G11 raised for the VDD pins
of the banks, is the smallest VDD drop of the nine. No macro pin is the worst
of either rail at any alignment.
