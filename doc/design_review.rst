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
     - Either reset clears both sides of every crossing; the index travels
       with the data.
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
