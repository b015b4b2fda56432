Verification
============

The top-level testbench (``tb/conv3d_tb.sv``) checks conv3d at its ports
against the interface notes and the specification. It was written from those
two documents alone and never looks inside the design. Expected east-stream
data comes from the reference model, through the grid cases in
``tests/cases`` (charge, coefficient table, INFL_SCALE and potential of each
case).

How the bench works
-------------------

The bench drives clk at the period given by ``+period_ns`` (1.176 ns by
default) and pclk at 10 ns. The two clocks start at offsets that keep every
clk edge off every pclk edge, so their ratio and phase never repeat. scan_en
and scan_in stay at 0.

The west stream comes from a queue that a driver empties one entry per clk
cycle. An entry is a beat, an idle cycle or a step of rst_n, so a reset can be
released in a known cycle relative to the beats that follow it. Idle cycles
carry random data and, unless a test says otherwise, a random chg_first.

A single process drives APB, so accesses follow each other without idle
cycles, as in a table load. Every access is timed in pclk cycles.

The checker compares every east-stream beat with the expected grid, bit for
bit: pot_data, pot_exp, pot_first, the order of the beats and their count. A
beat when no grid is expected is an error. For every grid the checker measures
the time from the last beat in to the last beat out, and for gap-free grids
the time from the first beat in. The first grid of a run sets both figures and
every later grid must repeat them exactly. Times are counted in clk edges,
from the edge that takes a charge beat to the edge that launches a potential
beat.

The bench also checks these rules at the ports in every run:

- pot_valid and pot_first are never unknown after the first reset;
- pot_first comes only with pot_valid, on the first beat of a grid;
- pot_exp is the same on all eight beats of a pencil;
- pot_valid and pot_first are low from the third clk edge after rst_n falls,
  until a grid is expected again;
- apb_pready is low from the third pclk edge after presetn falls, for as long
  as presetn is low;
- apb_pready is high only in the access phase of an access, and apb_pslverr
  only with apb_pready;
- register reads other than COEF_LO take three pclk cycles and return no
  unknown bits;
- the passes in STATUS.pass follow FX to IX, and STATUS.busy is set exactly
  when STATUS.pass is not 0.

The allowance of two edges after a reset falls follows from the reset
synchroniser of the specification (two asynchronously cleared stages, then two
ordinary stages, with the logic on the last), which asserts the reset in the
logic on the third edge.

A watchdog ends every run after 3 ms of simulated time, and every wait in the
bench has its own limit. A run passes only when its last line is BENCH PASS.
Any failed check prints a line with the time, the clk cycle and what was
expected, and the run then ends with BENCH FAIL.

Runs
----

Each run is one plusarg ``+test=NAME``. The signoff command appends
``+period_ns=1.176``. ``+seed=N`` changes the random gaps and data of idle
cycles (default 1).

.. list-table::
   :header-rows: 1
   :widths: 10 60 15

   * - run
     - what it does
     - review findings
   * - workload
     - Loads the workload table over APB, streams the workload grid without
       gaps and checks its output. Prints ``FIGURE conv_cycles`` (first beat
       in to last beat out), ``FIGURE turnaround_cycles`` (from TURNAROUND,
       which must be 1 to 8) and the start and end of the grid in ns, which
       bound the power window. Its activity is the power workload.
     - R1, R6, R20
   * - random
     - random1 and random2, each with its own table. The second table is
       loaded by the safe sequence (disable, wait until idle, load, scale,
       enable) while the first grid finishes.
     - R3, R6, R9
   * - gaps
     - random2 gap-free, then with random gaps in chg_valid: short and long
       gaps in both pencils of a pair, more in the second pencil, one of 120
       cycles, one in front of the last beat, and chg_first high in some of
       the gaps. The last-in to last-out time must equal the gap-free grid's,
       and TURNAROUND must stay within 8.
     - R12, R25
   * - framing
     - chg_first while disabled, stray beats, a short grid waiting in FX,
       an abort while disabled (aborted and dropped), a grid aborted in
       mid-grid and one aborted by a chg_first in place of its beat 8,192,
       20 beats past 8,192, a chg_first after the last beat and in each of FY
       to IX, a chg_first in every cycle across the end of a grid, a grid with
       chg_first high in its gaps, a chg_first in the cycle after beat 8,192,
       and saturation of the counts at 255. ERRORS is checked after each
       step, and both complete grids are checked bit for bit.
     - R7, R27
   * - reset
     - rst_n alone while the west stream runs and while the east stream runs,
       a 0.3 ns rst_n pulse, and presetn alone twice during a grid (once with
       a read in progress). It checks what each reset clears and keeps, that
       the first beat after rst_n is taken on clk edge 5 and not on edge 4,
       that an APB access set up on pclk edge 5 after presetn is taken and one
       on edge 4 is ignored, that accesses needing the core end with PSLVERR on
       pclk edge 4 after rst_n and are taken on edge 5, that presetn clears
       the staged coefficients, and that a coefficient word in flight when
       either reset asserts is written whole or not at all. A final grid
       shows that the table and both crossings still work.
     - R5, R8, R10, R11, R21, R26
   * - apb
     - Reset values, read-only registers, unmapped and aliased addresses,
       field widths, byte address bits, every access while the core alone is
       in reset, a timed table load, read-back, COEF_INDEX increments and
       wrap, two COEF_HI writes in a row, refused accesses while enabled, in
       FY and in FZ, and a sweep of a COEF_HI write against a grid start
       (refused, discarded with coef_lost, or written). The next convolution
       shows that no refused access had an effect.
     - R8, R9, R17
   * - edge
     - zero, fullscale, negfull, nyquist, single and sparse_table, each with
       its own table where it has one.
     - R2, R4, R13, R14
