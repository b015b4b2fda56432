Static IR drop at the bump feed
===============================

The specification feeds the grid at points on its M9 straps that stand for the
chip's bumps, 50 um apart per supply, VDD and VSS staggered by a quarter pitch
each way. ``make ir-sources`` derives the points from the routed layout, and
the sign-off configuration lists them. Both runs below are the sign-off's
static analysis at SS with the workload's activity and 5 mW for each
2048x39 macro and 1 mW for the tag macro.

Run 10
------

The first grid had one VDD and one VSS strap pair over each macro and the M8
mesh every 10 rows per net. Fed over the block pins on every strap, the drop
passed. Fed at the bumps it failed on both rails::

    fail drop/VDD: 10.277 % (at most 3), 64.7 mV at u_bank0.u_macro (32.325, 120.096)
    fail drop/VSS: 9.7065 % (at most 3), 61.2 mV at u_bank5.u_macro (251.815, 119.712)

The worst points lie at the centres of the banks. M8 stops short of the macros,
so each macro's current runs along one M9 strap before it spreads.

Run 11
------

Commit bcbdcff puts three strap pairs over each macro and the M8 mesh every 6
rows per net. The layout routed clean. With the feed points moved onto the new
straps (70 VDD and 80 VSS points), ``--only grid,ir`` on run 11 gave::

    fail drop/VDD: 7.8024 % (at most 3), 49.2 mV at u_tags.u_macro (166.45, 118.368)
    fail drop/VSS: 3.5687 % (at most 3), 22.5 mV at u_bank0.u_macro (32.325, 119.712)

Run 12
------

The drop at run 11 came from the shape of the floorplan. The 2048x39 macros
stand 166.6 um of the core's 234 um, and the M8 mesh stopped 0.5 um short of
each, so over most of the core's height no horizontal path crossed a macro
column and each column between macros was fed down its own M9 straps. The
kit's M9 also has M8's sheet resistance (0.401 ohm a square in the sign-off's
analysis), so M9 alone does not spread the current.

Commit bbc037e's first step (run 12) drew M8 over every macro, each strap
exactly over one of the macro's own M4 supply stripes of its net, every third
stripe a net, 0.48 um wide; the macro's stacks then stand on a stripe of the
strap's own net or 0.384 um from its centre. The M9 straps became 1.6 um wide,
and each bump fed the straps under its pad at points along the whole 16 um of
the pad rather than at one point. ``--only power,ir`` on run 12 gave::

    fail drop/VDD: 5.0843 % (at most 3), 32 mV at u_tags.u_macro (166.45, 118.368)
    pass drop/VSS: 2.8484 % (at most 3), 17.9 mV at u_bank0.u_macro (32.325, 119.712)

Every cell stayed within 2.5%; only the tag macro missed. Its current at
sign-off is 3.4 mW (2.4 mW of Liberty internal power and the specified 1 mW),
5.4 mA, and with one pair over it all of that came down one VDD strap and its
55 single-cut stacks, fed only where the M8 mesh meets the strap above and
below the macro. A VSS bump stands over the tag macro in the staggered
pattern, and the nearest VDD bumps are 25 um away, which is why VSS passed.

Runs 13 and 14
--------------

Run 13 put two pairs over the tag macro (VDD VSS VDD VSS, overhanging its
edges by 0.8 um), and run 14 gave the tag macro's stacks up to four cuts a
layer at a cut pitch of 0.114 um, which keeps the V6 and V8 cut spacing. Both
routed with no marker. Each was judged by an estimate: the router's own
static grid analysis on the layout, with run 12's instance powers from the
sign-off, the specified macro powers, the sign-off's layer resistances and
the same feed points, run from a scratch script outside the repository. On
run 12's layout the estimate gave 31.9 mV for VDD, against the sign-off's
32.0 mV.

==========  ===========  ===========  ====================================
run         VDD          VSS          source
==========  ===========  ===========  ====================================
10          10.28%       9.71%        sign-off
11          7.80%        3.57%        sign-off
12          5.08%        2.85%        sign-off (power and ir only)
13          3.31%        2.85%        estimate
14          2.68%        2.85%        estimate
14          2.71%        2.85%        sign-off, clean checkout
==========  ===========  ===========  ====================================

In the estimates, the stacks and M9 straps over the tag macro gave most of
the remaining drop: with the resistance of V4 to V8 cut to a quarter, run 13
read 13.4 mV, and with M9 at half its resistance, 16.2 mV. Run 14 is the
committed grid (commit bbc037e). The whole sign-off from a clean checkout
(``runs/clean_signoff.rst``) read::

    pass drop/VDD : 2.711 % (at most 3), 17.1 mV at u_tags.u_macro (166.45, 118.368)
    pass drop/VSS : 2.849 % (at most 3), 17.9 mV at u_bank0.u_macro (32.325, 119.712)

Both rails pass, with 1.8 mV and 1.0 mV to spare. The margin is small: the
drop rests on the macros' powers, which are the specified figures plus the
typical-only Liberty's internal power, and a layout change that moves the
straps or the macros needs the check again.

Run 16: bank stacks and other bump alignments
---------------------------------------------

The chip, not the block, places the bumps, so the drop must hold wherever
the 50 um grid falls over the block. ``flow/ir_sources.py --shift`` moves
both supplies' bump grids together, and ``make ir-sources`` writes the feed
points of each alignment into ``signoff/bumps/``. The second sign-off
configuration, ``signoff/conv3d_bumps.toml``, includes the same limits and the
block's settings with the feed points of the alignment given by
``-D alignment=NAME``, and runs with ``--only ir``.

We first swept the alignment on run 14's layout, in steps of a quarter pitch,
with the estimate of runs 13 and 14 and run 14's instance powers from the
sign-off. With the grids a quarter pitch north of the centred pattern,
the VSS drop at u_bank0's pin read 20.1 mV (3.19%). The cells stayed under
10 mV; the bank's own pin carried the rest, most of it in the single-cut
stacks from M9 down to its M4 stripes, which take each bank's whole current
(5 mW specified and its Liberty power). Commit 0f9d1f4 gives the banks the
tag macro's stacks, up to four cuts a layer at a cut pitch of 0.114 um. The
placement moved slightly with it (run 16); it routed with no marker, and the
sign-off's slack on it was +61.1 ps setup and +6.4 ps hold.

A sweep over 16 alignments, a quarter pitch apart in x and y, by estimate on
run 16's layout (VDD / VSS, in % of the supply; the grids move east by x and
north by y from the centred pattern):

==========  ===========  ===========  ===========  ===========
north       east 0 um    12.5 um      25 um        37.5 um
==========  ===========  ===========  ===========  ===========
0 um        2.69 / 2.56  2.70 / 2.59  2.30 / 2.54  2.65 / 2.53
12.5 um     2.72 / 2.88  2.74 / 2.88  2.22 / 2.82  2.72 / 2.83
25 um       2.68 / 2.65  2.68 / 2.68  2.29 / 2.64  2.63 / 2.62
37.5 um     2.65 / 2.55  2.65 / 2.59  2.57 / 2.55  2.58 / 2.53
==========  ===========  ===========  ===========  ===========

The worst VSS case is a quarter pitch north (18.2 mV at u_bank0's pin), the
worst VDD case a quarter pitch each way (17.3 mV at u_tags). The sign-off's
ir check then ran on run 16's layout at the centred pattern and at five other
alignments: half a pitch in x, in y and in both, and a quarter pitch in x and
in y.

=======================  =========================  =========================  ==========================
alignment                VDD                        VSS                        run
=======================  =========================  =========================  ==========================
centred                  2.71%, 17.1 mV, u_tags     2.56%, 16.1 mV, u_bank0    whole sign-off, clean clone
half a pitch in x        2.30%, 14.5 mV, u_bank0    2.57%, 16.2 mV, u_bank4    ``--only ir``
half a pitch in y        2.70%, 17.0 mV, u_tags     2.66%, 16.7 mV, u_bank0    ``--only ir``
half a pitch in both     2.29%, 14.4 mV, u_bank0    2.67%, 16.8 mV, u_bank4    ``--only ir``
quarter pitch in x       2.73%, 17.2 mV, u_tags     2.61%, 16.4 mV, u_bank3    ``--only ir``
quarter pitch in y       2.75%, 17.3 mV, u_tags     2.90%, 18.2 mV, u_bank0    ``--only ir``
=======================  =========================  =========================  ==========================

Every case passes. The worst is VSS with the grid a quarter pitch north,
2.90% (18.2 mV at u_bank0's pin), as the sweep found, and the estimate and the
sign-off agreed within 0.03 points at every alignment that both ran. The
alignment runs read run 16's layout from a build of commit 0f9d1f4, whose
final DEF is byte for byte that of the clean-checkout sign-off (sha256
f4b6b774ed51).
