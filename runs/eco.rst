Post-route ECO on run 14 (run 15)
=================================

``make eco`` repairs setup, hold, slew and load on the routed database of the
last ``make gds``, with the parasitics extracted from its wires, and routes
again only the nets that the repair touched. It does not remake the layout.
Run 15 is this stage on the database of run 14, the layout that passed the
whole sign-off (record "Sign-off from a clean checkout (run 14)").

The stage
---------

It starts from ``6_final.odb`` rather than ``5_route.odb``. The final database
is the routed one after the flow's finishing (the M8 and M9 resistance values
and the last ``global_connect``), and its DEF is what sign-off and the
hand-off views read. Starting there, the stage needs no second copy of the
finishing, and its figures before the change are those of the signed-off
layout.

The steps, each a session of the router:

- ``flow/eco_timing.tcl`` runs the router's rule check on the start
  database, extracts it with the kit's RC rules, writes the SPEF and reads it
  once for each corner, then reads the functional constraints over the built
  tree and times SS and FF (corners ``slow`` and ``fast``, as the flow names
  them).
- ``flow/eco.tcl`` reads the start database and that SPEF, applies the flow's
  dont-use list, and uses the repair view of the flow's clock tree stage
  (``scan_en`` free, 50 ps more hold at the SRAM inputs). It takes the fill
  out, opens an incremental global route, runs ``repair_design``,
  ``repair_timing -setup`` and ``-hold`` with the margins of
  ``flow/route.mk`` (15 ps each) and ``repair_design`` again, and legalizes
  with every unchanged cell locked. The old fill goes back wherever it clears
  the changed cells and new fill closes the gaps. The wires of every net whose
  pins or cells changed are removed, the incremental route is closed and the
  detailed route runs. The database and DEF are written before any
  extraction, which would drop the router's patches.
- ``flow/eco_timing.tcl`` times the result in a fresh session, as above.
- ``flow/eco_report.py`` compares the two DEFs cell by cell and net by net,
  and the figures before and after, into ``build/conv3d/eco/report.txt``.
  The GDS is merged as the flow merges it, and only when the report passes.

The report fails on any router violation, on more slew, capacitance or fanout
violations than before, on a worse total negative slack, and on a worst slack
that falls below both its value before and the repair margin. Hold repair
spends setup slack by design, so a fall that ends above the margin stands. Run
on run 14 with a plain "no slack worse than before", the stage failed on a
tenth of a picosecond of met slack:

::

    FAIL: setup_slow_wns fell from 40.4 to 40.3 ps

Make then stopped with exit 2 and wrote no GDS.

What it changed
---------------

Run 14 has no violation, so the repair had nothing to mend against the
constraints. In the repair view, 103 ends were under the 15 ps hold margin,
the worst at an SRAM input against its extra 50 ps, and hold repair then
padded every end to the margin:

::

    [INFO RSZ-0046] Found 103 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -4.370 |  -4.370 | u_bank1.u_macro/wd_in[9]
        final |     484 |    3609 |            0 |    +0.6% |  15.026 |   0.000 | u_xbar.bank_hold\[5\]\[2\]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 3609 hold buffers.

Setup repair found nothing to do, and neither pass of ``repair_design`` changed
a cell. The new cells are 3,588 BUFx2 and 21 BUFx4. They drive 3,033 scan
inputs, 491 flip-flop data pins and 123 other cell inputs, so most of them
serve shift-mode hold, which the functional figures below do not show. The
471 resized cells are 466 of the flow's BUFx2 hold cells made BUFx4 and 5 of
its BUFx3 rebuffers made BUFx2.
No cell moved and none was removed. Of the 177,890 fill cells, 172,921 stayed
in place and 9,093 new ones filled the gaps. The detailed route started from
93 violations and had none after its third pass. The stage took 1 min
46 s of wall time on 8 threads, and two runs gave the same DEF.

=============================  ==========  ==========
figure (stage's own timing)    run 14      run 15
=============================  ==========  ==========
setup WNS, SS                  +40.4 ps    +40.3 ps
setup WNS, FF                  +327.3 ps   +329.8 ps
hold WNS, SS                   +24.0 ps    +34.4 ps
hold WNS, FF                   +8.6 ps     +14.0 ps
TNS, setup and hold            0           0
router violations              0           0
slew, load, fanout violations  0           0
cells added, resized, moved    .           3,609, 471, 0
nets added, rerouted           .           3,609, 4,299
=============================  ==========  ==========

We ran the sign-off command on the ECO's DEF and GDS with a scratch
configuration in the build folder (the committed one with the ECO's files and
a ``[frozen]`` table against run 14's DEF), with
``--only frozen,placement,routing,parasitics,slack,electrical``. All six
passed:

::

    PASS  frozen       7 of 7 items passed, 300 s
    PASS  slack        42 of 42 items passed, 447 s
    PASS  routing      6 of 6 items passed, 1060 s
    SIGNOFF PARTIAL conv3d (not signed off): 6 passed; not run: lock, design, bench, ...

==============================  ============  ============
figure (sign-off)               run 14        run 15
==============================  ============  ============
setup, func SS                  +50.401 ps    +50.388 ps
hold, func and shift, FF        +9.857 ps     +13.550 ps
hold, func and shift, SS        +25.723 ps    +32.983 ps
cell area                       13,872 um2    14,149 um2
utilisation                     54.8%         55.2%
signal wire                     654,048 um    656,169 um
vias                            804,948       818,978
nets rerouted (``frozen``)      .             7,895
==============================  ============  ============

The frozen check's counts of cells (3,609 added, 471 resized, none moved or
removed) equal the stage's own. It counts 7,895 nets rerouted, new nets
included, where the stage counts 7,908.

Decision
--------

The ECO stays as ``make eco`` and does not enter ``make gds``. On run 14 it
only moved hold slack that was already met, from +9.9 to +13.6 ps at FF by
sign-off, for 3,609 more cells and 2.0% more cell area, and left setup where
it was. ``make gds`` keeps building the signed-off layout. The stage is for a
routed database that sign-off finds short of slack or over a limit, and for
the chip's late requests below.

On run 16
---------

The stage ran again in the clean clone of run 16 (``make eco`` after ``make
signoff``, 2 min 3 s). It found the same kind of work: hold padding to the
15 ps margin, nothing for setup, slew or load.

::

    cells added                    3731
    cells resized                   286
    cells moved                       0
    nets rerouted                  4100
    PASS: no router violation, no limit worse than before, no slack worse than before or below the repair margin

=============================  ==========  ==========
figure (stage's own timing)    run 16      after ECO
=============================  ==========  ==========
setup WNS, SS                  +52.1 ps    +52.1 ps
setup WNS, FF                  +360.5 ps   +360.5 ps
hold WNS, SS                   +23.9 ps    +30.8 ps
hold WNS, FF                   +8.4 ps     +10.0 ps
TNS, setup and hold            0           0
router violations              0           0
=============================  ==========  ==========

The decision above stands for run 16. Its sign-off passed with +6.4 ps of hold
at FF, and the ECO would add 3,731 cells for 1.6 ps more by the stage's own
timing, so ``make gds`` keeps the signed-off layout and the ECO's database
stays in ``build/conv3d/eco/`` for a later request. The sign-off command was
not run on this ECO database.

Faults found on the way
-----------------------

- The first runs did not apply the flow's dont-use list, and 4,691 of the
  4,696 hold cells were HB1xp67 delay cells, which the flow bars (``*xp*``). The stage
  now takes the list from the Makefile.
- In those runs a hold cell at the driver end of a 286 um wire to an SRAM
  input broke both the slew and the load limit (902 ps against 320). Hold
  repair does not hold its own cells to the limits, so ``repair_design`` runs
  once more after it. On run 15 that pass changed nothing.
- Taking all fill out and placing it anew changed the fill mix over the whole
  die. The old fill now goes back in place.

Checks of the stage
-------------------

The report script was seen to fail on bad input. Summaries edited to 2 router
violations, FF hold of 7.9 ps, SS setup of 14.9 ps, a setup TNS of -0.1 ps or
one capacitance violation each gave exit 1 with its FAIL line, and a summary
with a figure missing or an unparsed line, or a DEF without components, ended
it with a message and exit 1. The router's rule check counted 15 markers on a
copy of the ECO database with one hold cell shifted by three sites and not
rerouted, so a zero count is a real count.

What was not checked
--------------------

- The fallback for DRT-1231 (a pin without access point), which removes every
  signal wire and routes again on the kept guides, never ran: the detailed
  route did not stop.
- The stage times the functional mode at SS and FF only. Shift mode and TT
  came from the sign-off run above.
- The stage's own extraction reads 10 ps less setup slack at SS and 1.3 ps
  less hold at FF than sign-off's. It errs on the safe side in both, but its
  figures are not sign-off's.
- Sign-off's decks, LVS, power, drop, equivalence and gate-level simulation
  were not run on the ECO's result. The frozen check found only buffers and
  sizes changed in the logic.
- The SRAM timing views are typical only, so every slack here is an estimate.

Late requests from the chip
---------------------------

No request has come yet. When one does, the frozen design's RTL and scripts
stay as they are, so that ``make gds`` still rebuilds the frozen database, and
the request is applied as follows.

- The change is a patch in ``eco/`` against the RTL and the tests that show
  it. Make applies it with ``patch -p1`` to a copy of the checkout in the build
  folder, never to ``rtl/``, and runs the bench there.
- The patched copy is synthesized. No tool computes a functional patch, so a
  script in ``eco/`` copies the fan-in cones of the changed registers from that
  netlist into a copy of the routed database (register names match, gate and
  net names do not) and sweeps the gates left dead. The post-route stage of
  ``make eco`` then repairs, routes and checks that database with the same
  pass rule.
- The request gets a sign-off configuration of its own (for example
  ``signoff/conv3d_NAME.toml``, named ``conv3d-NAME``) that includes the same
  limits file. Its ``[files]`` name the patched copy's netlist and the ECO's
  DEF and GDS. Its ``[frozen]`` table starts from the frozen design's DEF and
  keeps ports, pins, pin order, outline, placement and the clock tree (and
  the base layers for a metal-only change), with each cell that the request
  adds or removes listed under ``except`` with its reason. The request's own
  targets stand as its ``[[goal]]`` rows.
- ``make signoff`` runs that configuration with the block's own, and its
  misses go to the pending list like any other.
