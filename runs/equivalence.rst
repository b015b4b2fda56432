Equivalence of the placed netlist
=================================

``make equiv`` proves the placed netlist, without taps and with ``scan_out``
kept as an internal wire, equal to the RTL with ``scan_en`` held at 0, in mode
``replace`` with both clocks named.

With the output stream placeholder (run 3) it passed in 2 min 11 s. With the
complete RTL (run 6) it did not:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, which may be chg_first=0, presetn=0, rst_n=0

With the resets named and held for six cycles, the search had not ended after 44
minutes and was stopped. The synthesized netlist alone against the RTL was just
as slow, so the layout was not the cause.

Cause and fix
-------------

Synthesis took power-up values for granted where that saved logic (its default
for registers that 8 clocks of reset do not set). The netlist then agrees with
the RTL only after a reset, and from power-up the checker finds no relation
between the registers. Synthesizing the design as a block
(``set_design_rules -block``) keeps every power-up state open; the area moved
by under 0.1%:

=======================  ===============  ===============
figure                   default          as a block
=======================  ===============  ===============
cells                    59,729           59,263
registers                18,020           18,012
area (um2, with macros)  40,611.8         40,577.2
synthesized netlist      open after 15 m  equal in 1.5 m
placed netlist           open after 44 m  equal in 49 s
=======================  ===============  ===============

(The block build also keeps the port registers off the inferred clock gates,
which changed the counts as much as the power-up rule did.)
