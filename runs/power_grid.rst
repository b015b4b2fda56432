Power grid: M8 parallel to the rails
====================================

The plan puts the grid on M8 and M9 only: the cell rails and the macros' M4
supply stripes run parallel to M8, join the vertical M9 straps by via stacks,
and M8 forms the cross mesh on the row grid. We built it on a placeholder
netlist with the top's ports and the ten macros, on the earlier outline of 332.1
by 221.94 um.

First attempt
-------------

With the M8 straps (1.6 um, every 40 rows) in the same pdngen grid as the rails
and the M9 straps, pdngen stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 10.7910) - (334.2600, 17.0190) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

pdngen takes the strap layer next above the rails as the one that must reach
them, and sees every row between two M8 straps as a channel. M8 straps parallel
to the rails can never close such a channel. A 1.6 um strap also covers two
rails of the other net, which then cannot reach M9 at all.

Fix
---

- The rails, the M9 straps and the macro connections are one pdngen pass; it
  passes with every shape connected.
- M8 straps are drawn by script afterwards, 0.36 um wide, each exactly over a
  rail of its own net, every 10 rows per net. A strap clears the other net's
  stacks a row away, and joins M9 through the stack of its own rail under each
  M9 strap. A second pass over the finished grid adds cuts where no rail stack
  lies under a crossing.
- The first drawn straps also crossed the macros and shorted to their M4 to M9
  stacks, which sit on the macros' 0.768 um stripe pitch, off the row grid
  (``PDN-0252 The grid shorts to 1836 other shapes``). The straps now stop
  0.5 um short of every macro.
- The stacks take one cut a layer (``-max_columns 1``), which keeps M3, M5 and
  M7 free under most of a strap and avoids the V6 spacing that two-cut arrays
  break.

After the fix ``check_power_grid`` reports every shape of VDD and VSS connected,
with 471 M8 strap pieces per net. Static IR drop is not run yet; the M8 mesh is
narrower than the plan assumed, and the first IR run decides whether it needs
more width.

What the same run showed
------------------------

The placeholder filled 58.8% of that outline, and ``check_floorplan.py`` failed
on it as it should::

    FAIL  utilisation near 52%: 58.8% (cells, taps and macros over the core)
