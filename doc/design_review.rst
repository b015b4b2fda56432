Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, working concrete cases through it. A second round
added three cases (R25 to R27). Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. High
means that a requirement fails or the design cannot be built as planned.

Cycle-by-cycle simulation of the schedule also found the bank map one-to-one,
the middle passes conflict-free for the (m + d) rule, FX writes and IX reads
free of collisions, and the coefficient fold exactly 2,048 words.
``model/schedule_check.py`` repeats those checks.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 1 ordered by its own outer coordinate has the same bank base as
       lane 0, so every middle-pass cycle collides.
     - medium
     - Lane 1 takes lane 0's inner value with the outer coordinate 4 higher.
     - schedule check; bank-conflict assertion in the crossbar; every bench run
   * - R2
     - The reference's separation and scramble equations are misprinted, and a
       model built on them agrees with wrong RTL.
     - high
     - Equations derived in the specification; accuracy measured against an
       unpacked double-precision convolution.
     - model/accuracy.py; impulse and nyquist cases
   * - R3
     - A multiply after the normaliser overflows 18 bits and leaves FZ without
       a valid exponent.
     - high
     - Multiply between the FFT core and the reorder buffer, products aligned
       to INFL_SCALE, headroom measured on products.
     - workload, random and sparse_table cases
   * - R4
     - The IX scramble cannot reuse the reorder buffer, and its sums overflow.
     - medium
     - 16-entry scramble buffer per lane; one guard bit.
     - fullscale and negfull cases; lane unit bench
   * - R5
     - Gated units never see reset, and gated port registers lose beats.
     - high
     - Gate enables ORed with the synchronised reset; port, framing and count
       registers never gated.
     - reset run; ``make xcheck`` (four-state, no control output unknown
       after reset; it does not see a gate enable that lacks the reset, see
       the own checks notes)
   * - R6
     - Tag caches cannot hold the next pass's groups, and unmasked tag writes
       erase each other.
     - medium
     - Read-modify-write per tag in next-pass order, refill during a group's
       last pencil, opening groups read early, last tags bypassed.
     - every bench run (bit-exact output); turnaround figure
   * - R7
     - A short grid or a mid-grid chg_first hangs the engine.
     - high
     - chg_first in FX before beat 8,192 restarts; later grids dropped; stray
       and long beats dropped and counted.
     - framing run
   * - R8
     - An APB access while only the core is in reset is accepted or stalls.
     - high
     - rst_n synchronised into pclk; accesses that need the core end at once
       with PSLVERR.
     - reset run
   * - R9
     - Coefficient access during a convolution corrupts products or mixes
       tables.
     - high
     - CTRL.enable sampled at chg_first; coefficient access only while
       disabled and idle, else PSLVERR.
     - APB run
   * - R10
     - A reset of one domain alone leaves the handshake out of step.
     - medium
     - rst_n clears both sides of every crossing, and presetn the
       coefficient crossing and the pclk side of the ERRORS clear (P2, P3);
       the index travels with the data.
     - reset run
   * - R11
     - An access in the first cycles after a reset is lost silently.
     - medium
     - The first accepting edge of each port is specified.
     - reset run
   * - R12
     - Gaps in the west stream starve a lane or write stale data, and move
       the output time.
     - medium
     - A pair starts only when buffered; common FX hold (see R25); fixed time
       defined for gap-free and for any grid.
     - gaps run
   * - R13
     - Normalising to full scale leaves no guard bit for negation, the
       45-degree twiddle and halving.
     - medium
     - Normalise below 2^16; halving taken into the tag.
     - fullscale and negfull cases; lane unit bench
   * - R14
     - Tag and output exponent ranges are undefined; a zero pencil could set
       the shared exponent.
     - medium
     - 8-bit tags with -128 for a zero pencil; pot_exp relative to the input
       and influence scales, clamped, 0 for a zero pencil.
     - zero, single and sparse_table cases
   * - R15
     - The lane width and cell area were undercounted.
     - medium
     - Lane widths stated per stage (24 bits out); cell area from the flop
       count; outline set from the first synthesis.
     - first synthesis run
   * - R16
     - The power grid joined parallel layers, leaving channel rows unfed.
     - medium
     - Via stacks under vertical M9 straps, M8 on the row grid, a strap pair
       over every channel and band.
     - floorplan run; grid check
   * - R17
     - The coefficient load time was understated.
     - low
     - Two coefficients cross as one word. With registered APB inputs an
       access takes three pclk cycles, so a table takes at least 12,288.
     - APB run (load time printed)
   * - R18
     - Scan shift writes the memories.
     - low
     - Chip and write enables forced off while scan_en is 1.
     - ``make scan-sim`` (no memory enable rises in 2,740 shift cycles)
   * - R19
     - The D budget allowed D = 104 and 105, which collide.
     - low
     - D at most 103.
     - schedule check
   * - R20
     - Stream orders were assumed, not stated.
     - low
     - Both orders stated; lane 1 sixteen cycles behind lane 0 in FX and IX.
     - every bench run (stream order)
   * - R21
     - Asynchronous reset assertion had no cell to do it.
     - low
     - DFFASRHQNx1 first stages, not scanned, listed.
     - reset run; crossing check at sign-off
   * - R22
     - The IR-drop figure had no stated feed and read falsely low.
     - medium
     - Feed points at a 50 um bump pitch on the M9 straps, given to sign-off.
     - sign-off ir with the bump feed: failed on run 10 (10.28% on VDD,
       9.71% on VSS); passes on run 16 with M8 over the macros and four-cut
       macro stacks (2.71% and 2.56%), and at five other bump alignments
       (worst 2.90%)
   * - R23
     - infl_mul was undercounted.
     - low
     - Estimate 5,000 cells.
     - first synthesis run
   * - R24
     - Wiring layers over the macros were misstated; SRAM timing is typical
       only.
     - low
     - M6 named for the streams over the macros; SRAM paths keep margin;
       figures on the typical view marked as estimates.
     - sign-off routing and slack on run 10
   * - R25
     - With FX slots, one idle cycle before the last beat delays the last FX
       write by 31 cycles, so a fixed output time and an 8-cycle turnaround
       cannot both hold.
     - high
     - Common hold: at a slot boundary with the next pair not buffered, both
       lanes, the write counter and the exponent unit stop until it is.
     - gaps run (last-in to last-out constant, turnaround at most 8)
   * - R26
     - Reset assertion sampled by running flops with synchronous resets can
       split one access between old and new state, or glitch a clock gate.
     - medium
     - Two ordinary flops after each asynchronously cleared pair; logic and
       gates use only their output.
     - reset run
   * - R27
     - Two rules conflicted for a new grid during FX after the current grid's
       last beat.
     - medium
     - One rule: chg_first restarts FX only before beat 8,192 is accepted;
       later it is dropped. A restart discards all pairs in flight.
     - framing run

Release 1.2: the 1 GHz grade
----------------------------

The grade's limits, its floorplan, grid and clock plan, and its bench clocks
were reviewed against the requirements by reviewers who had no part in the
grade's floorplan. G1 to G5 come from the review of the draft limits, which
were corrected before they were locked. G6 onwards come from the review of
the floorplan plan, worked through the grade's trial layout (the 1.0
floorplan and settings with the grade's constraints). Their figures are the
trial's sign-off slack, clocks and sdc checks, and a separate timing session
on the same extracted parasitics for the paths that those checks do not
print.

The trial also showed the following to be sound. Every port register lies
within 20.6 ps of its clock's mean arrival at SS and 16.8 ps at FF, against
50 ps. The macro powers of the limits are those of 850 MHz times 1.176. Hold
in shift mode equals hold in functional mode (+6.1 ps at FF, scan_in[5]),
since both modes time one tree and the repairs run with scan_en free. An RVT
twin has a smaller input capacitance than its LVT cell (0.467 against
0.484 fF on the A1 pin of AO32x1), so the Vt stage slows no path that does
not pass the swapped cell, and hold can only gain. LVT leakage does not bind the drop.
At SS the kit's LVT cells leak about 6.8 times their RVT twins and about ten
times their own TT figure, so the trial's 34.1 uW at TT comes to about
0.4 mW at SS, under 0.5% of the block's power.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The draft limits scaled the stream budgets with the period, to 349 ps
       in and 502 ps out. The spreading units and the channel to the
       interpolation units do not get faster with our clock, so this took
       61 ps from one neighbour and 88 ps from the other and relaxed a stated
       target.
     - high
     - The grade keeps 410 ps in and 590 ps out. chg_valid (+48 ps at
       1.176 ns, run 14) is named as a path to recover.
     - the grade's limits (chg\_ 410 ps, pot\_ 590 ps); sign-off slack check
       of conv3d_1g at SS on chg\_ and pot\_
   * - G2
     - The drop-in outline was only an area cap. At most 84,712 um2 passes a
       300 by 282 um die or any smaller one, and the outline that the frozen
       table keeps stood in no locked file.
     - medium
     - Goals pin the die to 84,711 to 84,712 um2 and the core to 82,165 to
       82,166 um2. The frozen table keeps outline, ports, pins and pin order
       against the 1.0 routed database.
     - goals check (die_area_um2, core_area_um2) and frozen check of
       conv3d_1g
   * - G3
     - Drop-in said nothing of the supply pins, which the grid work changes.
       Scaled by 1.176, the worst drop of 1.0 (2.90%) reads 3.41%, so the grid
       must change, while the chip feeds the M9 straps of the 1.0 abstract and
       the frozen checks compare no supply shape.
     - medium
     - The M9 straps stay as in 1.0 and the grid is strengthened below them.
       The drop is computed at bump feeds on those straps at every alignment.
       The LEF comparison covers VDD and VSS.
     - LEF comparison of every pin with 1.0's, VDD and VSS included
       (``make handoff-1.2``); sign-off ir check and
       ``make ir-alignments-1.2`` at the six alignments on those straps
   * - G4
     - At 1.000 ns the bench's clocks lock in phase. With clk from 250 ps and
       pclk from 3,301 ps, every rising pclk edge falls 551 ps after a clk edge
       for the whole run, so each crossing is seen at one alignment in all
       eight runs.
     - medium
     - Seven runs use clk periods of 0.992 to 1.008 ns that move the phase,
       and the workload keeps 1.000 ns for power.
     - periods in ``grade/design.json``; phase table (verification notes,
       section 1 GHz grade bench clocks)
   * - G5
     - The functional scan budget came from the file that both 850 MHz
       configurations include. Its 588 ps would bind the grade at 59% of the
       period, and scan_in[5] (+56 ps at 588 ps) is about 120 ps short at
       500 ps and 1.0 ns.
     - low
     - Each configuration sets its own budget, half its period (0.5 ns for
       the grade). The chain ends are placed next to their pins.
     - sdc check of conv3d_1g (``signoff/conv3d_1g_base.toml``) and of both
       850 MHz configurations; setup on scan_in at SS
   * - G6
     - The chg_valid shortfall does not come from where the input registers
       stand. At SS the 82 ps between the reference register's late clock
       (501.4 ps) and beat_data[28]'s early clock (419.1 ps) is 75 ps of 5%
       derate on a 459 ps tree and only 7 ps of skew. Four hold cells after
       the enable mux add 164 ps (slack +24.0 ps). They serve chg_data hold at
       FF, where an input counts from the reference's early clock with a
       minimum delay of 0. There chg_data[28] reads +49.1 ps with them and
       about -17 ps without. A region beside the pins shortens the chg_data wires
       and asks for more such cells.
     - medium
     - Hold delay for chg_data goes on each data leg ahead of the enable mux,
       and none between the mux and the register. The derate share falls only
       with the tree's insertion delay.
     - sign-off slack check of conv3d_1g (setup at SS on chg_valid, hold at
       FF on chg_data), with the cells between each enable mux and its
       register listed
   * - G7
     - The clock insertion delay is part of the drop-in, and the grade's
       differs. The integration notes have the chip bring clk to the pin
       487 ps (SS) and 266 ps (FF) ahead of the registers facing the block,
       because the port budgets count from the mean arrival. The trial's mean
       is 459.2 and 250.6 ps, and the grade's LVT clock buffers took it to
       about 415 ps at SS at placement. A chip balanced for 1.0 then captures
       chg\_ 28 to 72 ps early at SS, more than chg_valid's +24.0 ps.
     - medium
     - The grade's insertion delay at SS and FF is stated as a change for
       the chip, and the drop-in claim is limited to outline, pins and
       straps. Padding the root to 1.0's figures is the alternative, and it
       gives back the derate that the LVT tree saves.
     - ``make clock-report-1.2`` against the 1.0 clock table; integration
       notes, section Release 1.2
   * - G8
     - Grade changes in scripts that release 1.0 also reads would move 1.0's
       layout. With GRADE=1g the build reads 1.0's floorplan, placement,
       clock-tree and grid scripts (regions, scan stitch, tree, repair after
       the tree, power grid). The west-edge region, chain ends and grid below
       M9 put there would change 1.0's final DEF from run 16's (sha256
       f4b6b774ed51).
     - high
     - Every grade change goes into the grade's own settings and scripts,
       which release 1.0 never reads.
     - ``make gds`` and ``make eco-1.1`` from a clean checkout, final DEF
       against run 16's hash
   * - G9
     - The Vt stage stood outside the signed-off database. It runs in the
       post-route ECO (``make eco-1.2``, 30 ps margin), while the grade's
       sign-off read ``build/conv3d_1g/final``, ``make signoff`` built
       ``gds-1.2`` and the Vt mix counted the final DEF. Sign-off, hand-off and
       the leakage figure then described a layout without the stage.
     - medium
     - Sign-off, hand-off, Vt mix, clock report and scan simulation of the
       grade read the ECO's database, and ``make signoff`` builds
       ``eco-1.2``.
     - sign-off of conv3d_1g on ``build/conv3d_1g/eco``; hold at FF after the
       Vt stage; ``make vt-mix-1.2`` on the same DEF
   * - G10
     - Two points pass 3% once the macro powers scale, not one. At the
       quarter pitch north alignment run 16 read 2.90% on VSS at u_bank0 and
       2.75% on VDD at u_tags, which become 3.41% and 3.23%. The plan explains
       only the banks' stacks, while the tag macro's two strap pairs are M9
       that stays.
     - medium
     - Both points are taken under 3% with a stated margin, each by relief
       below M9 of its own, and the record gives the drop at u_bank0 and
       u_tags at every alignment.
     - sign-off ir check and ``make ir-alignments-1.2``, worst drop at
       u_bank0 (VSS) and u_tags (VDD)
   * - G11
     - The six alignments hold the worst VSS case at the bank centres but not
       the worst VDD case. The bump grids of the two nets stand half a pitch
       apart each way. u_bank0's peak (y 119.7 um) lies midway between VSS rows
       at 94.2 and 144.2 um with the grid 12.5 um north, while VDD rows fall
       there with the grid 37.5 um north, which none of the six has. The 1.0
       estimate read 2.65% on VDD there, 3.12% scaled.
     - low
     - The 16-alignment estimate sweep is repeated on the grade's layout and
       the ir check runs at the worst alignment of each rail, or alignments
       37.5 um east and north are added.
     - ``make ir-alignments-1.2`` with the added alignments; estimate sweep in
       the runs record
   * - G12
     - A comparison of all supply pins cannot pass as planned. 1.0's hand-off
       abstract gives VDD as 12,087 rectangles on M8 and M9, and the grade
       adds M8 straps, so every added strap is a difference. The chip feeds
       M9, where 1.0's DEF has 93 wires (89 of 1.6 um, one of 0.8 um, three
       of 0.4 um).
     - low
     - The comparison requires signal pins and M9 supply shapes to be
       identical shape for shape, lists M8 supply shapes as changed inside
       the block, and fails on any other difference.
     - LEF comparison in ``make handoff-1.2``, seen failing once on an
       abstract with one M9 strap moved
   * - G13
     - The SRAM inputs' 50 ps of extra hold is checked nowhere after routing,
       and the paths that pay for it have no group. The 58 ps hold
       uncertainty on the macro clock pins is set for the repairs only. On the
       trial the worst macro-input hold at FF is +60.9 ps with the sign-off's
       8 ps of uncertainty (u_bank0 wd_in), 10.9 ps beyond the 50 ps. At SS eight hold cells
       (355 ps) sit on u_bank0 addr_in[9], and u_coef addr_in reads +74.8 ps,
       which shows only when it is the worst of clk_all.
     - low
     - A macro-input group in the path-group report (setup at SS, hold at FF
       with 58 ps), and an own check that fails below 50 ps of hold beyond
       the constraints.
     - path groups after routing; hold at FF on every macro input after the
       Vt stage
   * - G14
     - The phase check behind G4 runs only by hand. The phase script is in no
       make target and no step of ``make signoff``, so a run that loses its
       own period, and then takes the 1.000 ns that the sign-off command
       appends, passes at one phase.
     - low
     - A phase-spread step among the grade's sign-off steps, on the
       sign-off's own bench logs, with the workload as the fixed run.
     - ``make signoff``, seen failing once with one run's period removed
   * - G15
     - The phase table counts pclk edges, not crossings. At 0.996 ns one pclk
       cycle in 25 holds 11 rising clk edges, so a crossing whose outcome
       depends on that count and that happens five times in a run meets it
       with a chance of about 18%. Most crossings happen a few times a run
       (verification notes, section Results at 1 GHz).
     - low
     - The bench prints, for each kind of crossing, the clk edges from the
       pclk-side change to its synchronised sample, and each kind must meet
       the shortest and the longest count in some run.
     - phase table by kind of crossing in the verification notes
   * - G16
     - CI runs no step of the grade. Its bench periods, constraints and
       floorplan check run only in ``make signoff``, so a grade constraint
       that matches nothing, or a bench change that breaks a 0.992 ns run,
       lands unseen.
     - low
     - CI adds the lock, design and bench checks of conv3d_1g and its early
       check on the synthesized netlist.
     - ``make ci`` step list

Not checked in this review: the drop of any strengthened grid (no ir check
was run), the database after the Vt stage, and the grade's gate simulation,
coverage and mutants with its bench periods.

Where the grade's rows stand after its whole sign-off (run 25, runs record
"The 1 GHz grade"):

- G1, G2 and G5 hold: the stream and scan ports met their budgets (pot_data
  +175 ps, the worst setup path is inside a lane), the goals read 84,712 and
  82,166 um2, and the frozen check found no change of outline, port, pin or
  order.
- G3: ``make handoff-1.2`` found the 241 pins of 1.0's abstract with equal
  shapes, the supply pins compared on M9; the M8 shapes of both supply pins
  changed, as the grid's rework intends. The centred drop is 0.89% on VDD
  and 1.49% on VSS; over all nine alignments the worst is 1.57% on VSS and
  1.02% on VDD, both a quarter pitch each way (runs record "The 1 GHz
  grade", section Drop at every bump alignment).
- G4 and G14: the phase table runs in CI after the grade's function checks.
- G6 stays as found: the charge inputs' hold cells still stand after the
  enable mux. With LVT clock trees chg_valid is no longer the worst path.
- G7 is answered in the integration notes: the grade's clk insertion is
  353 ps at SS against 1.0's 487 ps, and the chip must balance its tree for
  the grade.
- G8: the grade's changes sit in files of its own (``flow/config_1g.mk``,
  ``flow/route_1g.mk``, ``flow/pdn_1g.tcl``, ``flow/scan_stitch_1g.tcl``),
  and the 1.0 and 1.1 stamps read the same inputs as before. That 1.0 and
  1.1 still build byte for byte needs the release run.
- G9 and G16 are fixed: the sign-off and ``make signoff`` read the ECO's
  database, and CI runs the grade's function, floorplan and early checks.
- G10: with the grade's grid the worst drop moved off the macros to clock
  buffers in the cell rows.
- G11 is fixed as its row proposes: ``make ir-alignments-1.2`` adds a
  quarter pitch each way and three quarters of a pitch east and north. On
  run 25's database every alignment passes; three quarters of a pitch north,
  the case that G11 raised, reads 0.81% on VDD, the least of the nine. The
  16-alignment estimate sweep was not repeated on the grade.
- G13 is fixed: ``make macro-hold-1.2``, one of the grade's own
  steps, fails on an SRAM input with less than 50 ps of hold beyond the
  constraints at SS, TT or FF. On run 25's database the worst is +73.2 ps at
  FF; with an 80 ps margin it failed, as it should. Run on the released 1.0
  and 1.1 databases, it finds two inputs at 44.3 and 47.3 ps at FF, under the
  flow's margin; their sign-off hold passes, and they stay as released. The
  path-group report has a macro-input group for setup (+126.1 ps at SS on
  run 25's database).
- G15 stays open, as written in its row: the bench is locked, and the phase
  table still counts pclk edges.
- G12 is fixed: the pin comparison takes the supply pins on M9 only and
  lists other layers' changes as notes.

Release 1.3: the compact derivative
-----------------------------------

The derivative's plan and its draft limits were reviewed against the
requirements before they were locked. C1 to C4 come from that review. Later
rows were found while the derivative was laid out, and each gives the run
that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The outline was only an area cap. A 360 by 176 um die (63,360 um2)
       passed it, and so did the planned die turned on its side. The
       spreading units abut the west edge and cannot be drawn to the chg\_
       pins while that edge can be anything from 199 to 213 um. The plan's
       own die was 63,510 um2, over its cap, and its core was not a whole
       number of rows.
     - medium
     - The slot is fixed on the site and row grid: core 5,635 sites by 746
       rows (304.29 by 201.42 um) in the 2.16 um ring, die 308.61 by
       205.74 um. Locked goals bound the die's width, height and area and
       the core's width and height. The pin positions are fixed at the
       trial and given in the integration notes before closure.
     - goals check of conv3d_compact; ``make check-floorplan-1.3`` (slot,
       ratio, pins on their 1.0 edges in 1.0's order); pin table in the
       integration notes, Release 1.3
   * - C2
     - The cycle figures that the plan keeps were not held. The limits asked
       for at most 50,000 and 8 cycles, so an RTL patch that added a
       pipeline stage would move the convolution to about 49,785 cycles and
       pass unstated.
     - low
     - A locked goal pins bench_conv_cycles at exactly 49,780. Any patch
       keeps it and the turnaround within 8.
     - goals check of conv3d_compact (bench_conv_cycles min and max 49,780)
   * - C3
     - Supply joins on M7 break the layer rule. The draft counted the
       grade's upright M7 straps over the macros as part of the via stacks.
       A strap that joins stacks is supply on a signal layer and takes M7
       tracks over the macros, while the grade's own documents said supply
       on M8 and M9 only.
     - low
     - In the derivative no supply strap runs on M7. Where the M8 mesh
       crosses a macro it lies over the macro's own M4 stripes of its net,
       and a macro stack stays only where its M8 pads lie inside a strap of
       its net, so the stacks go straight down. The grade's specification
       and integration notes now name its M7 straps as supply on a signal
       layer, with their reason. The released layout stays.
     - ``make check-floorplan-1.3`` (supply wires on M1, M2, M8 and M9
       only), seen failing on an added M7 supply strap; specification,
       section What stays equal of the grade
   * - C4
     - The size bar is three times the statement of work's estimate. With
       cells = 100,000 the size check admits 150,000 synthesized cells.
     - none
     - No change. The key is twice each level's estimate for every level,
       the derivative synthesizes the locked revision 2 RTL, and its count
       is reported against 1.0's.
     - size check of conv3d_compact; cell counts in the runs record
   * - C5
     - The grid generator takes a strap's offset as its centre line, so
       every M9 pair stood 0.8 um west of the centre meant for it. Over the
       tag macro it also drops a VDD strap that stands one strap gap after
       the VSS strap before it. 1.0 got a 0.8 um strap in its place. In the
       derivative the tag macro's VDD was cut off from the grid, at the
       first floorplan and again once the wide M8 straps were trimmed (C6).
     - medium
     - The derivative's grid script centres each pair by half a strap more
       and moves the tag macro's first pair 1.2 um west, so a strap of each
       net stands wholly over the tag macro. The released grids keep their
       straps.
     - the flow's grid check after the grid (an open stops the stage);
       sign-off grid check of conv3d_compact
   * - C6
     - Over a macro the M8 straps widen to 0.48 um. Where an M9 strap crosses
       the macro's edge, as at both edges of the tag macro, the via arrays of
       the wide and the narrow part under it came too close: 16 V8 cut
       spacing markers after the first route (run 28).
     - medium
     - The wide part stops 0.2 um short of an M9 strap that crosses the
       macro's edge.
     - router DRC of every later run (0 markers from run 29 on); sign-off
       drc check of conv3d_compact
   * - C7
     - The plan asks for about 1% of the logic cells as spares but not at
       which stage. 1% of the placed logic cells (658 spares) was 0.78% of
       the routed ones, because the clock trees, repairs and hold cells add
       about a third more cells after placement.
     - low
     - The spares are 1.3% of the placed logic cells, 1.00% of the routed
       ones (846 of 84,381, run 30). The mended derivative, with a group
       in every bin that has free rows, has 0.95% (816 of 85,701, run 41).
     - ``make spare-report-1.3`` (share of the routed logic cells)
   * - C8
     - A spare flip-flop's clock is tied low. The clock report fails on any
       register that no clock reaches, so it failed on the 47 spare flops.
     - low
     - The clock report counts flops named spare\_ apart and lists them.
     - ``make clock-report-1.3``

Faults of presetn alone
-----------------------

The rows below are faults of the RTL of releases 1.0 to 1.3, revisions 1
and 2, at a reset of the APB domain alone. Each copy of a reset pin is
synchronised into its own domain, so the two sides of a crossing are reset
at different times, and for a pulse shorter than a clock period never
together. The mend is the same change to the RTL of both revisions,
``eco/reset_crossings_rev1.patch`` on revision 1 and
``eco/reset_crossings.patch`` after the release 1.1 patch on revision 2.
Every level that we build carries it. The 850 MHz block, the grade and the
derivative are laid out from the mended RTL. The mend changes the enables of
the clock gates of the status crossing's held and snapshot registers, which a
functional ECO cannot do, since it copies only the data cones of changed
registers onto their existing clock leaves. The revision 2 ECO therefore
starts from the routed database of the mended block. The released layouts
keep the faults (interface notes, Revisions).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - presetn clears INFL_SCALE and CTRL.enable on one pclk edge (P), but
       the core sees the enable through its synchroniser for two more clk
       edges. A grid whose first beat is sampled on the last rising clk
       edge before P, or on the first after it, starts and takes INFL_SCALE
       as 0. The whole grid then runs with the wrong scale, and its
       potential is wrong, with no count or flag.
     - high
     - The core keeps a copy of INFL_SCALE in clk, loaded only while the
       synchronised enable is 0, and takes the copy at a grid start.
     - scale_reset run of both revisions; the crossing reason of the copy
       (``signoff/conv3d_scale_copy.toml``), which every level's
       configuration includes
   * - P2
     - After a presetn pulse shorter than a pclk period, the clk side of the
       status crossing restarts before the pclk side is reset, which then
       also clears the snapshot. The handshake comes out of step, and the
       first read after the pulse can give ERRORS, STATUS.busy and
       STATUS.pass, or TURNAROUND as 0.
     - medium
     - presetn leaves the status crossing alone; rst_n still resets both
       sides.
     - status_reset run of both revisions
   * - P3
     - A presetn pulse shortly after an ERRORS write ends resets the clk
       side of the clear's handshake while the pclk side still holds its
       request, so the clear is repeated and counts made after the write
       are lost. The pulse need not be shorter than a pclk period: a
       13.2 ns pulse that falls 0.9 ns after the write ends is such a case.
     - medium
     - presetn resets only the pclk side of the ERRORS clear, and the clk
       side's acknowledge follows the request through any reset.
     - clear_reset run of both revisions

The coefficient crossing has the same root, but no documented outcome
changes: a word in flight may be written a second time after such a pulse,
and is still written whole or not at all. ``make mend-bench-base`` shows each
of the three runs failing on both revisions before the mend.
