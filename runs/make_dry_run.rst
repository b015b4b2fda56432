Dry run of make signoff
=======================

In the release 1.1 clone, ``make -n signoff`` ran the recipe's recursive
lines for real, because make executes every recipe line that names its own
``MAKE`` variable even under ``-n``. It started a sign-off that no one had
asked for and deleted the flow's work folders, and run 19's conv3d report
was lost (``runs/release_1_1.rst``).

The fix (commits 6c11d01 and edcb213):

- Every recipe calls make through ``flow/make.sh``, which make does not
  recognise as itself, so a dry run prints those lines and runs none. The
  flow's stages (``ORFS``) are started the same way.
- ``make signoff`` calls ``flow/signoff.sh``, which holds the sequence of
  builds, sign-offs and own steps for 1.0, 1.1 and the 1 GHz grade.
- Under ``-n`` the stamps' word files are not written and the library set is
  not derived, so a dry run writes nothing in the build folder.

We checked it in a fresh clone of edcb213 with an empty build folder, and
again after ``make lib`` had derived the library set. ``make -n signoff``
printed one line and exited 0, and the build folder was as before (one
folder, then the 42 files of the library set)::

    SIGNOFF_STEPS='scan-sim xcheck vt-mix check-floorplan clock-report' ECO11_STEPS='eco-1.1-scan-sim
    eco-1.1-xcheck eco-1.1-vt-mix eco-1.1-check-floorplan eco-1.1-clock-report' GRADE_STEPS='scan-sim-1.2
    xcheck-1.2 vt-mix-1.2 check-floorplan-1.2 clock-report-1.2 ir-alignments-1.2' \
        flow/signoff.sh

No ``signoff`` or ``flow/signoff.sh`` process was started. ``make -n gds``
printed the five flow stages as ``flow/make.sh`` lines and ran none of them.
In a clean checkout a dry run of a build target stops at the library set
(``No rule to make target 'build/lib/libs.mk'``), which only a real run
makes.

One trap remains for real runs: the stamps hold the flow's thread count, so
a build target given another ``THREADS`` than the one it was built with
starts again from the floorplan. It happened once on the grade while this
was written (``runs/grade_1g.rst``).
