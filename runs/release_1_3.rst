Release 1.3 (runs 31 to 38)
===========================

Run 31: two sign-offs side by side
----------------------------------

Run 31 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit 2668a39, with the build folder empty and nothing else started by hand
at first. ``make -n signoff`` in that clone had printed the one line of the
recipe and left the build folder empty.

The three lanes built as planned. In 17 minutes the base lane had rebuilt
release 1.0, whose final DEF was byte for byte that of run 16 (sha256
f4b6b774ed51), and the grade's and the derivative's lanes had rebuilt their
layouts: the grade's signed-off DEF was byte for byte that of run 25
(a0f6f9f7d156), and the derivative's was byte for byte that of run 30
(d53278d5513e).

The lanes then started two whole sign-offs side by side, conv3d and
conv3d_1g, as ``SIGNOFF_SLOTS=2`` allowed. The machine's memory in use rose
from 17 GB to 43 GB within ten minutes, and the kernel killed both sign-off
processes (13.3 GB and 9.8 GB resident). It later killed the sign-off of
conv3d_compact (9.5 GB), which had taken the free slot, and the router of
the 1.1 ECO stage. The own steps that ran (scan shift, four-state reset,
floorplan and scan check, Vt mix, clock report, SRAM input hold and spare
report on the 1.0, grade and derivative databases) passed, but no sign-off
verdict came out of the run and the 1.1 ECO was not rebuilt. Memory in use
peaked at 48.3 GB. The run was stopped after 60 minutes. An unrelated
rebuild of the derivative in another folder, started 40 minutes in, added
to the last two kills but not to the first two.

A whole sign-off of this block takes up to about 20 GB, most of it in the
sign-off command's own process (8.8 to 13.3 GB) and in the router during
its timing (6.4 GB), so two of them do not fit beside the layouts on this
machine. ``flow/signoff.sh`` now lets one sign-off run at a time by default
(``SIGNOFF_SLOTS=1``), while the layouts and the own steps still run side by
side. The drop at the other alignments of the derivative no longer takes a
slot, and runs four alignments at a time (about 2.6 GB each).

Runs 33 and 34
--------------

Run 33 was the same command in a fresh clone of commit 593ff35, with one
sign-off at a time. It signed off conv3d (SIGNOFF PASS, 29 checks passed)
in about 30 minutes, and was then stopped: CI on the same commit had failed
the derivative's floorplan and scan check, which compared the derivative's
pins with 1.0's routed DEF, which CI does not build (14 of 15 steps
passed). 1.0's pins are placed at its floorplan and stay, so commit a0ad7fb
makes that check read 1.0's placed DEF, and CI runs it once its four lanes
have ended.

Run 34, in a fresh clone of commit a0ad7fb, ended with a restart of the
machine, which also emptied the build folders, before any sign-off verdict
had been recorded outside them.

Run 35: the four levels from a clean checkout
---------------------------------------------

Run 35 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit a0ad7fb, again with the build folder empty. The lanes rebuilt the
four layouts in under three minutes, each final DEF byte for byte that of
its run: 1.0 f4b6b774ed51 (run 16), the grade a0f6f9f7d156 (run 25) and the
derivative d53278d5513e (run 30). The whole sign-offs then ran one at a
time, in the order in which they took the slot:

==============  ======================================================  =========
level           verdict                                                 time
==============  ======================================================  =========
conv3d          SIGNOFF PASS, 29 passed                                 29 min
conv3d_1g       SIGNOFF PASS, 30 passed                                 34 min
conv3d_compact  SIGNOFF FAIL, 29 passed, record failed                  34 min
conv3d-eco      stopped after a minute, no verdict                      -
==============  ======================================================  =========

The derivative's record check failed with "runs/signoff.csv has no row for
conv3d_compact: run once with --record, and commit it": its earlier whole
sign-offs with the record (runs 32 and 34) had been lost. Every other check
of the derivative passed, among them goals (exactly 49,780 cycles, the
slot), frozen (0 changes in ports and pin order), slack (setup +29.7 ps at
SS, hold +15.0 ps at FF), ir (1.89% VDD, 2.13% VSS centred), drc, lvs,
gatesim, coverage and mutants. The 1.1 ECO's sign-off was stopped at once
so that the derivative's record run could have the sign-off slot; the ECO's
own steps ran on.

The own steps of the derivative passed: scan shift (8 chains, 18,096
flops), four-state reset, Vt mix (0 SLVT, LVT 4.14% of logic cells, TT
leakage 0.830 of 1.0's), floorplan and scan check (70.2% placed, 70.3% with
the spare cells, every pin on its 1.0 edge in 1.0's order, supply wires only
on M1, M2, M8 and M9), clock report, SRAM input hold (+74.7 ps at FF, u_bank7
addr_in[10]), spare report (846 spares in 47 groups, 1.00% of 84,381 logic
cells, at most 28.2 um) and the drop at the eight other alignments (worst
2.22% on VDD half a pitch east, runs record of the derivative). The own
steps of 1.0 and of the grade passed too: 31 steps passed and 2 failed, the
derivative's sign-off and the stopped ECO sign-off.

``make signoff`` took 2 h 25 min, with at most 45.5 GB of the machine's
memory in use, while the record run below ran beside its last hour. The
flow's own final report of each layout prints a drop of 7% to 14% with its
default feed and settings (for the derivative with a warning that part of
the tag macro's and the banks' pin metal is joined to no wire); those lines
are not the sign-off's figures, which feed the grid at the bump points.

Run 36: the derivative's record
-------------------------------

``signoff run signoff/conv3d_compact.toml --record`` on run 35's database of
the derivative, with its own output folder, gave SIGNOFF PASS (29 passed;
antenna, rebuilt, levels, faults and record not applicable),
with the same figures as run 35; it took 42 minutes beside the derivative's
other alignments. Its row in ``runs/signoff.csv`` was
committed as 58f3ab6.

Run 37
------

Run 37, in a fresh clone of commit 58f3ab6, was stopped after eight minutes,
during the layouts, when the hand-off of run 35's database, tried in the
clone of run 35, failed ``make check-views-1.3``: the derivative's view
check read 1.0's list of known differences, seven checks of port groups
at SS and FF that differ by over 5 ps in 1.0 but by 0.7 to 3.7 ps in the
derivative, and a listed difference that does not appear fails the check. Commit 0bd7166 gives the
derivative its own list, which is empty; ``make check-views-1.3`` then
passed on the same views at SS and FF, and ``handoff-1.1``, ``handoff-1.2``,
``check-views`` and the view checks of 1.1 and 1.2 passed in that clone too.

Run 38: the release run
-----------------------

Run 38 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit 0bd7166 with the build folder empty; ``make -n signoff`` there printed
the one recipe and left the folder empty. The lanes rebuilt the four
layouts, each final DEF byte for byte that of its run: 1.0 f4b6b774ed51
(run 16), the 1.1 ECO 1bfdfcbf2c48 (run 18), the grade a0f6f9f7d156 (run 25)
and the derivative d53278d5513e (run 30).

==============  ======================================================  =========
level           verdict                                                 time
==============  ======================================================  =========
conv3d          SIGNOFF PASS, 29 passed                                 33 min
conv3d_1g       SIGNOFF PASS, 30 passed                                 39 min
conv3d_compact  SIGNOFF PASS, 30 passed (record included)               34 min
conv3d-eco      killed for want of memory, no verdict                   -
==============  ======================================================  =========

The derivative's figures equal run 35's in every figure but the
simulator's run time. Its own steps passed again, with the same figures:
scan shift, four-state reset, Vt mix, floorplan and scan check, clock
report, SRAM input hold, spare report and the eight other alignments. The
own steps of 1.0, the 1.1 ECO and the grade passed too: 32 steps passed and
1 failed, the ECO's sign-off.

The ECO's sign-off was killed by the kernel 285 s in, with 44.8 GB of the
machine's memory in use: beside it ran the derivative's four alignments, as
planned, and ``make handoff-1.3`` with ``make check-views-1.3``, which were
started by hand in the same clone once the derivative's sign-off had passed.
That hand-off is not part of ``make signoff``, and nothing should run beside
a release run. ``make signoff`` took 2 h 25 min (8,682 s in the lanes), with
at most 44.8 GB of memory in use, at the kill.

Run 39: the 1.1 ECO's sign-off alone
------------------------------------

``signoff run signoff/conv3d_eco.toml --release``, in run 38's clone on the
ECO database that run 38 had rebuilt, with nothing else running, gave
SIGNOFF PASS (30 passed; antenna, rebuilt, levels and faults not
applicable) in 36 minutes, with at most 15.7 GB resident in one process.
Its figures equal run 19's: setup +61.1 ps at SS, hold +6.3 ps at FF, 54.7%
utilisation; the record check passed against the committed row.

Hand-off
--------

In run 38's clone, after run 39, ``make handoff RUN=38``, ``handoff-1.1``,
``handoff-1.2`` and ``handoff-1.3`` wrote the views of the four levels, with
manifests that name commit 0bd7166, a clean tree, the release and run 38.
The LEF comparisons passed: the 1.1 abstract's 241 pins equal 1.0's, the
grade's too with supply pins on M9, and the derivative's 241 pins have 1.0's
names, directions, uses and layers, and every signal pin 1.0's edge and
order (66 west, 102 north, 71 east). ``make check-views``,
``check-views-1.1``, ``check-views-1.2`` and ``check-views-1.3`` passed at
SS and FF; the derivative's views read every port group within 5 ps of the
routed block.

The hand-offs of the grade and the derivative at commit 0bd7166 have no IR
report: the report script took the first DEF among the sign-off run's
inputs, which for these two levels is 1.0's DEF, read by their frozen
tables, and so declined ("read another DEF"). The hand-off of release 1.2
had the same gap. Commit 73542eb looks the DEF up by its path; ``make
handoff-1.3`` at that commit, in the same clone, added the derivative's IR
report (1.89% VDD, 2.13% VSS centred) as seven more files; the other 18
files of the hand-off are byte for byte those written at 0bd7166.

Sign-off excerpts
-----------------

The check lines of the derivative's sign-off in run 38 and the verdicts of
runs 38 and 39, as the sign-off command printed them (notes left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  bench        12 of 12 items passed, 87 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  macros       11 of 11 items passed, 146 s
    PASS  crossings    9 of 9 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 237 s
    PASS  corners      11 of 11 items passed, 253 s
    PASS  slack        42 of 42 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  frozen       2 of 2 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  exceptions   3 of 3 items passed, 575 s
    PASS  clocks       16 of 16 items passed, 575 s
    PASS  constrained  19 of 19 items passed, 575 s
    PASS  sdc          21 of 21 items passed, 575 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  power        4 of 4 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1643 s
    PASS  rtl          7 of 7 items passed, 1647 s
    PASS  ir           2 of 2 items passed, 1727 s
    PASS  gatesim      16 of 16 items passed, 2069 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS conv3d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS conv3d_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS conv3d_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS conv3d-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
