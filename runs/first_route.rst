First pass to GDS
=================

Runs 8 to 10 take the placed design through the clock tree, routing, fill and
the GDS merge, with the stage settings of ``flow/route.mk`` and its hooks. Run 8
started from the placed database of run 7. Runs 9 and 10 are rebuilds from
synthesis in a clean build folder, with the macro fix below; run 10 (commit
9e0ef94) adds the port buffers and a hold margin of 15 ps, and is the layout of
the first whole sign-off run.

Clock tree
----------

The tree is built with a skew bound of 30 ps, and the clock wires are estimated
on M5. The ten SRAM clock pins are taken off the clock nets first. Hung on the
nearest register leaf after the tree, as first tried, the four west banks all
landed on one leaf 70 to 126 um away, which then had a slew of 529 ps and clocked
``u_bank0`` at 911 ps against 430 to 530 ps at its registers:

::

    clkbuf_leaf_55_clk/Y                  320.00  528.81 -208.81 (VIOLATED)
    [RSZ-0046] Found 2589 endpoints with hold violations.
    0 | ... | -220.038 | -43866.675 | u_bank2.u_macro/addr_in[6]

The registers that face a macro sit behind clock gates, and no ungated net of
the tree comes near the west banks. Each macro now gets a BUFx8 of its own, fed
from the pin of the ungated tree whose latency, plus the buffer and the wire,
comes nearest to the mean latency of the registers that face that macro. All
ten land within 9 ps of their target by that estimate; the longest wires run
116 to 124 um, from the centre to the west banks. The hold repair then starts from -37 ps at an SRAM input
instead of -220 ps.

The constraints are read again over the built tree, so that the port budgets
count from the mean latency. ``scan_en`` is left free for the repair, so the
scan paths get their hold cells together with the functional ones, and the
SRAM clock pins carry 50 ps of hold uncertainty beyond the 8 ps of the
constraints.

=======================================  ==================  ==================
figure                                   run 8               run 10
=======================================  ==================  ==================
clk sinks, clock buffers                 17,775, 3,010       17,858, 3,253
clk latency (builder, SS)                486 to 561 ps       518 to 625 ps
pclk latency                             306 to 313 ps       306 to 315 ps
hold cells after the tree                5,968               8,822
hold cells at global route               2,928               3,226
setup slack after the tree (estimate)    +42.5 ps            +40.9 ps
=======================================  ==================  ==================

Global route
------------

With the stock adjustment of 0.25 on every layer, 50 gcell edges ended over
their adjusted capacity, 53 of the 55 tracks on M6. They lie over ``u_bank3``
and ``u_bank4`` at 190 to 201 um, under the M9 strap pairs over those macros,
where the via stacks to the macros' M4 stripes take M6 tracks. M6 is the only
horizontal layer over the macros, and the centre reaches the pins of both banks
over them. With 0.10 on M6 and M7, 14 edges were over (run 10: 19), every one
with free tracks; with 0.0 the first route left edges short of tracks and the
tightest gcell at 115%, so we kept 0.10. No edge ends short of real tracks.

Detailed route
--------------

Run 8 ended with three markers that no routing can remove:

::

    Violations left: 3 Metal Spacing on M4.
      1 at ( 70.82 36.72 ) - ( 70.85 203.32 ): pins or wires hemmed in by obstructions or supply wires

Each lies between two macros that stand back to back (``u_bank1`` and
``u_bank2``, ``u_bank5`` and ``u_bank6``, ``u_bank7`` and ``u_coef``), whose
edges the site grid had put 0.028 um apart. Their M4 obstructions are wide
metal, for which the technology LEF asks 0.072 um. ``flow/macros.tcl`` now
keeps the backs 0.072 um apart, and runs 9 and 10 routed with no marker (run 10:
387 markers after the first pass, 0 after the fourth, 648,700 um of wire).

Timing after routing
--------------------

Sign-off's slack check on each routed layout, with extracted parasitics, 5%
derates and both modes. Run 8 was checked with ``--only slack,electrical``, run
9 also with ``clocks``, run 10 in the whole runs below.

================  ==========  ==========  ==========
figure (ns)       run 8       run 9       run 10
================  ==========  ==========  ==========
setup, func SS    +0.050      +0.053      +0.054
hold, worst       +0.006 FF   +0.002 FF   +0.008
================  ==========  ==========  ==========

In every run the shift mode's hold was the functional mode's (the same scan and
SRAM paths), and its setup was near +1.0 ns. The slack and clock checks passed
each time (42 and 16 items); run 9's worst hold, 2 ps at FF on a scan path
(``u_xbar.bank_wdata[253]`` to ``u_xbar.bank_addr[70]``), is why the hold
margin went from 10 to 15 ps for run 10. The electrical check passed on run 8
and failed on run 9:

::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[3], scan_out[4]

The scan stitch joins each chain's last register to its ``scan_out`` pin after
the flow has buffered the ports, and where that register also drives logic the
port stays unbuffered. The clock tree stage now puts a buffer of its own at
each such output (three in run 10), and the check passed on run 10.

Whole sign-off
--------------

The first whole run (commit 9e0ef94, layout of run 10, configuration as
committed then) took 55 min 20 s and ended::

    SIGNOFF FAIL conv3d (not signed off): 25 passed; failed: rtl, structure, crossings, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing and deck check passed: placement, macros, grid, routing,
electrical, parasitics, corners, slack, clocks, sdc, constrained, exceptions,
power, ir, lvs and drc (57,517 markers in the 16 rules that stock blocks break,
none in others, on 173 of 864 windows). What failed lies outside the layout:

- ``structure``: 15 unread APB inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:19]``)
  with no ``[[allow]]`` entry.
- ``crossings``: no ``[[crossing]]`` entries yet (193 crossings unlisted).
- ``rtl``: 157 of 18,084 registers' next states differ from the RTL, and 48
  RTL registers have no partner, all in the lanes' complex multipliers, the
  rotators, the alignment shifters and ``u_infl_mul.product``. ``equiv`` (final
  netlist against the synthesized one) passed, so these come from synthesis.
- ``record``: ``runs/signoff.csv`` had no row yet.

The IR check passed only because no feed points were configured yet: the drop
was fed over all 26 M9 pin shapes of each net.

The second whole run, on the same layout, with the configuration's new
``[[allow]]``, ``[[crossing]]`` and ``[power]`` feed points, took 59 min 58 s
with ``--record`` and ended::

    FAIL  ir           0 of 2 items passed, 3184 s
            fail drop/VDD: 10.277 % (at most 3), 64.7 mV at u_bank0.u_macro (32.325, 120.096)
            fail drop/VSS: 9.7065 % (at most 3), 61.2 mV at u_bank5.u_macro (251.815, 119.712)
    SIGNOFF FAIL conv3d (not signed off): 26 passed; failed: rtl, ir; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

``structure`` and ``crossings`` passed, and ``record`` wrote its first row to
``runs/signoff.csv`` (the sign-off command writes that file; it is not edited by
hand). Its figures, in ns unless marked:

==================  ==========  ==========  ==========
mode, check         SS          TT          FF
==================  ==========  ==========  ==========
func, setup         +0.054      +0.267      +0.343
func, hold          +0.014      +0.014      +0.008
shift, setup        +0.998      +0.996      +0.996
shift, hold         +0.014      +0.014      +0.008
==================  ==========  ==========  ==========

Clock latency 489 ps (mean at the registers), skew 89 ps, port skew 22 ps,
largest clock slew 28 ps; 79,989 placed cells with 13,767 um2 of cell area,
54.7% utilisation, 648,701 um of signal wire, no router marker, 80.0 mW on the
workload at SS. The IR miss is the grid's (next section). The ``rtl`` miss is
synthesis's and stays open.

Power grid
----------

With the feed points of the specification (``make ir-sources``: bumps at a
50 um pitch, VDD and VSS staggered, each feeding the M9 straps of its net under
a 16 um pad), the router's own drop analysis after the tree, at 75 mW (sign-off
measured 80 mW on the workload), gave:

======================================================  ==========  ==========
grid                                                    VDD         VSS
======================================================  ==========  ==========
one strap pair a macro, M8 every 10 rows (run 10)       7.60%       6.83%
three pairs a macro, M8 every 10 rows                   3.52%       4.76%
three pairs a macro, M8 every 6 rows (commit bcbdcff)   3.29%       4.24%
three pairs of 2.0 um straps                            open grid   open grid
======================================================  ==========  ==========

With one pair, the worst points were the bank centres: M8 stops short of the
macros, so a macro's current runs along one M9 strap to the macro's end before
it spreads. With three pairs the worst VDD points are spread over the banks and
the west band, and the worst VSS points lie along the east edge, which the
staggered VSS bumps leave 25 to 40 um from a pad. 2.0 um straps left a supply
shape unconnected (PSM-0069 at the floorplan's supply check). The new grid
routed with no marker; it has not been through sign-off, and its figures are
the router's estimate, not sign-off's. Sign-off read the old grid 1.35 (VDD) and
1.42 (VSS) times higher than this estimate; the two differ in the macros' power (sign-off
takes 5 mW for each bank) and in the M9 resistance. At those ratios the new grid
would read about 4.4% and 6.0%, still over the 3% limit.

Times
-----

On 8 threads: clock tree and repair 46 s, global route and repair 21 s,
detailed route 19 s, fill 2 s, final report and extraction 11 s, GDS merge 22 s.
The clean rebuild from synthesis to GDS took 4 min 11 s; the hand-off views
(three corners) 1 min 30 s.
