Input packer read path
======================

After placement (run 7, SS, functional mode, ideal clocks) the worst setup
paths of the block ran from the packer's slot phase to its lane input
registers, at +24.1 ps:

::

    u_in_packer.in_im[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1109.5 1085.4   24.1 (MET)
    u_in_packer.in_re[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1111.3 1083.1   28.2 (MET)

Cause
-----

The ring row and column that a lane read were chosen in the cycle of the
read. Whether the lane started a pair came from the slot phase, the count of
started pairs, the hold and the pass, and only then could the 5-bit row pick
one of 18 rows of 128 bits and the column one of four values. The path ran
through 17 cells from ``phase`` to ``in_re`` and ``in_im``, and the clock tree
and the routes were still to come.

Change
------

Each lane now reads the ring through a one-hot row select (18 bits) and a
one-hot column select (4 bits), registered a cycle ahead. They hold what the
lane reads in its next advancing cycle, so the read is an AND-OR of the rows
behind a register. The first row of the next pair and each lane's row are kept
one-hot as well, so a step along the ring is a rotation. The next state of
the read side is formed from registers alone, and the late advance only
chooses whether it is taken. A slot opens after an advancing cycle at phase
15, so the selects read this from the phase register rather than from the
phase after the step.

The latency is unchanged. The lanes receive the same points in the same
cycles, and the ring still needs 18 rows, because every read and write happens
in the same cycle as before. The FX write counter, the pass constants and the
cycle budget therefore stay as they are.

Results
-------

We synthesized the top at 4 threads and timed the netlist with the router's
timer at SS, with ideal clocks, no wires and the high fan-out nets buffered
before placement. Arrival times count from the launching edge, and the
required time is about 1,112 to 1,132 ps.

==========================================  ==================  ==================
figure                                      before              after
==========================================  ==================  ==================
worst path into ``in_re`` and ``in_im``     797 ps, 17 cells    436 ps, 7 cells
its start                                   ``started_pairs``   ``row_select``
worst path into the read selects                                661 ps
worst packer path (into ``advance``)        855 ps              834 ps
cells                                       59,263              59,605
registers                                   18,012              18,095
area (um2, with macros)                     40,577.2            40,625.7
==========================================  ==================  ==================

The 83 new registers are the two lanes' selects (44) and the one-hot rows in
place of three 5-bit row numbers (39). The read path now takes 37% of the
period, and the selects' own path starts at the advance register. The worst
path of the packer is now the hold decision itself (from the beat count of the
pass control through the count of buffered pairs into ``advance``), which did
not change and was not among the ten worst after placement.

Checks
------

- The new packer ran against the previous one in a scratch bench over
  400,000 cycles each of eight random seeds, with random resets, grid starts,
  gaps and pass changes. The hold, valid, first, info and done outputs and,
  in every valid cycle, the lane inputs were identical. The same bench with
  the first row of a pair rotated by 7 instead of 8 failed at once.
- The early sign-off run of lock, design and bench passed all seven bench
  runs, with 49,780 cycles from the first beat in to the last beat out and a
  turnaround of 2 cycles.
- The core smoke bench matched the model bit for bit on the workload with 30%
  gaps, single with 50% and overrange with 10%, every bank and tag image
  included, with 41,590 cycles from the last beat in to the last beat out and
  turnarounds of 2 cycles. The gap-free workload took 49,782 cycles from the
  first beat in to the last beat out, counted as in the cycle budget of the
  specification.

The layout has not been run with this RTL, so the placed slack is still to be
measured.
