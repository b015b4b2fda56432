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

==========  ===========  ===========
run         VDD          VSS
==========  ===========  ===========
10          10.28%       9.71%
11          7.80%        3.57%
==========  ===========  ===========

The VDD peak has moved to the tag macro in the centre, which sits between the
two lanes away from the bank straps, where the VDD bumps of the staggered
pattern are furthest. Both rails still miss 3%. The next step is M8 over the
centre and over the macros, where the macros' own M4 to M9 stacks allow it,
judged with ``--only power,ir`` before routing. Run 11 has not been through the
whole sign-off.
