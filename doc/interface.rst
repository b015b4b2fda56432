conv3d interface notes
======================

conv3d takes a 32x32x32 charge grid on its west stream, and after a fixed
time gives the potential grid on its east stream. Software loads the
influence table and controls the engine over APB. This document specifies
what is seen at the ports and registers, fully enough to verify from. The
arithmetic that relates the two streams is in the specification (doc/spec.rst).

Ports
-----

Every input and output has a register right behind it.

=============  =====  =====  =====  ===========================================================
port           dir    width  clock  function
=============  =====  =====  =====  ===========================================================
clk            in     1             core clock, 850 MHz
rst_n          in     1             core reset, active low, asynchronous assertion
pclk           in     1             APB clock, 100 MHz, asynchronous to clk
presetn        in     1             APB reset, active low, asynchronous assertion
chg_data       in     64     clk    four charge values, x ascending from bits [15:0]
chg_valid      in     1      clk    beat valid
chg_first      in     1      clk    first beat of a grid, with chg_valid
pot_data       out    64     clk    four potential mantissas, x ascending from bits [15:0]
pot_exp        out    5      clk    exponent of the pencil the beat belongs to
pot_valid      out    1      clk    beat valid
pot_first      out    1      clk    first beat of a grid's output
apb_psel       in     1      pclk   APB select
apb_penable    in     1      pclk   APB enable
apb_pwrite     in     1      pclk   APB write
apb_paddr      in     12     pclk   APB byte address
apb_pwdata     in     32     pclk   APB write data
apb_prdata     out    32     pclk   APB read data
apb_pready     out    1      pclk   APB ready
apb_pslverr    out    1      pclk   APB error
scan_en        in     1             scan shift enable, 0 in functional mode
scan_in        in     8             scan chain inputs
scan_out       out    8             scan chain outputs
=============  =====  =====  =====  ===========================================================

West stream
-----------

A grid is 8,192 beats of four 16-bit charge values. The order is x fastest,
then y, then z: beat b carries x = 4 (b mod 8) .. 4 (b mod 8) + 3 of pencil
(y, z) = ((b div 8) mod 32, b div 256). The stream has no backpressure. Beats
may have gaps (chg_valid low) anywhere.

A beat with chg_valid and chg_first high starts a grid. chg_first without
chg_valid is ignored.

East stream
-----------

The output of a grid is 8,192 beats in the same order as the input. Each beat
carries four 16-bit mantissas and the 5-bit exponent of its pencil, the same
on all eight beats of the pencil. pot_first is high on the grid's first beat
only. The stream may have gaps, and pot_valid is low in them. The potential of
a point is mant * 2^(pot_exp - 16), in the units given in the specification.
pot_exp = 0 marks a pencil whose mantissas are all zero.

For a gap-free grid the time from the first beat in to the last beat out is
49,780 clk cycles. For any grid the time from the last beat in to the last
beat out is 41,589 clk cycles. Both are counted from the clk edge that samples
the first (or the last) beat on chg_* to the edge that drives the last beat
onto pot_*, which the interpolation units sample one edge later.

Grid framing
------------

The engine is idle, or running a grid through passes FX, FY, FZ, IZ, IY and
IX. FX takes the grid's beats; the other passes run on their own. A
chg_first sampled on the clk edge that samples the last output beat, or
later, finds the engine idle.

=============================================================  ============================================================
event                                                          outcome
=============================================================  ============================================================
chg_first while idle and CTRL.enable = 1                       the grid starts; this is its beat 1
chg_first while idle and CTRL.enable = 0                       the grid is dropped; dropped-grid count + 1
chg_first in FX before the grid's beat 8,192                   the running grid is aborted (aborted count + 1); its data
                                                               and pairs in flight are discarded; the new grid then
                                                               starts as if the engine were idle
chg_first after the grid's beat 8,192 (rest of FX to IX)       the new grid is dropped to the end; dropped-grid count + 1
valid beat without chg_first in FX, beats 2 to 8,192           taken
valid beat after beat 8,192, before the next chg_first         dropped; past-8,192 count + 1
any other valid beat not taken                                 dropped; stray-beat count + 1
=============================================================  ============================================================

CTRL.enable is sampled only at chg_first. Clearing it never stops a running
grid. A grid with fewer than 8,192 beats waits in FX until a chg_first
restarts it or rst_n resets the core. Counts saturate at 255.

Each dropped case affects nothing but its count: a running grid goes on, and
its output is unchanged.

APB
---

The slave follows APB with wait states and errors. Its inputs are registered.
A COEF_HI write and a COEF_LO read may wait. Every other access takes three
pclk cycles: the setup phase and two access cycles. apb_pready is high for
one cycle at the end of each access and low otherwise. apb_pslverr is valid
with apb_pready. Every address is a 32-bit word; bits [1:0] of apb_paddr are
ignored. Unmapped addresses read as 0, ignore writes and give no error.

Registers
---------

======  ============  ======  ===================================================================
offset  name          access  fields
======  ============  ======  ===================================================================
0x000   ID            RO      [31:0] 0xC03D0002
0x004   CTRL          RW      [0] enable, reset 0
0x008   STATUS        RO      [0] busy, [3:1] pass, [4] core_reset, [5] coef_pending, [6] coef_lost,
                              [7] saturated, [8] underflow
0x00C   ERRORS        RO, W   [7:0] dropped grids, [15:8] aborted grids, [23:16] stray beats,
                              [31:24] beats past 8,192; a write of any value clears all four and
                              STATUS.coef_lost
0x010   INFL_SCALE    RW      [4:0] maxexp, the largest coefficient exponent of the table, reset 0
0x014   TURNAROUND    RO      [7:0] largest pass turnaround of the last finished grid, in clk cycles
0x020   COEF_INDEX    RW      [10:0] coefficient word address, reset 0
0x024   COEF_LO       RW      [18:0] low coefficient of the word (G(kx))
0x028   COEF_HI       RW      [18:0] high coefficient of the word (G(kx + 4))
======  ============  ======  ===================================================================

Read-only fields read as written above; other bits read 0. Writes to ID,
STATUS and TURNAROUND have no effect and no error.

STATUS.pass is 0 while idle and 1 to 6 for FX to IX. STATUS.core_reset is 1
while the clk domain is in reset, as seen from pclk. coef_pending is 1 while a
coefficient word is crossing to the core. coef_lost is set when the core
discards a coefficient word because it was busy, and is cleared with ERRORS.
Fields that come from the clk domain are at most 8 pclk cycles old when the
read ends.

STATUS.saturated and STATUS.underflow describe the last finished grid, so
that software can find a clamped output without reading every beat:

=================  ================================================================================
field              set when the last finished grid had
=================  ================================================================================
saturated          an output pencil whose natural exponent P is above 31, so its pot_exp was
                   clamped at 31 and its mantissas may be saturated
underflow          a non-zero output pencil whose natural exponent P is below 1, so its pot_exp
                   was clamped at 1 and its precision was cut
=================  ================================================================================

P is defined in the specification (Potential output). Both fields read 0
after a core reset. They keep their values while a grid runs, and take the
new grid's values once its last output beat has left, in the same status
update that clears STATUS.busy. An aborted grid leaves them unchanged, and an
APB reset does not clear them. Of the specification's cases, single sets
underflow alone, overrange sets saturated alone, and the others, workload and
zero among them, set neither.

Coefficient table
-----------------

The table is 2,048 words of two coefficients, addressed as the specification
gives. To load, software writes COEF_INDEX once, then for each word writes
COEF_LO and then COEF_HI. The COEF_HI write sends both to word COEF_INDEX and
then increments COEF_INDEX (modulo 2,048). A COEF_HI write waits (apb_pready
low) while the previous word is still crossing. At three pclk cycles an
access, a full table takes at least 12,288 pclk cycles.

To read back, software writes COEF_INDEX, then for each word reads COEF_LO,
which fetches the word from the macro (with wait states) and returns
G(kx), and then reads COEF_HI, which returns G(kx + 4) from that fetch and
increments COEF_INDEX. A COEF_LO read leaves the staged low coefficient
unchanged. A COEF_HI read never waits or fails. It increments COEF_INDEX even
when the last fetch was refused, and then returns what the last successful
fetch held. Before the first successful fetch after presetn it returns 0.

INFL_SCALE must hold the largest exponent of the loaded table. The core takes
its value at each grid start.

Requests that meet
------------------

=================================================================  ===============================================================
request                                                            outcome
=================================================================  ===============================================================
COEF_HI write, COEF_LO read, INFL_SCALE write while CTRL.enable    PSLVERR, no effect
= 1 or STATUS.busy = 1
COEF_HI write, COEF_LO read, ERRORS write while STATUS.core_reset  PSLVERR at once, no effect
= 1
coefficient word that reaches the core while it is busy (the       word discarded, STATUS.coef_lost set
grid started before the enable was seen cleared)
COEF_LO fetch that reaches the core while it is busy               PSLVERR, STATUS.coef_lost set, COEF_INDEX unchanged
COEF_LO write, COEF_INDEX write at any time                        taken (pclk only)
CTRL write during a grid                                           taken; the running grid goes on, the next chg_first sees it
register reads at any time                                         taken, no wait, no error (COEF_LO aside)
count change during or after an ERRORS write                       the write clears the counts before it ends (a change in the clk
                                                                   cycle of the clear is lost), and a change after its end is
                                                                   counted; if its setup phase is sampled on one of the first
                                                                   eight rising pclk edges after another ERRORS write ends, its
                                                                   clear can instead come up to five pclk cycles after it ends,
                                                                   and a change until then may be lost
=================================================================  ===============================================================

The safe sequence for a table load is: clear CTRL.enable, wait 8 pclk cycles,
read STATUS until busy is 0, load, write INFL_SCALE, set CTRL.enable.

Resets
------

Each reset is asserted asynchronously and released synchronously through a
four-stage synchroniser. rst_n clears both sides of every crossing between the
domains. presetn clears the coefficient crossing and the pclk side of the
ERRORS clear, while the clk-domain fields of the registers keep crossing, so
the first access after presetn reads them as at any other time.

=====================  ============================================================================================
event                  effect
=====================  ============================================================================================
rst_n alone            the core stops and goes idle; a grid in flight is lost and its output stops;
                       pot_valid and pot_first are 0 from the fourth rising clk edge after rst_n falls; valid beats
                       after it count as stray until the next chg_first; ERRORS, TURNAROUND and STATUS.coef_lost
                       are cleared; a coefficient word in flight is lost; the memories keep their contents, so the
                       coefficient table survives; CTRL, INFL_SCALE and COEF_INDEX keep their values
presetn alone          CTRL, INFL_SCALE, COEF_INDEX and the staged coefficients are cleared; apb_pready is 0 while
                       presetn is low, except that an access may still end on one of the first three rising pclk
                       edges after presetn falls; an access that has not ended by then is never answered, so the
                       APB master is reset with presetn; a coefficient word or an ERRORS clear in flight is lost; a
                       running grid goes on and completes, and the next chg_first is dropped unless CTRL.enable is
                       set again; a grid that starts as the reset acts runs with the INFL_SCALE written before it;
                       ERRORS and STATUS.coef_lost keep their values
=====================  ============================================================================================

A coefficient word in flight when a reset asserts is either written whole or
not at all. Because assertion also passes through the synchroniser, the reset
acts on the third rising edge of its clock after the pin falls. A beat sampled
on one of the first two edges is taken, and apb_pready, pot_valid and
pot_first can still be high on the third edge.

First transfer after a reset
----------------------------

==============================================  =======================================================================
port                                            first transfer taken
==============================================  =======================================================================
west stream after rst_n rises                   the beat sampled on the fifth rising clk edge after rst_n rises
APB after presetn rises                         an access whose setup phase is sampled on the fifth rising pclk edge
                                                after presetn rises, or later; earlier ones are never answered, so
                                                the APB master must not start one
APB accesses that need the core, after rst_n    an access whose setup phase is sampled on the fifth rising pclk
rises                                           edge after rst_n rises, or later; earlier ones end with PSLVERR
==============================================  =======================================================================

Beats before these are ignored and not counted. CTRL.enable reaches the core
through a two-stage synchroniser that no reset clears, so the west stream's
first transfer does not wait for it when CTRL.enable was already set.

Timing at the ports
-------------------

==========  ==========================  =====================================
ports       clock                       budget outside the block
==========  ==========================  =====================================
chg_*       clk                         input delay 410 ps
pot_*       clk                         output delay 590 ps
apb_*       pclk                        5 ns input and output
scan_*      clk and pclk in shift mode  project's own, shift at 100 MHz
==========  ==========================  =====================================

Revisions
---------

The ID register gives the revision in its low bits. Revision 2 differs from
revision 1 only in the registers.

==============  ========  ===========  ========  ========  ==============================================
level           revision  ID           clk       released  differences
==============  ========  ===========  ========  ========  ==============================================
conv3d          1         0xC03D0001   1.176 ns  1.0       STATUS[8:7] read 0
conv3d-eco      2         0xC03D0002   1.176 ns  1.1       STATUS.saturated and STATUS.underflow as above
conv3d_1g       2         0xC03D0002   1.000 ns  1.2       none: the 1 GHz grade, a layout of its own
conv3d_compact  2         0xC03D0002   1.176 ns  1.3       none: the compact derivative, a layout of its own
==============  ========  ===========  ========  ========  ==============================================

Ports, pin positions, port timing, the convolution time, the pass turnaround
and every other register are the same in both revisions. The 1 GHz grade
runs the same mended revision 2 RTL as the other revision 2 levels at clk
1.000 ns, with the same registers and cycle figures, the same pins, and port
budgets of the same length in picoseconds (specification, 1 GHz grade).
Every level that we build carries the mend of the reset crossings, so its
resets act as the section Resets gives.

The layouts released as 1.0 to 1.3 (tags ``v1.0`` to ``v1.3``) were built
before the mend of the reset crossings and keep three faults at a reset of
presetn alone. Here P is the third rising pclk edge after presetn falls,
where the registers clear:

- A grid whose first beat is sampled on the last rising clk edge before P,
  or on the first one after it, runs with INFL_SCALE 0. Its whole potential
  grid is wrong, with no count or flag.
- After a presetn pulse shorter than a pclk period, the first read (setup
  phase on the fifth rising pclk edge after presetn rises) can return
  ERRORS, TURNAROUND, STATUS.busy or STATUS.pass as 0.
- A presetn pulse that falls shortly after an ERRORS write ends can clear
  the counts again, so that stray beats counted after the write are lost.
  This is not limited to pulses shorter than a pclk period. A 13.2 ns
  pulse that falls 0.9 ns after the write ends is such a case.

A layout built now and the released layout of the same revision read the
same ID (0xC03D0001 or 0xC03D0002), so software cannot tell them apart by
the ID. The mend adds no feature.
