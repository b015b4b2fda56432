Mend in the 850 MHz levels (runs 42 to 44)
==========================================

Runs 40 and 41 laid out the grade and the derivative with the mend of the
reset crossings, while the block (level conv3d, revision 1) and the ECO to
revision 2 (conv3d-eco) kept the faults. Here the block takes the same mend
through ``eco/reset_crossings_rev1.patch`` and is laid out again by the 1.0
flow, and the ECO starts from that database and ends at the mended revision
2.

Run 42: trial in the working tree
---------------------------------

``make gds`` built the mended revision 1 in the working tree at commit
c2ef793. Synthesis gave 59,309 cells and 18,100 registers (59,595 for the
frozen RTL), and the flow took about 12 minutes to the GDS with no router
marker. ``signoff run --only timing`` on that database passed all 8 timing
checks:

========================  ==================  ===================
figure                    released 1.0 (16)   mended block (42)
========================  ==================  ===================
setup WNS, SS             +61.1 ps            +69.5 ps
hold WNS, worst corner    +6.4 ps (FF)        +12.6 ps (FF)
port skew, clk, SS        18.6 ps             19.7 ps
drop, centred, VDD/VSS    2.71%, 2.56%        2.71%, 2.56%
SRAM input hold, FF       44.3 ps (fails)     51.6 ps (passes)
========================  ==================  ===================

The drop is the ``--only ir`` run's, and the SRAM input hold that of ``make
macro-hold``, whose 50 ps margin the released layout missed on two inputs.

``make eco-1.1`` then ran the ECO from that database to the mended revision
2. Both ends carry the mend, so the comparison of the two syntheses found
only the change of release 1.1: the two read-data bits of the ID differing,
two more fed by new registers, and eight new registers, with no point left
undecided. The stage copied 200 cells (192 gates and 8 flops), removed 23
and rerouted 283 nets, moved no cell, and its own extraction read::

   setup WNS SS            51.6      51.6
   hold WNS SS             11.6      11.7
   hold WNS FF             12.6      12.5
   PASS: no router violation, no limit worse than before, no total negative
   slack worse than before, no worst slack below zero

``signoff run --only equiv,rtl,frozen,goals,crossings`` on the ECO's database
passed equiv (6 of 6), crossings (9 of 9), frozen (7 of 7) and rtl (7 of 7,
with 465 of 54,919 compare points on 20,000 random cycles). Of the goals, the
ECO's four passed (0 moved, 200 added, 23 removed, and 506 nets rerouted by
the sign-off's count), and the three that read the bench and the die had no
figure in a run of these checks alone, so the run ended FAIL.

Run 43: stopped
---------------

``make signoff`` in a fresh clone of commit 1f78f8d lost the derivative's
lane in its first second. The grade's and the derivative's lanes checked the
stamp of the revision 2 copy at the same moment, one truncated the shared
words file while the other summed it, and both took the copy for changed::

   rev2_src: inputs changed
   Reversed (or previously applied) patch detected!  Assume -R? [n]
   signoff: eco-1.3 failed

The run was stopped. Commit 0f3230c gives each make a words file of its
own, and six makes of the three copies side by side then left them as they
were.

Run 44: make signoff at commit 0f3230c
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
0f3230c under the project's parent folder, with an empty build folder, so
the lock was compared. The lanes took 10,133 s with at most 43.8 GB of
memory in use, and all 33 steps passed::

   SIGNOFF PASS conv3d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS conv3d_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS conv3d_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS conv3d-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 33 passed, 0 failed

==============  ==============  ========  =========  ========  =======
level           final DEF       setup SS  hold       power     drop
==============  ==============  ========  =========  ========  =======
conv3d          0d5b867394e1    +69.5 ps  +12.6 ps   79.9 mW   2.71%
conv3d-eco      7dc321f4b6f5    +69.5 ps  +12.6 ps   79.9 mW   2.71%
conv3d_1g       040405a5f429    +21.6 ps  +15.2 ps   93.0 mW   1.26%
conv3d_compact  12cb490afef2    +33.9 ps  +14.5 ps   80.2 mW   2.12%
==============  ==============  ========  =========  ========  =======

The block's and the ECO's DEFs equal those of run 42, and the grade's and
the derivative's those of runs 40 and 41, whose figures they read again.
The ECO's goals read 0 cells moved, 200 added, 23 removed and 506 nets
rerouted. The record wrote the figures of all four levels to
``runs/signoff.csv``.

The block's drop at the nine bump alignments ran in the working tree on the
same DEF (``make ir-alignments`` with all nine): every one passed, the worst
2.92% on VSS a quarter pitch each way, and 2.89% at the worst of the six of
release 1.0 (VSS, a quarter pitch north). ``make macro-hold`` passed there,
worst 51.6 ps at FF on u_bank0's wd_in[18].

The hand-offs of all four levels were written in the clone after the
sign-off, each with its IR report. A first start of the block's hand-off
was given a thread count of 4, which changed the words of the floorplan and
placement stamps, so the flow ran floorplan and placement again. It was
stopped; both had come out byte for byte as before (same database sums),
and they were run once more at 8 threads, so the routed database was never
touched. ``make check-views`` then failed on the released layout's list
(apb\_ setup 12.9 ps less at FF, not listed, and rows that now differ by
under 5 ps). Commit 343b2ba lists the mended layout's differences from the
timer's own reconvergence credit, and the block's and the ECO's checks
passed with it; the grade's and the derivative's passed on their own lists.

Not run: the ECO's drop at other bump alignments, and the 16-alignment
estimate sweep of 1.0 on the mended block.
