Release 1.2 (run 26)
====================

Release 1.2 is commit 8cfc3dc, tagged ``v1.2``. It adds the 1 GHz grade of
revision 2 (level conv3d_1g) to releases 1.0 and 1.1, which it keeps as they
are. We cloned the commit afresh beside the lock folder, with an empty build
folder, and ran, one after the other and with 8 threads on 9 of the
machine's 15 cores:

===========================================  ===========  ====  ==========================================
command                                      wall time    exit  result
===========================================  ===========  ====  ==========================================
``make signoff SIGNOFF_ARGS=--release``      5 h 8 min    0     SIGNOFF PASS for conv3d, conv3d-eco and
                                                                conv3d_1g, own steps 20 of 20
``make handoff RUN=26``                      1 min 38 s   0     the 1.0 views and manifest
``make check-views``                         1 s          0     PASS at SS and FF
``make handoff-1.1 RUN=26``                  1 min 34 s   0     the 1.1 views, manifest and pin
                                                                comparison
``make check-views-1.1``                     3 s          0     PASS at SS and FF
``make handoff-1.2 RUN=26``                  1 min 35 s   0     the grade's views, manifest and pin
                                                                comparison
``make check-views-1.2``                     1 s          0     PASS at SS and FF
===========================================  ===========  ====  ==========================================

``make signoff`` (``flow/signoff.sh``) cleaned both build folders, rebuilt
1.0 from synthesis to the merged GDS, signed it off with ``--release`` and
ran its five own steps; it then ran the ECO stage of release 1.1 on that
database, signed the ECO off and ran its five own steps; last it synthesized
the grade from the patched copy at 1.000 ns, laid it out with its own
settings, ran its post-route ECO with the Vt stage, signed it off and ran its
five own steps. The hand-off of 1.0 and 1.1 ran on cores of their own once
each sign-off had written its report, while ``make signoff`` went on.

The three final DEFs are byte for byte those of the earlier runs:

==========  ====================================  ================  ==============
level       final DEF                             sha256            as run
==========  ====================================  ================  ==============
conv3d      ``build/conv3d/final/conv3d.def``     f4b6b774ed51      16, 17, 19
conv3d-eco  ``build/eco-1.1/final/conv3d.def``    1bfdfcbf2c48      18, 19, 20
conv3d_1g   ``build/conv3d_1g/eco/conv3d.def``    a0f6f9f7d156      25
==========  ====================================  ================  ==============

An earlier start of the same run, on the same commit, was cut off when the
machine was shut down during the conv3d-eco sign-off; it had passed conv3d
and given the same 1.0 and 1.1 DEFs. Its folder was lost with the machine,
and this run started again from a fresh clone.

Verdicts
--------

::

    SIGNOFF PASS conv3d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS conv3d-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS conv3d_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 20 passed, 0 failed

All three reports are marked as release runs, so nothing may stand open.
``record`` found the recorded figures of each configuration in
``runs/signoff.csv`` again; the grade's were written by run 25.

==================================  ==============  ==============  ==============
figure                              conv3d (1.0)    conv3d-eco      conv3d_1g
==================================  ==============  ==============  ==============
clk period, SS                      1.176 ns        1.176 ns        1.000 ns
setup, SS (ps)                      +61.1           +61.1           +35.5
hold, worst over corners (ps)       +6.4 (FF)       +6.3 (FF)       +14.7 (FF)
port skew, clk (ps)                 18.6            19.1            15.0
power, workload, SS (mW)            79.93           79.92           92.97
static IR drop, VDD, centred        2.71%           2.71%           0.89%
static IR drop, VSS, centred        2.56%           2.56%           1.49%
cells at synthesis                  59,595          59,505          60,964
registers                           18,095          18,104          18,106
placed cells                        79,667          79,846          82,043
utilisation                         54.7%           54.7%           54.8%
lines, branches covered             100%, 99.5%     100%, 99.5%     100%, 99.5%
mutants, all and control            28/30, 19/20    28/30, 19/20    28/30, 19/20
convolution time, turnaround        49,780, 2       49,780, 2       49,780, 2
==================================  ==============  ==============  ==============

The machine's other 6 cores ran a CI trial, the grade's ir alignment runs
and the 1.0 and 1.1 hand-offs during the run, so the sign-offs took longer than in earlier
runs: conv3d 72 minutes, conv3d-eco 97 and conv3d_1g 112, where the grade's
gate simulation (6,612 s), DRC windows (6,423 s) and ir check (6,307 s) ran
longest.

Own steps
---------

``flow/signoff.sh`` counted 20 steps: the three sign-offs, the two builds
(``eco-1.1``, ``eco-1.2``) and the five own steps on each database::

    SCAN SHIFT PASS: 8 chains, 18087 flops           (1.0)
    SCAN SHIFT PASS: 8 chains, 18095 flops           (1.1)
    SCAN SHIFT PASS: 8 chains, 18098 flops           (grade)
    RESET-X PASS: 800 clk and 94 pclk edges without an unknown control output   (each)
    PASS: no SLVT or SRAM-Vt cell                    (each)

The floorplan and scan check passed on each, the grade's with its M7 straps
over the macros. Vt mix of the grade: LVT 7,824 of 82,043 logic cells
(9.54%) and 1,390.7 of 13,859.4 um2 (10.03%), no SLVT. Clock reports
(register sinks, ps):

==========  ======  =====  =====  =====  =======
database    clock   SS     skew   FF     skew
==========  ======  =====  =====  =====  =======
1.0         clk     486.8  76.7   265.6  56.0
1.1         clk     486.7  76.8   265.6  56.0
grade       clk     352.9  60.8   208.6  27.2
grade       pclk    229.1  22.6   140.0  8.8
==========  ======  =====  =====  =====  =======

The figures of 1.0 and 1.1 equal runs 17 and 19, and the grade's run 25.

Hand-off
--------

Each manifest names its release, run 26, commit 8cfc3dc with a clean tree
and its layout's sha256. The grade's reads::

    # commit	8cfc3dc32685af99c91b5d81745bd244df9fb13f
    # tree	clean
    # release	1.2
    # run	26
    # layout	conv3d.def sha256 a0f6f9f7d1561e630da9951267fb34f3295c943fae1233763731cdf1739c940d

The pin comparisons against the 1.0 abstract of the same run::

    build/eco-1.1/handoff/conv3d.lef: 241 pins
    PASS: every pin has the same name, direction, use, layers and shapes

    build/conv3d_1g/handoff/conv3d.lef: 241 pins
    note: pin VDD differs on layers other than M9: 12038 shapes, now 7439
    note: pin VSS differs on layers other than M9: 12517 shapes, now 7470
    PASS: every pin has the same name, direction, use, layers and shapes, supply pins on M9

The M8 notes are the grade's own mesh below the unchanged M9 straps, as the
integration notes state. The view checks read each abstract and corner
view in a top of the block's ports::

    check_views: PASS, SS func, 4 port groups, differences over 5 ps: 4     (1.0)
    check_views: PASS, FF func, 4 port groups, differences over 5 ps: 3     (1.0, 1.1)
    check_views: PASS, SS func, 4 port groups, differences over 5 ps: 0     (grade)
    check_views: PASS, FF func, 4 port groups, differences over 5 ps: 0     (grade)

The listed differences of 1.0 and 1.1 are those of ``runs/handoff_views.rst``.

What was not run
----------------

- The DRC deck ran on one draw of 173 of the 864 windows for each
  configuration, LVS traced metal to the cells' pins, and the SRAM timing
  views are typical only, as for runs 16 to 25.
- The ir check at the other bump alignments and the SRAM input hold check
  ran on the same layouts but not in this clone: the grade's on a build of
  commit edc62af whose ECO DEF is byte for byte this run's, and 1.0's and
  1.1's on copies of this run's databases (``runs/grade_1g.rst``). The SRAM
  input hold check came after the release commit, so ``make signoff`` of
  8cfc3dc does not run it.
- ``make eco`` (the 1.0 post-route ECO stage) did not run on this build.
