Integration notes
=================

conv3d is a hard block. The accelerator places four copies, one per
concurrent simulation, each between its charge-spreading units (west, by
abutment) and its interpolation units (east, across a channel). These notes
give what the chip level needs to place, feed, time and drive the block. The
ports and registers are specified in the interface notes (doc/interface.rst).

Views
-----

``make handoff`` builds the views from a clean checkout into
``build/conv3d/handoff/``.

=========  ===============================  ==============================================
view       file                             content
=========  ===============================  ==============================================
GDS        conv3d.gds                       merged with the kit's cells and the macros
LEF        conv3d.lef                       abstract with pins and obstructions
Liberty    conv3d_SS.lib, _TT, _FF          timing views, one corner per session
netlist    conv3d.v                         final netlist with scan stitched
SPEF       conv3d_SS.spef, _TT, _FF         extracted parasitics
SDC        conv3d_func.sdc, conv3d_shift    the block's constraints by mode
=========  ===============================  ==============================================

The Liberty views are written from an SDC without set_driving_cell, each in a
session with one corner loaded, so the fast view carries the fast
clock-to-output.

Pins and edges
--------------

- West edge: chg_data, chg_valid, chg_first, in bus order. The spreading units
  abut here, and the input registers sit within a few microns of the pins.
- East edge: pot_data, pot_exp, pot_valid, pot_first, in bus order. The wires
  to the interpolation units cross a channel, which the 590 ps output budget
  allows for.
- North edge: APB, clocks, resets and scan.

Signals use M1 to M7. M8 and M9 carry the grid and must not be used for
routing over the block.

Clocks and resets
-----------------

clk runs at 850 MHz and pclk at 100 MHz, asynchronous to each other. Both
come from the tester at 100 MHz in scan shift. Each reset is asserted
asynchronously and released through the block's own synchronisers, so the
chip may drive rst_n and presetn from any clock. The first transfer taken after
each reset is given in the interface notes.

Each clock enters at its pin on the north edge and runs through a buffered
tree, with the clock gates inside it, to the registers. On clk the ten
memories hang at the ends of the tree, each behind a buffer of its own. The
insertion delay is the arrival of the clock's rising edge at a register's
clock pin, counted from the edge at the block's clock pin, midway between the
early and the late arrival. The skew is the largest minus the smallest
insertion delay over all registers of the clock. We measured both on run 14's
routed database (commit bbc037e) with extracted parasitics and the functional
constraints, one corner per session (``make clock-report``; the definitions
and the memories' figures are in the own checks notes, section Clock
figures). Times are in ps.

=====  ======  =========  =========  =====  =====  ====  ==========
clock  corner  registers  min        mean   max    skew  memories
=====  ======  =========  =========  =====  =====  ====  ==========
clk    SS      17,858     456        472    529    73    526 to 558
clk    FF      17,858     243        257    295    53    289 to 322
pclk   SS      237        258        264    269    11    none
pclk   FF      237        141        145    148    6.5   none
=====  ======  =========  =========  =====  =====  ====  ==========

The port budgets do not count from the clock pins. In the functional
constraints every input and output delay (streams, APB and scan ports) is
set against the clock at one register of the block, the register whose
insertion delay is nearest the mean of its clock's registers at the corner
being timed. The 410 ps input budget of the west stream and the 590 ps output
budget of the east stream therefore start when the clk edge reaches the
block's registers, 472 ps after it reaches the clk pin at SS and 257 ps at FF.
The APB budgets start 264 ps (SS) and 145 ps (FF) after the edge at pclk.

For the chip this means:

- The chip's tree should reach the block's clk pin 472 ps (SS) before it
  reaches the registers of the spreading and interpolation units that face
  the block. Where it does not, the difference comes out of the chip's side
  of the 410 ps and 590 ps budgets.
- The insertion delay falls by 215 ps from SS to FF. A chip tree balanced at
  SS keeps that relation at FF only as far as its own delay scales alike.
- The Liberty views time every port from the clock pins, so they carry the
  insertion delay, and a chip timing run with them needs no correction.

Power
-----

The grid is M8 (horizontal, on the row grid and over the macros) and M9
(vertical straps, 1.6 um wide). The chip feeds it from bumps at a 50 um pitch,
VDD and VSS staggered by a quarter pitch each way, through 16 um pads on the M9
straps; the sign-off configuration lists the feed points that this assumes. The whole 3% static IR-drop budget of the specification is taken by
the block, because it is the only level below the bumps. A chip that adds a
level of its own grid must share the 3% between the levels, because their
drops add.

Software sequence
-----------------

1. Release presetn and rst_n.
2. Load the influence table (COEF_INDEX, then COEF_LO and COEF_HI for each of
   the 2,048 words) and write INFL_SCALE.
3. Set CTRL.enable.
4. Send grids. Each grid's potential follows a fixed time after its last
   charge beat.
5. To load a new table, clear CTRL.enable, wait until STATUS.busy is 0, and
   repeat from step 2.

Scan
----

Eight chains, scan_in[7:0] to scan_out[7:0]. Chain 7 holds the pclk flops
alone. The first two stages of each reset synchroniser are not scanned. Chip
and write enables of every memory are forced off while scan_en is 1, so scan
shift never writes a memory.
