Release 1.1 (run 19)
====================

Release 1.1 is commit 82cdda0, tagged ``v1.1``. We cloned it afresh beside the
lock folder and ran, one after the other and with 8 threads:

===========================================  ==========  ====  ========================================
command                                      wall time   exit  result
===========================================  ==========  ====  ========================================
``make signoff SIGNOFF_ARGS=--release``      2 h 44 min  0     SIGNOFF PASS for conv3d and conv3d-eco,
                                                               own steps 13 of 13
``make handoff RUN=19``                      2 min 17 s  0     the 1.0 views and manifest
``make handoff-1.1 RUN=19``                  2 min 36 s  0     the 1.1 views, manifest and pin
                                                               comparison
``make check-views``                         3 s         0     PASS at SS and FF
``make check-views-1.1``                     8 s         0     PASS at SS and FF
===========================================  ==========  ====  ========================================

``make signoff`` cleaned the build folder, rebuilt 1.0 from synthesis to the
merged GDS, signed it off with ``--release`` and ran its five own steps. It
then ran the ECO stage on that database, signed the ECO off with the
configuration ``signoff/conv3d_eco.toml`` and ``--release``, and ran the five
own steps on the ECO database. The final DEFs are byte for byte those of runs
16 and 18 (sha256 f4b6b774ed51 for 1.0, 1bfdfcbf2c48 for 1.1). A CI trial of
the same commit ran beside it for the first 19 minutes and passed its nine
steps, and the sign-off command's mutant check ran two more draws on the
patched copy beside it (doc/verification.rst, Draws 2 and 3 on release 1.1).

Verdicts
--------

::

    SIGNOFF PASS conv3d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS conv3d-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 13 passed, 0 failed

Both reports are marked as release runs, so nothing may stand open. ``record``
found the 19 recorded figures of each configuration again. The edge run's
gate simulation, which had no verdict within the time-out in run 18, passed
on both netlists (``gatesim 16 of 16 items passed``).

Excerpts of conv3d-eco
----------------------

::

    PASS  frozen       7 of 7 items passed, 864 s
            note: placement: frozen.except allows 24 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 1710 s
    PASS  rtl          7 of 7 items passed, 4195 s
            note: not a full proof: 464 of 54904 compare points rest on 20000 random cycles
    PASS  gatesim      16 of 16 items passed, 3703 s
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  drc          3 of 3 items passed, 3729 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others

==================================  ==============  ==============
figure                              conv3d (1.0)    conv3d-eco
==================================  ==============  ==============
setup, SS (ps)                      +61.1           +61.1
hold, FF (ps)                       +6.4            +6.3
port skew, clk SS (ps)              18.6            19.1
power, workload, SS (mW)            79.93           79.92
static IR drop, VDD                 2.71%           2.71%
cells at synthesis                  59,595          59,505
registers                           18,095          18,104
placed cells                        79,667          79,846
cells added, removed, moved         -               203, 24, 0
nets rerouted                       -               388
mutants, all and control            28/30, 19/20    28/30, 19/20
==================================  ==============  ==============

The own steps on the ECO database gave the chain lengths of the integration
notes (chains 0 to 4 of 2,551 flops, chain 5 of 2,555, chain 6 of 2,550 and
chain 7 of 235) and these clock figures:

::

    clock  corner sinks       pins      min     mean      max  max-min
    clk    SS     registers  17864    461.8    486.7    538.6     76.8
    pclk   SS     registers    239    277.6    282.5    287.9     10.3
    clk    FF     registers  17864    249.2    265.6    305.2     56.0
    pclk   FF     registers    239    148.3    152.9    156.1      7.8

Hand-off
--------

``make handoff-1.1`` wrote the 1.1 folder with the same contents as 1.0's.
Its manifest header reads::

    # commit	82cdda09b7a3bc6ff3ccc28a7918f84b1846f29f
    # tree	clean
    # release	1.1
    # run	19
    # layout	conv3d.def sha256 1bfdfcbf2c4873761f6d7ee7ca5a7862490c5e5aae6eab8c703f4e7d3319013c

The pin comparison against the 1.0 abstract of the same run reads::

    build/conv3d/handoff/conv3d.lef: 241 pins, 24887 shapes
    build/eco-1.1/handoff/conv3d.lef: 241 pins
    PASS: every pin has the same name, direction, use, layers and shapes

``make check-views-1.1`` read the 1.1 abstract and each corner's Liberty in a
top of the ports and passed at SS and FF, with the same three listed
differences over 5 ps as 1.0 (``runs/handoff_views.rst``)::

    check_views: PASS, FF func, 4 port groups, differences over 5 ps: 3

What was not run, and what was lost
-----------------------------------

- The DRC deck ran on one draw of 173 of the 864 windows for each
  configuration, LVS traced metal to the cells' pins, and the SRAM timing
  views are typical only, as for runs 16 to 18.
- The second sign-off configuration (bump alignments) and ``make eco`` did not
  run on this build.
- After the hand-off, a dry run of make on the ``signoff`` target in the same
  clone started a sign-off run of conv3d, which emptied that configuration's
  report folder before it was stopped, and removed the flow's work folders.
  The figures above for conv3d come from the release run's log, which holds
  every check's line; the conv3d-eco report and the hand-off folder of 1.1
  were kept.

After the release
-----------------

The commit after the release, a5b8154, adds the slow-clock read-back to the
apb run of the 1.1 bench. It changes no RTL. Run 20 is ``make gds eco-1.1``
and ``signoff run signoff/conv3d_eco.toml --record`` in a fresh clone of that
commit, then the five own steps on the ECO database (74 min in all, 8
threads). Both final DEFs were again byte for byte those above, and::

    SIGNOFF PASS conv3d-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record was not applicable because the run wrote its 17 figures, which equal
run 18's, so ``runs/signoff.csv`` did not change. The eight bench runs took
22.7 s together, coverage stayed at 100% of lines and 99.5% of branches, and
the default mutant draw caught 28 of 30 and 19 of 20 with the three survivors
of 1.0. The own steps passed. The conv3d configuration did not run again,
since none of its inputs changed.
