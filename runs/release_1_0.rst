Release 1.0 (run 17)
====================

Release 1.0 is commit 5192397, tagged ``v1.0``. We cloned it afresh beside the
lock folder and ran, one after the other and with 8 threads:

=======================================  ==========  ====  ==============================
command                                  wall time   exit  result
=======================================  ==========  ====  ==============================
``make signoff SIGNOFF_ARGS=--release``  79 min      0     SIGNOFF PASS, own steps 6 of 6
``make handoff RUN=17``                  2 min 23 s  0     26 views and the manifest
``make check-views``                     3 s         0     PASS at SS and FF
=======================================  ==========  ====  ==============================

``make signoff`` cleaned the build folder, rebuilt the block from synthesis
to the merged GDS and ran the sign-off command with ``--release``, which runs
every check and allows nothing open, then the own steps. The final DEF is byte
for byte run 16's (sha256 f4b6b774ed51), so the layout is the one of
``runs/closure_signoff.rst``. The machine ran a CI trial beside it for the
first 23 minutes.

Verdict
-------

::

    SIGNOFF PASS conv3d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 6 passed, 0 failed

The report marks the run as a release. ``lock`` compared the locked limits,
the outline goal included, and ``record`` found all 19 figures of
``runs/signoff.csv`` (run 16's) again. ``frozen``, ``rebuilt``, ``levels``
and ``faults`` have nothing to judge in a flat block without an ECO in
``make gds``, and the kit has no antenna rules.

Excerpts
--------

::

    pass setup/func/SS : 0.061073 ns (at least 0), g_lane[0].u_lane.u_core.twiddle_im[3]$_DFFE_PP_/QN to g_lane[0].u_lane.u_core.u_cmul.product_im_d[33]$_DFFE_PP_/D
    pass hold/func/FF : 0.006377 ns (at least 0), apb_pwdata[2] to u_apb_regs.wdata_q[2]$_DFF_P_/D
    pass port_skew/func/SS/clk : 0.018605 ns (at most 0.0588), ...; 0 of 151 port registers over
    pass total : 79.93 mW on the run test=workload, mode func, corner SS
    pass drop/VDD : 2.7106 % (at most 3), 17.1 mV at u_tags.u_macro (166.45, 118.368)
    pass drop/VSS : 2.5611 % (at most 3), 16.1 mV at u_bank0.u_macro (32.325, 119.712)
    pass rules : 0 violations
    pass deck : ran 258 rules; markers in build/signoff/conv3d/drc/violations.txt
    note: the deck ran on 173 of the die's 864 windows; --seed draws others
    pass opens : 0 of 82978 nets open
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    pass die_area_um2 : 84712 (at most 84712)
    pass branches : 99.514 % (at least 90), 614 of 617 covered
    pass all : 93.333 % (at least 85), 28 of 30 caught

Hand-off
--------

``make handoff`` wrote the folder that the integration notes list: GDS, ODB
and DEF, the LEF abstract, Liberty and SPEF for SS, TT and FF, both netlists,
the SDC of each mode and corner, the Vt mix, the IR report with its drop map
and feed points, and ``MANIFEST.tsv``, whose header reads::

    # commit	5192397435cc3e3a5b18bc22d63693a3efa09554
    # tree	clean
    # run	17
    # layout	conv3d.def sha256 f4b6b774ed514876b30fa9244e2736cc627b6c9352686ff8f1ebf4465bac10ca

``make check-views`` then read the abstract and each corner's Liberty in a
top of the ports and passed at SS and FF, with the same figures and listed
differences as on run 16 (``runs/handoff_views.rst``).

More DRC draws
--------------

After the release run, ``signoff run signoff/conv3d.toml --only drc --seed 1``
and ``--seed 2`` ran on the same build, side by side (41 min each on a loaded
machine). Each drew another 173 of the 864 windows and passed::

    PASS  drc          3 of 3 items passed, 2432 s
    note: 68898 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2466 s
    note: 70160 markers lie in 18 rules that stock blocks break too, and are not judged

How far the three draws overlap was not measured, so not every window is known
to have been checked.

What was not run
----------------

- The second sign-off configuration (``make ir-alignments``) did not run on
  this build; its five alignments ran on run 16's identical layout
  (``runs/ir_drop.rst``).
- ``make eco`` did not run on this build; it ran on run 16 (``runs/eco.rst``).
- The DRC deck ran on three draws of 173 of 864 windows, LVS traced metal to
  the cells' pins, and the SRAM timing views are typical only, as for run 16.
