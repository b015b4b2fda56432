Sign-off from a clean checkout (run 14)
=======================================

``make signoff`` ran in a fresh clone of commit bbc037e, with 8 threads: a
clean build folder, synthesis to the merged GDS, the whole sign-off command
(``signoff run signoff/conv3d.toml``, every check, modes func and shift, SS, TT
and FF) and the own checks. It took 63 minutes of wall time, about 4 of them
for the layout. The layout is the one of run 14 in ``runs/ir_drop.rst``: its
DEF is byte for byte the one that the drop estimate read, since the flow runs
on a pinned thread count.

Verdict
-------

::

    SIGNOFF PASS conv3d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: 5 passed, 0 failed

``lock`` had nothing to compare in the fresh clone, which stood outside the
project's working tree; ``signoff run signoff/conv3d.toml --only lock`` in the
working tree at the same commit passed (2 of 2 items). ``frozen``, ``rebuilt``,
``levels`` and ``faults`` have nothing to judge in a flat block with no ECO,
and the kit has no antenna rules. The five own steps were the sign-off command
itself, ``scan-sim``, ``xcheck``, ``vt-mix`` and ``check-floorplan``.

Excerpts
--------

Timing, the worst item of each kind (ns)::

    pass setup/func/SS : 0.050401 ns (at least 0), g_lane[1].u_lane.u_core.twiddle_im[1]$_DFFE_PP_/QN to g_lane[1].u_lane.u_core.u_cmul.product_im_d[24]$_DFFE_PP_/D
    pass hold/func/FF : 0.009857 ns (at least 0), apb_pwdata[18] to u_apb_regs.wdata_q[18]$_DFF_P_/D
    pass output_hold/func/FF : 0.060424 ns (at least 0), u_apb_regs.prdata[28]$_DFFE_PP_/QN to apb_prdata[28]
    pass min_period/func/SS : 1.019 ns (at least 0), u_bank0.u_macro/clk
    pass port_skew/func/SS/clk : 0.031415 ns (at most 0.0588), u_apb_regs.u_status_crossing.held[31]$_DFFE_PP_/CLK at 0.5071, mean 0.4757; 0 of 151 port registers over
    pass slew/func/TT : 28.847 ps (at most 60), g_lane[0].u_lane.out_bits_im[4]$_DFFE_PP_/CLK; 0 of 18095 pins over
    note: paths that touch fakeram7_2048x39, fakeram7_256x32 are estimates: the timing views are typical only

==================  ==========  ==========  ==========
mode, check         SS          TT          FF
==================  ==========  ==========  ==========
func, setup         +0.050      +0.238      +0.329
func, hold          +0.026      +0.016      +0.010
shift, setup        +4.718      +4.804      +4.850
shift, hold         +0.026      +0.016      +0.010
==================  ==========  ==========  ==========

Power and static drop::

    pass total : 80.09 mW on the run test=workload, mode func, corner SS
    pass drop/VDD : 2.711 % (at most 3), 17.1 mV at u_tags.u_macro (166.45, 118.368)
    pass drop/VSS : 2.849 % (at most 3), 17.9 mV at u_bank0.u_macro (32.325, 119.712)
    note: static, with ideal supplies: VDD at the 1020 points of power.sources; VSS at the 765 points of power.sources

Layout::

    pass rules : 0 violations
    pass top_layer : 0 nets above M7
    pass deck : ran 258 rules; markers in build/signoff/conv3d/drc/violations.txt
    note: the deck ran on 173 of the die's 864 windows; --seed draws others
    note: 68594 markers lie in 16 rules that stock blocks break too, and are not judged
    pass opens : 0 of 84562 nets open
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Equivalence of the synthesized netlist with the RTL (``rtl``)::

    pass registers : 17619 of 18085 registers' next states proved equal to the RTL
    pass random : 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 466 of 54880 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_core.u_cmul.product_im_c[10], ...)

Figures: 59,595 cells at synthesis, 13,872 um2 of cell area, 654,050 um of
signal wire, 80.09 mW, setup slack +50.4 ps, hold slack +9.9 ps. The
``record`` check found every figure within 2% of ``runs/signoff.csv``
(recorded at run 10), so that file was not rewritten.

What this run does not show
---------------------------

- The DRC deck ran on a sample of 173 of the die's 864 windows, as the
  sign-off command chooses. Two more draws on the same GDS
  (``--only drc --seed 1`` and ``--seed 2``, 173 windows each) also passed;
  how far the three draws overlap was not measured, so not every window is
  known to have been checked.
- LVS traced metal and vias to the cells' pins; the kit has no LVS deck and no
  device was extracted.
- The SRAM timing views are typical only, so every slack that touches a macro,
  the macros' power and so the drop are estimates.
- The ``rtl`` check, the synthesized netlist against the RTL, proved 17,619
  of 18,085 registers' next states; the other 466 compare points, in the
  lanes' complex multipliers, rest on random simulation (64 runs of 20,000
  cycles, no difference). The ``equiv`` check proved the final netlist equal
  to the synthesized one in full (18,095 of 18,095 registers). The project's
  own equivalence step (``make equiv``, in CI) proves the placed netlist equal
  to the RTL with ``scan_en`` at 0; it did not run in this sign-off.

Hand-off views
--------------

``make handoff`` in the same clone, after the sign-off, wrote the GDS, the
LEF abstract, the netlist, Liberty and SPEF for SS, TT and FF (one session a
corner) and both modes' SDC, in 36 s. The clock-to-output of ``pot_valid`` in
the three Liberty views is 605, 425 and 322 ps at the smallest load, so each
view carries its own corner's delays.

After the sign-off
------------------

Commit e89e4fd added a negated overrange grid to the bench's edge run, to
catch a surviving mutant of a second mutant draw (``doc/verification.rst``).
The RTL and the layout did not change. With that bench, on the same
netlists, we ran the sign-off command's function checks once more:

::

    PASS  bench        11 of 11 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 487 s
    PASS  gatesim      14 of 14 items passed, 1956 s

The second draw (``--only mutants --seed 1``) then caught 27 of 30 and 18 of
20. The whole sign-off was not run again with the new bench.
