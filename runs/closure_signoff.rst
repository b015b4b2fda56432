Sign-off from a clean checkout (run 16)
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit df237d0,
with 8 threads and the lock folder beside the clone: a clean build folder,
synthesis to the merged GDS, the whole sign-off command (every check, modes
func and shift, SS, TT and FF) and the own checks. It took 75 minutes of wall
time on a machine shared with other runs. The layout is run 16 of
``runs/ir_drop.rst``: the banks' stacks have four cuts a layer (commit
0f9d1f4). Its final DEF is byte for byte the one that the bump-alignment runs
read (sha256 f4b6b774ed51).

Verdict
-------

::

    SIGNOFF PASS conv3d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 6 passed, 0 failed

The lock check compared the project's limits with the locked ones and passed,
the die-area goal of the frozen outline included. ``record`` wrote
``runs/signoff.csv`` and so judged nothing. ``frozen``, ``rebuilt``, ``levels``
and ``faults`` have nothing to judge in a flat block without an ECO in
``make gds``, and the kit has no antenna rules. The six own steps were the
sign-off command, ``scan-sim``, ``xcheck``, ``vt-mix``, ``check-floorplan``
and ``clock-report``.

Excerpts
--------

Timing, the worst item of each kind (ns)::

    pass setup/func/SS : 0.061073 ns (at least 0), g_lane[0].u_lane.u_core.twiddle_im[3]$_DFFE_PP_/QN to g_lane[0].u_lane.u_core.u_cmul.product_im_d[33]$_DFFE_PP_/D
    pass hold/func/FF : 0.006377 ns (at least 0), apb_pwdata[2] to u_apb_regs.wdata_q[2]$_DFF_P_/D
    pass output_hold/func/FF : 0.055881 ns (at least 0), u_apb_regs.prdata[29]$_DFFE_PP_/QN to apb_prdata[29]
    pass min_period/func/SS : 1.019 ns (at least 0), u_bank0.u_macro/clk
    pass port_skew/func/SS/clk : 0.018605 ns (at most 0.0588), u_apb_regs.u_status_crossing.held[31]$_DFFE_PP_/CLK at 0.5101, mean 0.4915; 0 of 151 port registers over
    pass slew/func/TT : 28.972 ps (at most 60), u_out_stream.window_exp[0][1]$_DFFE_PP_/CLK; 0 of 18095 pins over
    note: paths that touch fakeram7_2048x39, fakeram7_256x32 are estimates: the timing views are typical only

==================  ==========  ==========  ==========
mode, check (ns)    SS          TT          FF
==================  ==========  ==========  ==========
func, setup         +0.061      +0.278      +0.360
func, hold          +0.020      +0.011      +0.006
shift, setup        +4.714      +4.799      +4.845
shift, hold         +0.020      +0.011      +0.006
==================  ==========  ==========  ==========

The shift figures of the report (``setup_slack_shift_SS_ns`` and so on) read
+0.998 ns, which is the 1 ns maximum delay from the reset pins to the first
synchroniser stages; the table gives the register and port paths.

Power, static drop and goals::

    pass total : 79.93 mW on the run test=workload, mode func, corner SS
    pass drop/VDD : 2.7106 % (at most 3), 17.1 mV at u_tags.u_macro (166.45, 118.368)
    pass drop/VSS : 2.5611 % (at most 3), 16.1 mV at u_bank0.u_macro (32.325, 119.712)
    pass die_area_um2 : 84712 (at most 84712)

Layout::

    pass rules : 0 violations
    pass top_layer : 0 nets above M7
    pass deck : ran 258 rules; markers in build/signoff/conv3d/drc/violations.txt
    note: the deck ran on 173 of the die's 864 windows; --seed draws others
    note: 71223 markers lie in 16 rules that stock blocks break too, and are not judged
    pass opens : 0 of 82978 nets open
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Function::

    pass lines : 100 % (at least 90), 1311 of 1311 covered
    pass branches : 99.514 % (at least 90), 614 of 617 covered
    pass all : 93.333 % (at least 85), 28 of 30 caught
    pass control : 95 % (at least 70), 19 of 20 caught
    pass registers : 17619 of 18085 registers' next states proved equal to the RTL

Own checks::

    SCAN SHIFT PASS: 8 chains, 18087 flops
    RESET-X PASS: 800 clk and 94 pclk edges without an unknown control output (1 s)
    PASS: no SLVT or SRAM-Vt cell
    floorplan and scan targets met

Before and after
----------------

Run 14 is the last whole sign-off before this one (``runs/clean_signoff.rst``).

==============================  ==============  ==============
figure                          run 14          run 16
==============================  ==============  ==============
setup, func, SS                 +50.4 ps        +61.1 ps
hold, worst (FF)                +9.9 ps         +6.4 ps
port skew, clk, SS              31.4 ps         18.6 ps
IR drop VDD, centred bumps      2.71%           2.71%
IR drop VSS, centred bumps      2.85%           2.56%
IR drop, worst bump alignment   3.19% (est.)    2.90%
power, workload, SS             80.09 mW        79.93 mW
cell area                       13,872 um2      13,742 um2
signal wire                     654,050 um      648,550 um
global route overflow           19              13
utilisation (sign-off)          54.8%           54.7%
==============================  ==============  ==============

The worst hold is an APB write-data input at FF, which the port budget of
5 ns leaves close to the clock edge. It passes with the 8 ps hold uncertainty
already counted.

After the sign-off
------------------

In the same clone, ``make eco`` ran the post-route ECO stage on the
routed database (``runs/eco.rst``), and ``make handoff RUN=16`` and
``make check-views`` wrote and checked the hand-off views
(``runs/handoff_views.rst``).

What this run does not show
---------------------------

- The DRC deck ran on a sample of 173 of the die's 864 windows, as the
  sign-off command chooses.
- LVS traced metal and vias to the cells' pins; the kit has no LVS deck and no
  device was extracted.
- The SRAM timing views are typical only, so every slack that touches a
  macro, the macros' power and so the drop are estimates.
- The ``rtl`` check proved 17,619 of 18,085 registers' next states; the other
  466 compare points, in the lanes' complex multipliers, rest on random
  simulation (64 runs of 20,000 cycles, no difference). The ``equiv`` check
  proved the final netlist equal to the synthesized one in full.
