Mend of the reset crossings (runs 40 and 41)
============================================

Trial in the working tree
-------------------------

The mend (``eco/reset_crossings.patch``, design review P1 to P3) was first
laid out in the working tree for all three levels of revision 2. The grade
and the derivative ran their own flows from the mended copy, and the 1.1 ECO
ran on the 1.0 database. The flows' own post-route figures (functional mode,
extracted, ps):

=================  ==============  ==============  ===============
figure             1.1 ECO         grade           derivative
=================  ==============  ==============  ===============
setup WNS, SS      +52.1           +28.5           +24.0
hold WNS, FF       +8.4            +15.5           +15.3
router markers     0               0               0
=================  ==============  ==============  ===============

The ECO comparison first stopped on a list of differing points cut short,
since it read them from the comparison's log line, which names four
(commit 70ed73d reads the report). It then copied 332 cells and removed 102.
A ``--only`` sign-off of the derivative's crossings and timing passed, with
setup +35.2 ps at SS and hold +12.2 ps at FF.

Run 40: make signoff at commit d49aa83
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit d49aa83
with an empty build folder. The clone stood outside the project's parent
folder, so the lock check had no lock folder to compare and was not
applicable; ``signoff lock`` in the project passed on the same locked files.
The lanes rebuilt 1.0 byte for byte (f4b6b774ed51), and the grade and the
derivative as in the working tree (040405a5f429 and 8dc22d519bb4).

==============  ===================================================  =========
level           verdict                                              time
==============  ===================================================  =========
conv3d          SIGNOFF PASS, 27 passed                              32 min
conv3d_compact  SIGNOFF PASS, 28 passed                              48 min
conv3d_1g       SIGNOFF PASS, 28 passed                              54 min
conv3d-eco      stopped 5 s in, no verdict                           -
==============  ===================================================  =========

The grade's and the derivative's sign-offs take longer than at release 1.3,
because gate simulation now runs eleven bench runs on both netlists (2,936 s
for the grade). The times are the longest check of each, which run side by
side. The grade passed setup by +21.6 ps at SS (chg_valid into
its port register) and hold by +15.2 ps at FF. Of the 33 steps, 31 passed.
The two that failed:

- The derivative's spare report: the mended layout had logic cells on the
  routed database in bin (1, 3), where no group stood, because groups were
  made only in bins that held logic cells at global placement (44 groups,
  836 spares, 0.98% of the logic cells)::

     FAIL  1 bins with logic cells and no group, such as (column, row) (1, 3)

- The 1.1 ECO's sign-off, stopped by hand, because the ECO was found wrong
  while the run went on (below).

The lanes took 8,299 s, with at most 40.9 GB of memory in use. The
grade's verdict::

   PASS  gatesim      22 of 22 items passed, 2936 s
   SIGNOFF PASS conv3d_1g: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 1.1 ECO of the mended RTL
-----------------------------

Run 40's ECO copied 324 cells and removed 89, fewer than the trial, because
its comparison of the two syntheses found 92 differing registers, not 94: it
missed the two read-data bits that carry the ID. That comparison ends without
a verdict, since the new registers have no partner, and its diagnosis lists
the points it happens to find (92 found, 18,644 undecided). The ECO's own
netlist, compared with the new synthesis with every register paired, still
differed in the status crossing's 46 held and 46 snapshot registers. The
mend changes the enables of their clock gates, and the functional ECO copies
only the data cones of changed registers onto their existing clock leaves.

A clock-gate ECO on the 1.0 database was not attempted. Commit 21c91c9 keeps
the 1.1 copy as released and builds the grade and the derivative from a
mended copy of their own. ``make eco-1.1`` again gives the released DEF,
1bfdfcbf2c48, byte for byte, with 203 cells copied and 24 removed.

Spare groups
------------

Commit 024566f gives every bin with free rows a group, whether or not it held
logic cells at global placement. The derivative then has 48 groups of 17
cells and a tie: 816 spare cells, 0.95% of the 85,701 routed logic cells, the
farthest logic cell 25.9 um from a spare gate.

Run 41: the derivative at commit 438e6af
----------------------------------------

Run 41 ran in a fresh clone of commit 438e6af beside the project, with an
empty build folder: ``make gds eco-1.3``, then ``signoff run
signoff/conv3d_compact.toml --record``, then the derivative's eight own
steps. 1.0's DEF was again f4b6b774ed51, and the derivative's was
12cb490afef2, byte for byte that of the working tree. The sign-off gave
**SIGNOFF PASS** for conv3d_compact, 29 checks passed with the lock compared
(antenna, rebuilt, levels, faults and record not applicable), and wrote the
derivative's row of ``runs/signoff.csv``. The last lines of its log::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  ir           2 of 2 items passed, 2236 s
   PASS  drc          3 of 3 items passed, 2245 s
   PASS  gatesim      22 of 22 items passed, 2410 s
   PASS  rtl          7 of 7 items passed, 2490 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS conv3d_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own steps: scan shift (8 chains, 18,100
flops), four-state reset, Vt mix, floorplan and scan check, clock report,
SRAM input hold, spare report and the drop at the eight other alignments
all passed.

=================================  ===============  ===============
figure                             run 35           run 41
=================================  ===============  ===============
setup, SS                          +29.7 ps         +33.9 ps
hold, FF                           +15.0 ps         +14.5 ps
port skew, clk                     22.1 ps          40.1 ps
clk insertion, SS and FF           470, 250 ps      487, 262 ps
clk register skew, SS and FF       78.8, 58.3 ps    165.2, 83.6 ps
power, workload, SS                80.0 mW          80.2 mW
drop, centred, VDD and VSS         1.89%, 2.13%     1.89%, 2.12%
worst of nine alignments           2.22%            2.22% (VDD)
SRAM input hold, FF                +74.7 ps         +75.2 ps
spare cells, groups, share         846, 47, 1.00%   816, 48, 0.95%
LVT share of logic cells           4.14%            4.13%
utilisation, routed                73.93%           74.30%
synthesized cells (size check)     59,433           59,468
=================================  ===============  ===============

The mend adds 35 cells to the synthesis. The register skew at SS doubled: a
few clk registers arrive up to 627 ps against a mean of 487 ps, while the
port registers keep within 40 ps of their mean, under the 58.8 ps limit.
Its cause was not looked into.

Grade: released and mended
--------------------------

The grade's own steps in run 40 passed: scan shift (8 chains, 18,101
flops), four-state reset, floorplan and scan check, Vt mix, clock report and
SRAM input hold. Its drop at the eight other alignments ran in the working
tree on the same DEF.

=================================  ===============  ===============
figure                             run 25           run 40
=================================  ===============  ===============
setup, SS                          +35.5 ps         +21.6 ps
hold, FF                           +14.7 ps         +15.2 ps
port skew, clk                     15.0 ps          14.0 ps
clk insertion, SS and FF           353, 209 ps      365, 214 ps
clk register skew, SS and FF       60.8, 27.2 ps    56.1, 38.1 ps
power, workload, SS                93.0 mW          93.0 mW
drop, centred, VDD and VSS         0.89%, 1.49%     0.89%, 1.26%
worst of nine alignments           1.57% (VSS)      1.35% (VSS)
SRAM input hold, FF                +73.2 ps         +66.4 ps
LVT share of logic cells           9.54%            9.70%
synthesized cells                  60,964           61,068
=================================  ===============  ===============

The grade's worst setup path now starts at chg_valid and ends at its port
register, inside the 410 ps input budget with 21.6 ps to spare.

Hand-off
--------

In the working tree, whose grade and derivative DEFs are byte for byte those
of runs 40 and 41, ``make handoff``, ``handoff-1.2`` and ``handoff-1.3``
wrote the views, and the pin comparisons with 1.0 passed. They were written
again once the records were committed, so that each manifest names a clean
tree at that commit.
``make check-views-1.2`` and ``check-views-1.3`` failed at first on apb\_
setup, where the views read 7 and 17 ps less than the block at SS, for the
pclk tree's reconvergence credit, as 1.0's list gives; with those groups
listed both passed. The hand-offs carry no IR report, since no sign-off ran
in that tree.

Not run
-------

- A whole ``make signoff`` of the final commit.
- A sign-off of the 1.1 ECO at this commit; its DEF is that of run 39.
- Seeds other than the default for the mutant and DRC draws on the mended
  layouts.
