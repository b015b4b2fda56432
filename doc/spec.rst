conv3d specification
====================

conv3d turns a 32x32x32 real charge grid into the potential grid of a
particle-mesh Ewald step. It runs a forward 3D FFT, multiplies the spectrum by
the influence function, and runs the inverse 3D FFT. It is one flat block on
ASAP7 with RVT and LVT cells only, clocked at 850 MHz (1.176 ns) at the slow
corner (SS, 0.63 V, 100 C). The accelerator carries four copies, one per
concurrent simulation. A second grade of the same block runs at 1 GHz (1 GHz
grade, below).

What is seen at the ports and registers is specified in the interface notes
(doc/interface.rst). This document fixes the arithmetic, the schedule, the
memories and the physical plan. The reference model (``model/conv3d_model.py``)
implements the arithmetic below and is bit exact to the RTL.

Data flow
---------

The grid is real, so x-pencils are taken in pairs. Two neighbouring pencils
(y = 2p and 2p+1, same z) form one complex pencil, are transformed together
and are separated afterwards. The inverse x pass runs the same steps in
reverse. We use the method of *High Precision 1024-point FFT Processor for 2D
Object Detection*, section 2.3.2, but two of its equations are misprinted, so
all four are derived again below.

There are six passes of 512 pencils of 32 points each.

====  ===================================  ==============================  =========================
pass  reads                                lane work                       writes
====  ===================================  ==============================  =========================
FX    west stream, pencil pairs            packed FFT, separation          banks, (kx, y, z)
FY    banks, y-pencils at (kx, z)          FFT                             banks in place, (kx, ky, z)
FZ    banks, z-pencils at (kx, ky)         FFT, influence multiply         banks in place, (kx, ky, kz)
IZ    banks, z-pencils at (kx, ky)         inverse FFT                     banks in place, (kx, ky, z)
IY    banks, y-pencils at (kx, z)          inverse FFT                     banks in place, (kx, y, z)
IX    banks, word pairs X[k], Y[k]         scramble, inverse FFT           east stream
====  ===================================  ==============================  =========================

The x Nyquist term (kx = 16) is dropped after the separation, because its
influence coefficient is zero. The stored spectrum is kx = 0..15 by 32 by 32,
exactly 16,384 complex words.

There are two lanes (L = 2, a parameter of the top). Each lane takes one
complex point a cycle.

Number formats
--------------

All integers are two's complement unless stated. ``>>`` is an arithmetic
shift right (floor). ``round_k(v)`` for k >= 1 is ``(v + 2^(k-1)) >> k``,
which rounds half up; ``round_0(v) = v``. ``sat_w(v)`` clamps v to the w-bit
signed range.

============================  ======  =====================================================
item                          bits    definition
============================  ======  =====================================================
charge value                  16      integer charge in units of the charge LSB
grid word                     39      re in [17:0], im in [35:18], [38:36] written as zero
stored mantissa               18      normalised, in [-2^16, 2^16 - 1]
pencil tag                    8       signed exponent of a stored pencil; -128 marks a zero pencil
shared exponent S             8       largest tag of a pass (signed)
influence coefficient         19      [18:14] exponent e, [13:0] fraction f
influence scale (maxexp)      5       INFL_SCALE register, largest e of the table
potential mantissa            16      four a beat on pot_data
potential exponent            5       pot_exp; 0 marks a zero pencil
============================  ======  =====================================================

A stored pencil with mantissas m and tag t stands for the values
m * 2^t, in the units of its pass (below). After FZ the units include the
influence scale.

An influence coefficient with e >= 1 has the value
G = (2^14 + f) / 2^14 * 2^(e - 16). A coefficient with e = 0 is zero.

FFT core
--------

Each lane holds a 32-point radix-2^2 single-delay-feedback FFT. It takes
points in natural order and gives them in bit-reversed order. The arithmetic
is defined as the decimation-in-frequency flow graph below, operation by
operation, so that the model can compute it without modelling the pipeline.

Points are complex integers. Position q of the array holds the point with
index q after the input, and the point with frequency index bitrev5(q) after
stage 5.

=========  =======  ==========================================================================================
step       width    operation, on array a[0..31]
=========  =======  ==========================================================================================
input      18       x[n], n = 0..31
stage 1    19       for n in 0..15: (a[n], a[n+16]) := (a[n] + a[n+16], a[n] - a[n+16]); then a[q] := -j a[q] for q in 24..31
stage 2    20       for h in 0,1 and n in 0..7: butterfly on (16h + n, 16h + n + 8)
W32        21       a[16h + 8b + n] := cmul(a[16h + 8b + n], W32^(n (h + 2b))) for h, b in 0,1 and n in 0..7
stage 3    22       for g in 0..3 and m in 0..3: butterfly on (8g + m, 8g + m + 4); then a[8g + 4 + 2 + i] := -j a[8g + 4 + 2 + i] for i in 0,1
stage 4    23       for g in 0..3, c in 0,1 and i in 0,1: butterfly on (8g + 4c + i, 8g + 4c + i + 2)
W8         23       a[8g + 4c + 2d + i] := rot8(a[8g + 4c + 2d + i], i (c + 2d)) for g in 0..3 and c, d, i in 0,1
stage 5    24       for r in 0..15: butterfly on (2r, 2r + 1)
output     24       a[q] is X[bitrev5(q)]
=========  =======  ==========================================================================================

A butterfly on (u, v) sets a[u] := a[u] + a[v] and a[v] := a[u] - a[v] (both
from the old values), exactly. ``-j (re, im)`` is ``(im, -re)``.

``cmul(a, W32^e)`` uses the constants C(e) = round(32768 cos(2 pi e / 32)) and
D(e) = round(-32768 sin(2 pi e / 32)), rounded to nearest:

    re' = round_15(re C - im D), im' = round_15(re D + im C)

Only e = 0..21 occur. The table is:

==  ======  ======  ==  ======  ======
e   C       D       e   C       D
==  ======  ======  ==  ======  ======
0   32768   0       11  -18205  -27246
1   32138   -6393   12  -23170  -23170
2   30274   -12540  13  -27246  -18205
3   27246   -18205  14  -30274  -12540
4   23170   -23170  15  -32138  -6393
5   18205   -27246  16  -32768  0
6   12540   -30274  17  -32138  6393
7   6393    -32138  18  -30274  12540
8   0       -32768  19  -27246  18205
9   -6393   -32138  20  -23170  23170
10  -12540  -30274  21  -18205  27246
==  ======  ======  ==  ======  ======

Note that e = 0, 8 and 16 come out exact, so the trivial twiddles need no
special case. ``rot8(a, e)`` multiplies by W8^e with K = 23170:

==  ==================================================
e   result
==  ==================================================
0   (re, im)
1   (round_15(K (re + im)), round_15(K (im - re)))
2   (im, -re)
3   (round_15(K (im - re)), round_15(-K (re + im)))
==  ==================================================

The inverse transform swaps re and im at the input and at the output of the
same core. The result is the unnormalised inverse, sum x[n] W32^(-nk).

The widths are sized for inputs of up to 2^17 in magnitude, which the IX
scramble can produce. Every operation above is exact at these widths; the
bound after stage 5 is 32 sqrt(2) 2^17 < 2^23.

Lane input alignment
--------------------

In passes FY to IX a value m read from a stored pencil with tag t enters the
lane as ``round_k(m)`` with k = min(S - t, 31), where S is the shared exponent
of the pass that wrote it. The lane's input exponent is then S. A value from
a zero pencil enters as 0. In FX the lane input is the charge value and the
input exponent is 0.

Influence multiply
------------------

In FZ every core output X (frequency point (kx, ky, kz)) is multiplied in the
order the core gives it. With ky' = min(ky, 32 - ky), kz' = min(kz, 32 - kz)
and the coefficient (e, f) of (kx, ky', kz'):

- if e = 0, ky' = 16 or kz' = 16: the product is 0;
- otherwise, with M = 2^14 + f and k = 14 + max(maxexp - e, 0):
  product = round_k(X M), for re and im alike.

The product has the units of the input times 2^(maxexp - 16). Products fit
24 bits, because the FZ lane input is a stored mantissa (at most 2^16), so
the core output is below 2^21.5, and M < 2^15.

Coefficient memory
------------------

One word of u_coef holds two coefficients that the two lanes use in the same
cycle of FZ: bits [18:0] hold G(kx, ky', kz') and bits [37:19] hold
G(kx + 4, ky', kz'), for kx in {0-3, 8-11}. Bit 38 is zero. The address is
``{kx[3], kx[1:0], ky'[3:0], kz'[3:0]}``, so the table is 2,048 words.
Coefficients for ky' = 16 or kz' = 16 are not stored.

Separation after FX
-------------------

The FX lane input is z[n] = rho(n, 2p, z) + j rho(n, 2p + 1, z). With
Z = FFT(z) and k' = (32 - k) mod 32, the spectra of the two real pencils are

    X[k] = ((Zr[k] + Zr[k']) + j (Zi[k] - Zi[k'])) / 2
    Y[k] = ((Zi[k] + Zi[k']) + j (Zr[k'] - Zr[k])) / 2

for k = 0..15. The halving is taken into the tag (below), so the lane computes
the sums exactly: X2[k] = (Zr[k] + Zr[k'], Zi[k] - Zi[k']) and
Y2[k] = (Zi[k] + Zi[k'], Zr[k'] - Zr[k]). The pair's output is 32 words in the
order X2[0], Y2[0], X2[1], Y2[1], ... Y2[15], written to (kx, 2p, z) and
(kx, 2p + 1, z).

Both equations follow from Z = X + jY with X and Y Hermitian. The reference's
form of Re Y[k] is wrong: for x = 0 and y an impulse every Z[k] is j, and
Re Y[k] must be 1.

Scramble before IX
------------------

IX reads X[k] = word (k, 2p, z) and Y[k] = word (k, 2p + 1, z) for k = 0..15,
aligns them as above, and forms the lane input

    Z[0] = Xr[0] + j Yr[0]
    Z[k] = (Xr[k] - Yi[k]) + j (Xi[k] + Yr[k])        k = 1..15
    Z[16] = 0
    Z[32 - k] = (Xr[k] + Yi[k]) + j (Yr[k] - Xi[k])   k = 1..15

This is Z = X + jY with X[32 - k] = conj(X[k]). X[0] and Y[0] are real in
exact arithmetic, so their imaginary parts are dropped. The sign of Yr[0] is
positive (the reference prints it negative). The sums are at most 2^17 in
magnitude and fit the 18-bit lane input. The inverse FFT of Z gives
rho'(x, 2p) + j rho'(x, 2p + 1).

Headroom, normalisation and tags
--------------------------------

A pencil's headroom is measured on the values that enter the reorder buffer:
the core outputs, or in FZ the products. For a value v let
mag(v) = v for v >= 0 and -v - 1 otherwise. Let M be the OR of mag over all
64 components of the pencil and b = bitlen(M) (0 for M = 0). In FX, b is taken
one higher, because the separation sums can be twice the core outputs.

- If M = 0 the pencil is a zero pencil. Its mantissas are written as 0 and its
  tag is -128.
- Otherwise s = 16 - b. A value v is stored as sat_17(v << s) for s >= 0 and
  sat_17(round_(-s)(v)) for s < 0. The tag is E - s, or E - s - 1 in FX,
  where E is the lane's input exponent.

A stored mantissa is then in [-2^16, 2^16 - 1]. This leaves one guard bit in
the 18-bit word for the scramble sums and for negation.

The shared exponent S of a pass is the largest tag of the pass. A zero pencil
never sets it. If every pencil of a pass is zero, S is -128.

Tag ranges. FX gives tags in [-15, 8]. A middle pass moves S by at most -15
or +8, so after IY the tags lie in [-75, 40] and never reach -128 or wrap.

Potential output
----------------

IX gives, for each pair, 32 complex values c of 24 bits. The real parts form
pencil y = 2p and the imaginary parts pencil y = 2p + 1. Each of the two real
pencils is normalised on its own:

- M and b as above, over its 32 values. If M = 0, pot_exp is 0 and every
  mantissa is 0.
- Otherwise the natural exponent is P = S + maxexp + b - 30, where S is the shared
  exponent of IY. pot_exp = min(max(P, 1), 31), and with
  u = S + maxexp - 15 - pot_exp each mantissa is sat_16(v << u) for u >= 0 and
  sat_16(round_(-u)(v)) for u < 0.

A pencil then stands for the potential mant * 2^(pot_exp - 16), in units of
the charge LSB times the coefficient unit, for the convolution
phi = IDFT(G DFT(rho)) with the usual 1/32768 of the inverse. The reference
is therefore fixed by the 16-bit input scale and the influence scale; pot_exp
codes 1 and 31 are clamps, and only the mantissas show where a clamp cut
precision or saturated.

The east stream sends a pair's real pencil before its imaginary one, while
both lanes give one point of both pencils a cycle, lane 1 sixteen cycles
behind lane 0. The last real beat of a pair is complete only with point 31,
so each pair's 16 beats leave one a cycle from 25 cycles after its first
normalised mantissa, and the stream runs without gaps. The buffer then holds
64 mantissas in steady state, one pair's worth. We keep them as whole beats.
Each lane gathers three mantissas of each pencil in a 48-bit register, and a
beat is written with its fourth mantissa into one of 19 slots of 64 bits. At
most 17 beats wait at once, but each beat has a fixed slot that repeats every
32 cycles, and 19 beats of one period overlap pairwise, so 19 slots is the
least for a fixed map. The buffer is 1,408 bits (19 x 64 + 4 x 48), and a
pair's first beat reaches the east port register 29 cycles after the lane's
first point.

Memories and bank map
---------------------

=============  ================  ======================================
instance       macro             content
=============  ================  ======================================
u_bank0..7     fakeram7_2048x39  the grid, one complex point a word
u_coef         fakeram7_2048x39  influence coefficients
u_tags         fakeram7_256x32   pencil tags of two passes, four a word
=============  ================  ======================================

All memories are behind the wrappers ``sram_2048x39`` and ``sram_256x32``. The
wrappers carry their own behavioural model, because the kit's model ORs
writes and gives X when not enabled. No macro has a write mask. Chip and write
enables are forced off while ``scan_en`` is 1, so scan shift never writes a
memory.

A stored point (i, j, k) = (kx, y or ky, z or kz) lies in bank
(i + j + k) mod 8 at address {k[4:0], j[4:0], i[3]}. Every pencil along any
axis visits the banks in rotation.

Schedule of the middle passes
-----------------------------

Both lanes run in lockstep. Lane 0's pencil q (0..255) has base (the sum of
its two fixed coordinates) q mod 8: its outer coordinate is taken from the
list below in order, and its inner coordinate is (q - outer) mod (inner
range). Lane 1 takes lane 0's inner value with the outer coordinate 4 higher,
so its base is (q + 4) mod 8 and the two reads of a cycle are four banks
apart.

=======  ====================================  =================  ===========
pass     outer, lane 0 (lane 1 adds 4)         inner              along
=======  ====================================  =================  ===========
FY       z in 0-3, 8-11, 16-19, 24-27          kx (16 values)     y
FZ, IZ   kx in 0-3, 8-11                       ky (32 values)     z
IY       kx in 0-3, 8-11                       z (32 values)      y
=======  ====================================  =================  ===========

Writes are in place and in natural order, D cycles after the read of the same
point, from a second pencil counter started D cycles after the read counter.
With m = D div 32 and d = D mod 32 the four accesses of a cycle are distinct
when (m + d) mod 4 is 1 or 2, and also at D = 32, 64 and 96. The largest such
D up to 105 is 103. Each pass pads its read path and lane latency to such a
D.

Both counters reach the macros through the same number of registers, so two
accesses that the counters issue in one cycle meet the banks in one cycle.

=====  ===========================================  ===========================================
stage  read                                         write
=====  ===========================================  ===========================================
0      read counter, tag cache lookup               write counter, lane output
1      address register (address generator)         address register, hub write register
2      bank-side register at the macro's pins       bank-side register at the macro's pins
3      macro output
4      bank read register
5      hub register, lane input
=====  ===========================================  ===========================================

The lane latency (in_first to out_first, influence multiplier included) is 86
cycles in every pass, so the shortest distance is 5 + 86 = 91. It is allowed
(m = 2, d = 27), and all four middle passes use D = 91 without padding. A
latency that lands on a forbidden value would be padded with extra hub
registers on the read side. Above 32 the allowed values are never more than
three apart, so at most two such registers are needed.

In FZ the lanes run kx and kx + 4 at the same (ky, kz), so one coefficient read
a cycle serves both.

FX and IX
---------

FX only writes and IX only reads. Lane 0 takes pair p and lane 1 pair p + 1,
16 cycles later. With the word order X2[0], Y2[0], X2[1], Y2[1], ... the two
writes of a cycle are 6 banks apart within one z, and 5 or 3 apart across a z
boundary, so they never meet. IX reads in the same order and the same
offset.

The input packer starts a pair only when all 16 of its beats are buffered,
and only at a 16-cycle slot boundary. Gaps in the west stream are handled by
a common hold: at a slot boundary where the next pair is not yet buffered,
both lanes, the write counter and the exponent unit stop until it is. Every
pair therefore starts in the cycle after its last beat arrives, or at its
slot if that is later, and the time from the last beat in to the last FX write
is fixed. After the last pair the lanes run freely until FX is written out.

The packer writes each taken beat into a ring of 18 rows. A row holds four x
positions of both pencils of a pair (two 64-bit halves, 2,304 bits for the
ring), and a pair takes eight consecutive rows. Beat b of a pair goes to row
b mod 8, into the half of pencil 2p for b < 8 and of pencil 2p + 1 otherwise.
A lane reads a row for four points and frees it after the fourth. A pair
starts exactly in the cycle after its last beat is written, because it can
never be ready before its slot: the pair before it also started on its own
last beat. Beats therefore never arrive earlier, relative to the lanes, than
in a gap-free grid, and there beat 7 of the pair two ahead is written in the
cycle of the last read of its row. 18 rows is the least ring that works. With
17, rows are overwritten before they are read.

The hold drives the enable of every lane register, so it comes from a
register, computed a cycle ahead from the slot phase and the numbers of
buffered and started pairs. The FX write counter starts at lane 0's first
output word and, like the lanes, steps only on advancing cycles. The tags of
FX are taken on the same condition.

From the first beat in to the last FX write a gap-free grid takes 8,192 + 120
cycles: one for the port register, 16 to buffer the first pair, one for the
lane input register, 16 for lane 1 and 86 for the lane.

The IX lane input for a pair starts once (X[15], Y[15]) has been read, because
Z[15] and Z[17] need it. Each lane keeps a 16-entry scramble buffer of
(X[k], Y[k]).

In IX the read counter runs 8,192 + 16 cycles, with lane 1 reading 16 cycles
behind lane 0. Each lane's words pass the crossbar, then rfft_pack (alignment,
scramble buffer and scramble, 20 cycles) and then the lane in raw output mode,
so the last lane output comes 8,192 + 127 cycles after the first IX read.

Exponent unit and turnaround
----------------------------

Each pencil's tag is written to u_tags as it leaves the lane. The exponent unit
keeps the pass's shared exponent, the largest tag. On the next pass every
value read is aligned by (S - tag of its source pencil).

============  =================================  ================================
next pass     source tags a pencil needs         shared by
============  =================================  ================================
FY (kx, z)    16 FX tags (p = 0..15, z)          the 16 pencils of one outer z
FZ (kx, ky)   32 FY tags (kx, z = 0..31)         the 32 pencils of one outer kx
IZ (kx, ky)   1 FZ tag (kx, ky)                  one pencil
IY (kx, z)    32 IZ tags (kx, ky = 0..31)        the 32 pencils of one outer kx
IX (p, z)     16 IY tags (kx = 0..15, z)         both lanes, 16 pairs of one z
============  =================================  ================================

Each lane has a 32-entry tag cache. The tag macro has no write mask, so each
tag is merged into its word by a read-modify-write. Tags are laid out in the
order the next pass reads them. The groups that open a pass are read between
the previous pass's last read and its last write, and the tags of its last
pencils are passed straight from the normaliser into the caches.

FX, FZ and IY write words 0 to 127 of u_tags and FY and IZ words 128 to 255,
so each pass reads the half that the pass before it wrote. A tag goes to byte
(member mod 4) of word (group size / 4) * group + member div 4:

==========  =========  ============================  ==========
written in  group      member                        group size
==========  =========  ============================  ==========
FX          z          p                             16
FY          kx         z                             32
FZ          kx         (ky + kx0) mod 32             32
IZ          kx         ky                            32
IY          z          kx                            16
==========  =========  ============================  ==========

Here kx0 is kx with bit 2 cleared, the lane 0 outer coordinate, so an FZ tag
lands at the position of its pencil in the IZ group. A lane reading point n of
its pencil q looks up member n div 2 in FY and IX (n is the word number in
IX), n in FZ and IY, and q mod 32 in IZ.

Tags wait in a four-entry queue. A read-modify-write reads the word, merges
the tag in the cycle the word comes out and writes it back two cycles after
the read. Only one is under way at a time, so two never meet on one word. The
tag port serves that write first, then cache loads, then the next queued read.

During the last pencil of a group each lane loads its next group word by
word. Word j is read once the lane has passed its old entries: from point
8j + 8 in FY and IX, from point 4j + 4 in FZ and IY, and at once in IZ, whose
last pencil uses entry 31 alone. The last word follows the end of the pencil.
The window from a word's earliest read to its first use is 24 cycles in FY
and IX, 28 in FZ and IY and at least 31 in IZ, and the loads of both lanes and
the queued tags take a few cycles of it.

When a pass issues its last read (in FX, when the last point enters lane 1),
the unit waits until the queue is empty, so that every earlier tag is in the
macro, and then loads the first group of each lane of the next pass (four or
eight words each). A tag that arrives from the last read on is also written
straight into its cache entry if it belongs to an opening group, and the entry
is marked so that a load of an older copy of its word cannot overwrite it.

The shared exponent of a pass is kept as its tags arrive, zero pencils
excluded. At the start of the next pass it becomes that pass's S, which the
lanes take as their input exponent and which aligns every read. The alignment
is looked up in stage 0, subtracted and limited to 31 in stage 1, and delayed
to the lane input in step with the data.

The turnaround, from the last write of a pass to the first aligned read of the
next, is at most 8 cycles. Reads of pass n+1 start only after the last write
of pass n, because the alignment needs the final shared exponent and the
banks hold the last pencils. STATUS reports the largest turnaround of the last
convolution (interface notes).

The next pass starts in the cycle after the last write counter step, and its
read counter one cycle later, so the turnaround is 2 cycles at the counters
and at the banks alike. By then S is final, because the last tag comes before
the last pencil's first output word, more than 31 cycles before the last
write. The opening groups need the queue drained and 16 tag reads, against a
window of D = 91 cycles (88 in FX), and an assertion checks that they are
loaded when the next pass starts. pass_ctrl measures each turnaround between
the two counter steps.

Cycle budget
------------

The time from the first word in to the last word out of a gap-free grid is a
constant, and for any grid the time from the last word in to the last word
out is a constant. The target for the first is at most 50,000 cycles at L = 2.

The figures below were measured in simulation of the whole design, from the
cycle in which the first beat is at the chg_* pins to the cycle in which the
last beat is at the pot_* pins, both included. Counted as in the interface
notes (East stream), the same grid takes 49,780 cycles.

==========================================================  ===========
item                                                        cycles
==========================================================  ===========
6 passes of 8,192 cycles                                    49,152
FX: port register, first pair, lane input, lane 1, lane     120
FY, FZ, IZ and IY: D = 91 each                              364
5 turnarounds of 2 cycles (one idle cycle each)             5
IX: lane 1, read path, rfft_pack, lane                      127
output stream and east port register                        14
total, gap-free                                             49,782
==========================================================  ===========

The time from the last word in to the last word out is the total less 8,191
cycles (41,591, or 41,589 counted as in the interface notes), for any grid,
because gaps only hold FX and its work after the last pair is fixed.

Grid control
------------

Grid framing, the enable, and the outcome of every request that can meet
another are specified in the interface notes. In short: a grid is accepted
while idle and enabled; chg_first during FX restarts FX only before the
current grid's beat 8,192 is accepted, and later it is dropped to the end of
the convolution; every dropped case is counted.

pass_ctrl decides on each beat in the cycle after the port register takes it.
It counts the beats taken of the running grid, and FX receives while that
count is below 8,192. A flag set by beat 8,192 and cleared by any chg_first
tells a beat past 8,192 from a stray beat. A chg_first that meets a receiving
FX is counted as aborted and then handled as if the engine were idle: it
starts the grid if CTRL.enable is set, and otherwise is also counted as
dropped and the engine goes idle. The core's copy of INFL_SCALE (Clocks,
resets and modes) is taken at every grid start.

A grid start clears the lanes, the packer, both counters and the exponent unit
in the same cycle, so nothing of an aborted grid reaches the new one. The
writes already in the crossbar land within two cycles, long before the new
grid's first write. The counts saturate at 255, and an ERRORS clear wins over
a count in the same cycle.

Each pass from FX to IY ends with its last write counter step, and the next
one starts in the cycle after. The lanes are cleared in a pass's first cycle,
so each pass restarts their pencil phase. IX ends with the output stream's
last beat, which makes the engine idle and moves the grid's largest
turnaround to TURNAROUND.

Core units
----------

The units below sit between the ports, the memories and the lanes. Their
register and cell counts come from a trial synthesis of each unit alone at
1.176 ns (estimates, before scan and layout).

The lane count is the top's parameter LANES, and the design supports only
LANES = 2: the schedule, the bank offsets of the two lanes, the coefficient
word and the tag layout are all built for two lanes, and elaboration stops on
any other value.

============  ===========================================================  =========  =====
unit          function                                                     registers  cells
============  ===========================================================  =========  =====
pass_ctrl     framing, counts, pass sequence, turnaround                   81         358
addr_gen      read and write counters, bank and address of each access     205        741
xbar          bank-side access and read registers, hub registers           864        2,618
exp_unit      tag queue and port, caches, shared exponent, alignment       872        4,199
in_packer     pair ring, slots and hold, lane input registers              2,464      8,673
coef_port     coefficient macro port                                       93         246
============  ===========================================================  =========  =====

pass_ctrl holds the only state that decides what a beat is, and it is never
gated. It gives the lanes their clear and the other units the pass, its
first cycle and the grid start.

addr_gen keeps one read and one write counter per pass. In the middle passes
the write counter starts D cycles after the read counter. In FX it starts at
lane 0's first output word and steps on advancing cycles only. In FX and IX
lane 1's position is the counter less 16. The bank and address of each lane's
access are decoded from the pass and the position and registered, and the
sideband of each read (valid, first and the pencil's coordinates) is delayed
to the lane input in step with the data. The coordinates go with the pencil as
in_info ([3:0] kx or p, [8:4] the other coordinate), so the lanes' tag_info
names the pencil a tag belongs to, and infl_mul reads (kx, ky) from it in FZ.

xbar routes the two read and two write ports to the eight banks. Each bank has
its own access register (chip enable, write enable, address, write data) and
read register beside its pins, and the hub keeps one write and one read
register per port. A bank takes the port whose bank number matches, and an
assertion fires if two ports select one bank in a cycle.

in_packer buffers the west stream in its ring (FX and IX above) and feeds each
lane through a registered input stage. The ring is read without its clock, so
the packer's gate opens only in cycles with a beat to write, the grid's first
beat included. The counters and the hold are on the ungated clock.

The lanes and their input select take the pass one cycle late from registers
of their own, and so do the address generator and the exponent unit. Reads
of a pass start in the cycle after its start, so they always see the new
pass, and the pass decode leaves the paths into the address decode and the
multiplier.

The coefficient port gives u_coef to infl_mul in FZ. A coefficient write or
fetch from the register block is served only while the engine is idle and
otherwise answered at once with coef_lost. An assertion fires if both ever
meet.

Clocks, resets and modes
------------------------

=====  ======  =========================  ======================================
clock  port    period                     domain
=====  ======  =========================  ======================================
clk    clk     1.176 ns (func), 10 ns     everything but the APB registers
pclk   pclk    10 ns                      APB registers, asynchronous to clk
=====  ======  =========================  ======================================

Each reset (rst_n for clk, presetn for pclk) enters its domain through a
four-stage synchroniser. The first two stages are DFFASRHQNx1 cells with an
asynchronous clear, which are not scanned and are listed as such. The other
two are ordinary flops. Logic and clock gates use only the last stage, so the
reset is asserted and released synchronously in both domains, and a pulse
shorter than a clock period is still caught. Each reset is also synchronised
into the other domain in the same way. Every other flop has a synchronous
reset, or none, because no ASAP7 scan flop has an asynchronous one.

The two copies of a reset pin do not overlap for a pulse shorter than a clock
period, so no crossing may depend on both sides being reset together. rst_n
resets both sides of every crossing. presetn resets both sides of the
coefficient crossing, whose word is written whole or not at all, and only the
pclk side of the ERRORS clear, whose acknowledge follows the request through
any reset. The status crossing runs on through presetn. Its clk side is reset
by rst_n alone, and its pclk side by rst_n as synchronised into pclk. The
core keeps its own copy of INFL_SCALE in clk, loaded only while the
synchronised CTRL.enable is 0, because presetn clears the register and the
enable on the same edge while the core still sees the enable for two clk
edges.

Every level that we build carries these rules, which are the mend of the
reset crossings (design review P1 to P3). Revision 1 takes them from
``eco/reset_crossings_rev1.patch`` on the frozen RTL, and revision 2 from
``eco/reset_crossings.patch`` after the 1.1 patch. The layouts released as
1.0 to 1.3 were built before the mend (interface notes, Revisions).

The modes are ``func`` and ``shift``. In shift both clocks run at 100 MHz from
the tester and ``scan_en`` is 1.

Scan is full scan in 8 chains (scan_in[7:0], scan_out[7:0]). The pclk flops
have a chain of their own, so no chain changes clock. Scan flops are swapped
in after the floorplan and stitched by location after global placement. The
scan ports stand in the RTL, with scan_out tied low until stitching.

Clock gates are integrated clock gates behind the wrapper ``clock_gate``, with
the test enable tied to ``scan_en``. The lanes, crossbar and multipliers are
gated between grids, the packer's buffers outside FX and the output buffers
outside IX. ``infl_mul`` shares the lanes' gate, because its registers carry
the values of every pass (it multiplies by one outside FZ). Every gate enable is ORed with its domain's
synchronised reset, so gated flops see the reset, and a gate stays open one
cycle past its unit's last output. Port registers, valid and first flags,
grid-start detection, error counters and the pass state are never gated.

Units
-----

==============  ==============================================  ===========  =================  ===================
module          function                                        estimate     cells              area (um2)
==============  ==============================================  ===========  =================  ===================
fft_lane (x2)   input alignment, radix-2^2 SDF FFT, reorder     15,000 each  14,700 and 14,573  2,363.5 and 2,356.6
                buffer, headroom, normalise, FX separation
infl_mul        coefficient fetch, fold, Nyquist zero, four     5,000        5,027              729.6
                24x15 multipliers
rfft_pack (x2)  scramble buffer and scramble before IX          2,000 each   2,648 and 2,630    551.8 and 551.1
in_packer       west stream to pencil pairs, slot alignment,    3,500        5,803              1,206.3
                FX hold
out_stream      output normalisation, east stream, pencil       3,000        5,124              914.1
                exponent
addr_gen        pencil order, bank and address, read and        1,000        894                121.0
                write counters
xbar            bank-side and hub registers, 8 banks to 2       3,500        2,509              424.1
                read and 2 write ports
exp_unit        tags, shared exponent, tag caches, tag macro    1,500        3,666              560.3
                access
pass_ctrl       pass sequence, turnaround, start and done       600          401                50.2
apb_regs        registers, coefficient load, clock-domain       1,500        836                131.5
                crossings
coef_port       coefficient macro port                          none         222                36.9
wrappers        SRAMs, clock gates, synchronisers               small        61                 8.9
top level       west and east port registers, lane modes,       none         572                83.8
                lane input select
total                                                                        59,666             10,089.6
==============  ==============================================  ===========  =================  ===================

The separation sits in the lane's output stage, because it reads the reorder
buffer. Its address map orders the reads so that Z[k] and Z[32 - k] come out
in consecutive cycles, which keeps the buffer at one read port.

The measured columns count standard cells and their area, macros excluded,
as ``make unit-area`` gives them on commit a4689f6, whose RTL is the frozen
RTL. The block's netlist is flat and names only its registers by unit, so the
target runs the block's synthesis again with the same libraries, constraints
and options, but keeps each module that the top instantiates as a module of
its own, and reads the synthesis report of cells by module. The two figures
of fft_lane and rfft_pack are lane 0's and lane 1's. Apart from constants,
logic is not optimised across the kept borders, so each unit carries the
gates at its own ports.

The units add up to 59,666 cells and 10,089.6 um2. The flat synthesis of the
same RTL, whose netlist runs 14 and 16 signed off, gives 59,595 cells and 10,097.0
um2. Every register lies in the same unit with the same polarity in both
runs, so the 71 extra cells (0.12%) are combinational gates and four clock
gates, while the area is 7.4 um2 (0.07%) smaller. The plan gave no estimate
for coef_port or the top level. in_packer, out_stream and exp_unit are
furthest over their estimates, by 66%, 71% and 144%.

The script stops with an error when a report line cannot be read, a module
is missing or a unit has no cells. It was seen to stop on one copy of the
report for each of these faults.

Floorplan
---------

The plan estimated 7,200 um2 of standard cells after scan (about 9,800 scan
flops and 42,000 other cells). The first synthesis of the complete RTL gave
59,729 cells with about 18,000 registers, so the planned size is corrected to
about 60,000 cells. The registers are nearly twice the plan's count, mostly in
the lanes' delay lines and reorder buffers (about 4,000 a lane), the input
packer's pair buffer and the output stream's buffer. With the macros at
30,834 um2, the cells take about 11,900 um2 after the scan swap, and 52%
utilisation (cells, taps and macros over the core) at 3:2 sets the core to
351.0 by 234.09 um (6,500 sites by 867 rows), long side west to east. The
runs record gives the figures of each run.

The 2048x39 macros are 20.3 by 166.6 um with every pin on one long edge (M4).
They stand upright, centred in y, in face-to-face pairs so that two pin edges
share one channel:

    west | in_packer | B0> <B1  B2> <B3 | lane 0, hub, exp_unit + tags, lane 1 | B4> <B5  B6> <B7 | coef> | out_stream | east

The bank-side registers of the crossbar sit in the pair channels next to the
pins. The charge stream crosses the west bank group and the potential stream
the east group on M6 over the macros, with one register stage at each end.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 09e9860. The outline at freeze is a die of
355.32 by 238.41 um and a core of 351.0 by 234.09 um. From then on an RTL change
needs a reason from a report, a review or a failing test, written in its commit
message and in the runs record.

Power grid
----------

Signals use M1 to M7 and the grid M8 and M9. The cell rails and the macros' M4
supply stripes run parallel to M8, so they are joined by via stacks under the
vertical M9 straps. M8 forms the cross mesh: over the rows it lies on the
rails, and over each macro on the macro's own supply stripes, so that it
crosses the whole core. M9 straps are 1.6 um wide, in VDD and VSS pairs: three
pairs over each 2048x39 macro, two over the tag macro, and at least one in
every pair channel and band. The stacks from M9 down to the macros' stripes
have up to four cuts a layer, and those down to the cell rails one. The block
is the only level, so the whole 3% static IR-drop limit is its own. It is fed
by the chip's bumps at a 50 um pitch, VDD and VSS staggered by a quarter pitch
each way, each bump over a 16 um pad that feeds the M9 straps of its net under
it. The chip places the bumps, so the drop must also hold with the bump grid
moved by any fraction of a pitch over the block.

Library set
-----------

A script derives the RVT and LVT Liberty, LEF and GDS set from the installed
kit at build time. Synthesis, placement, routing and sign-off read only that
set, so an SLVT cell cannot appear. A report counts the instances and the
cell area of each Vt in the routed database, logic and physical cells apart.

1 GHz grade
-----------

Release 1.2 adds a second speed grade of revision 2 (conv3d_1g). Its core
clock runs at 1 GHz for a 32 Gb/s lane rate, still one 32-bit flit a cycle.
The grade uses the mended revision 2 RTL and testbench, which are the 1.0 RTL
with the 1.1 patch and the mend of the reset crossings (Clocks, resets and
modes), and reads ID 0xC03D0002. The cycle schedule is therefore that of
1.1. The grade's function run (verification notes, 1 GHz grade bench
clocks) gave 49,780 cycles from the first word in to the last word out, a
turnaround of 2 cycles and 41,589 cycles from the last word in to the last
word out, as in 1.1.

The grade is a layout of its own in the 1.0 outline, with the pins and the
M9 straps of 1.0, so that the chip can place either grade in the same slot.
The macros keep their 1.0 places, because the M9 straps follow them.
Placement, the clock trees, the grid below M9 and the Vt mix are the grade's
own.

Clocks
~~~~~~

=====  ========  ======  ====================================
clock  func      shift   at 850 MHz
=====  ========  ======  ====================================
clk    1.000 ns  10 ns   1.176 ns in func
pclk   10 ns     10 ns   the same, asynchronous to clk
=====  ========  ======  ====================================

The uncertainties (35 ps setup, 8 ps hold) and the derates are those of
850 MHz: 5% on cells and nets, and 10% on the arcs of the SRAM macros, whose
timing views are typical only. The functional constraints are
``constraints/conv3d_1g_func.sdc``, and the shift constraints are those of
1.0. The raw resets stay bounded to 1,000 ps, now exactly one core period.
Each crossing between clk and pclk is bounded to one core period, now
1,000 ps, and has no hold relation.

Port budgets
~~~~~~~~~~~~

The neighbours' delays do not shrink with our clock. The spreading units
abut the west edge, and the east wires cross the same channel as before. The
stream budgets therefore stay in picoseconds and take a larger share of the
cycle.

=======  ======================  ========================  ========================
ports    budget outside          at 850 MHz (1.176 ns)     at 1 GHz (1.000 ns)
=======  ======================  ========================  ========================
chg_*    input delay             410 ps, 35% of the cycle  410 ps, 41%
pot_*    output delay            590 ps, 50%               590 ps, 59%
apb_*    input and output delay  5 ns of pclk              5 ns of pclk
scan_*   both, func mode         588 ps, half the cycle    500 ps, half the cycle
=======  ======================  ========================  ========================

The scan budget is set in the grade's own sign-off configuration
(``signoff/conv3d_1g_base.toml``), and the 850 MHz configurations keep
588 ps each in their own file. Chain 7 shifts on pclk, so its two ports
count the same 500 ps against the 10 ns period of pclk.

What is left inside the block at SS is the period less the budget outside
and the setup uncertainty. We compare it with what the same path took in the
routed 1.0 block: its window at 1.176 ns with the 1.0 budgets, less the
slack that ``make check-views`` read in the block's own timing of the 1.0
layout (runs 16 and 19, router's timer), which was +203 ps at chg_valid,
+310 ps at pot_data[0] and +127 ps at scan_in[5]. Times in ps:

==========================  ========  =========  ===================
figure                      chg\_ in  pot\_ out  scan\_, clk chains
==========================  ========  =========  ===================
period                      1,000     1,000      1,000
budget outside the block    410       590        500
setup uncertainty           35        35         35
left inside the block       555       375        465
taken by the 1.0 layout     528       241        426
margin at 1 GHz (estimate)  +27       +134       +39
==========================  ========  =========  ===================

On an input, what is left holds the buffers and wire from the pin to the
input registers, their setup time (about 21 ps for SDFHx1 at SS), and the
OCV between the late clock arrival at the reference register, from which the
input delay counts, and the early arrival at the capturing register.
chg_valid drives the enables of the 64 input data registers from one pin, so
its buffer tree and where those registers stand decide the path. On an
output, what is left holds the clock-to-output: the port register's
clock-to-Q (about 90 ps for SDFHx1 at SS), the output buffer and the 4 fF
pin load, and the OCV between the port register's late arrival and the
reference register's early one. The scan_in paths end at the chain heads and
the scan_out paths start at the tails, so the chains' ends are placed next
to their pins after stitching. The OCV share grows with the insertion delay,
so the grade's clock trees use LVT buffers. The margins above are estimates
from the 1.0 layout. The grade's own figures come from its sign-off.

Power and drop
~~~~~~~~~~~~~~

=================  =========  =======  =======
macro              instances  850 MHz  1 GHz
=================  =========  =======  =======
fakeram7_2048x39   9          5.0 mW   5.88 mW
fakeram7_256x32    1          1.0 mW   1.18 mW
=================  =========  =======  =======

The macro powers are dynamic and scale with the clock, by a factor of 1.176.
At equal activity the block's power rises by the same 18%, from 79.9 mW in
the 1.0 sign-off (run 16) to about 94 mW, and the added LVT cells add
leakage.

The drop limit stays 3% per rail at SS. It is computed with feed points on
the 1.0 M9 straps only, under the chip's bumps (50 um pitch, VDD and VSS
staggered by a quarter pitch, 16 um pads), at six alignments of the bump
grid: centred, half a pitch in x, in y and in both, and a quarter pitch in x
and in y. The worst of 1.0 was 2.90% (VSS, at the pin of u_bank0), and
scaled by 1.176 it would be 3.41%. The grid is therefore strengthened below
M9, in the M8 mesh and the via stacks, while the M9 straps stay exactly as
in 1.0. For the grade's drop of each rail at each alignment, see the figures
in the runs record.

The grade's M8 mesh runs straight across the macros on the row grid, where
it does not lie over the macros' own M4 stripes. Its macro stacks therefore
stop at M7, and the pads under each M9 strap over a macro are joined by an
upright M7 strap, 0.416 um wide, that meets every M8 strap of its net. These
M7 straps are supply on a signal layer. They stand only over the macros,
where the pads already close the M7 tracks that they use, and they take at
most one more track each. ``make check-floorplan-1.2`` allows supply wires
on M7 over the macros only.

What stays equal
~~~~~~~~~~~~~~~~

============================  ==========================================  ==============================================
item                          as in 1.0                                   held by
============================  ==========================================  ==============================================
die and core                  355.32 by 238.41 um, 351.0 by 234.09 um     the grade's sign-off goals and frozen table
signal pins                   position, layer and order of every pin      the frozen table, against the 1.0 routed
                                                                          database
M9 straps and supply pins     1.0's straps exactly                        the hand-off's comparison of the grade's LEF
                                                                          abstract with 1.0's, VDD and VSS included
layers                        signals on M1 to M7, supply on M8 and M9;   the sign-off routing limits and the
                              the grade adds M7 supply straps over the    floorplan check
                              macros (above)
Vt                            RVT and LVT only                            the library set
function, ID and schedule     revision 2, 0xC03D0002, the cycle figures   the bench
============================  ==========================================  ==============================================

Compact derivative
------------------

Release 1.3 lays out revision 2 afresh for a cost-down chip whose four
engines each get a slot 25% smaller than the 850 MHz block (level
conv3d_compact). It uses the mended revision 2 RTL and bench, as the grade
does, and keeps the ID 0xC03D0002, the cycle figures, clk at 1.176 ns and
every port, edge and order, so the neighbours see the same block on a
shorter west and east edge. Its base
layers carry spare cells for a later metal-only change.

Slot
~~~~

The slot is 25% below the 84,712 um2 of 1.0 at 3:2, rounded down to the site
and row grid. The core is 5,635 sites by 746 rows (304.29 by 201.42 um,
61,290 um2) inside the 2.16 um ring of 1.0, so the die is 308.61 by
205.74 um (63,493 um2), long side west to east. The macros take 30,834 um2
and the cells about 11,900 um2 after the scan swap, so the starting
utilisation is about 70%, against 52% for the 850 MHz block and its grade.
Outside the macros the cells fill 39% of the core at the start, against 23%
in 1.0.

Floorplan
~~~~~~~~~

The order of 1.0 stays, because the data flow has not changed. The charge
stream enters on the west edge, the banks stand in two groups of four with
the lanes, the exponent unit and the tag macro between them, and the
coefficient macro and the output stream sit at the east end:

    west | in_packer | B0> <B1  B2> <B3 | lane 0, hub, exp_unit + tags, lane 1 | B4> <B5  B6> <B7 | coef> | out_stream | east

Upright 2048x39 macros leave bands of 17.4 um north and south (33.7 um in
1.0). Across the core the nine 2048x39 macros and their three back-to-back
gaps take 183.2 um, which leaves 121.1 um for the rest. Every band and
channel shrinks by the same factor of 0.72 from 1.0:

===================  ======  =============
space                1.0     derivative
===================  ======  =============
input band           20 um   14.4 um
pair channel         8 um    5.8 um
coefficient channel  8 um    5.8 um
centre column        94 um   67.5 um
output band          14 um   10.1 um
===================  ======  =============

The crossbar registers of each pair stay in their pin channel as placement
regions, and the chains' ends are moved next to their scan pins, as in the
grade. The pins are placed by the 1.0 script on the new outline, each group
in bus order and centred on its edge, so every port keeps its edge and its
order (integration notes, Release 1.3). The trial layout with these sizes
routed globally with no overflow at the flow's layer settings, and every
path group met timing after the clock tree, so the floorplan was kept.

Power grid
~~~~~~~~~~

The 1.0 grid, scaled by the smaller bump count, would read about 3.9% of
drop. The derivative's grid is therefore stronger, and it keeps the layer
rule strictly: below M8 the only supply shapes are the cell rails and the
via stacks with their landing pads, and no supply strap runs on M7.

- M9 straps follow the derivative's own macros and channels: three VDD and
  VSS pairs over each 2048x39 macro, pairs at about 12 um in every band and
  channel, and over the tag macro one strap of each net with a second VSS
  strap at its east edge. The straps are 1.6 um wide.
- M8 straps lie over the rails of their net, 6 rows apart per net with the
  nets 3 rows apart, and run straight across the core and the macros, so
  that current crosses the macros sideways. They are 0.36 um wide over the
  rows and 0.48 um over a macro.
- A macro stack from M9 to one of the macro's M4 stripes stays only where its
  M8 pads lie inside an M8 strap of its own net, so that it goes straight
  down. The stripes of a net are 0.768 um apart and the straps 1.62 um, so
  about one stack in four stays (2,911 of 11,015 on the first floorplan);
  the rest are removed with their pads.
- Every crossing of M8 and M9 of one net gets a full via array.

Spare cells
~~~~~~~~~~~

Spare cells are inserted after global placement and scan stitching, so they
stay off the chains. The core is divided into bins of at most 40 by 40 um
(8 by 6 bins of 38.0 by 33.6 um), and every bin that holds logic cells gets
one group near its centre, so every logic cell has a group within about
30 um. Each group is one TIELOx1 and one cell of each function in the mix,
all RVT: the most used flip-flop (SDFHx1), INVx1, NAND2x1, NOR2x1, AOI21x1,
OAI21x1, XOR2x2 and AO22x1, which stands in for a 2-input mux (the library
has none), then the functions that the netlist uses most. Every input is tied
to the group's TIELOx1, every output is left open, and the cells and their
tie nets are marked do-not-touch so that no repair changes them. The count
is 1.3% of the placed logic cells, which the clock trees, repairs and hold
cells bring to about 1% of the routed ones. Names start with ``spare_``
(``spare_g12_nand2_0``, ``spare_g12_tie``, net ``spare_g12_low``), and the
Vt mix and spare reports count them apart from the function's cells.

What stays equal
~~~~~~~~~~~~~~~~

============================  ==========================================  ==============================================
item                          as in 1.0 and 1.1                           held by
============================  ==========================================  ==============================================
ports, edges and pin order    every port on its 1.0 edge in 1.0's order   the frozen table (ports, pin order) against
                                                                          the 1.0 routed database, and the floorplan
                                                                          check
clocks and budgets            clk 1.176 ns, pclk 10 ns, 410 ps on chg\_,  the derivative's limits and configuration
                              590 ps on pot\_, 5 ns on apb\_, 588 ps on
                              scan ports in func
layers                        signals on M1 to M7, supply on M8 and M9    the sign-off routing limits and the
                                                                          floorplan check
drop limit and powers         3% per rail at SS, 5.0 and 1.0 mW macros    the derivative's limits
Vt                            RVT and LVT only                            the library set
function, ID and schedule     revision 2, 0xC03D0002, exactly 49,780      the bench and the locked goals
                              cycles per convolution
============================  ==========================================  ==============================================

Accuracy
--------

The reference model (``model/conv3d_model.py``) computes the arithmetic above
in Python integers. Its functions follow the lane, the multiplier and the
output stage step by step (FFT core, alignment, headroom and normalisation,
separation, scramble, influence multiply, potential output), so the unit
benches import the same arithmetic as the grid cases. We take three readings
where the text above is open or wrong:

- The natural potential exponent is P = S + maxexp + b - 30, so that
  u = 15 - b and the largest mantissa lies in [-2^15, 2^15). An earlier draft
  of this document printed P = S + maxexp - b, which shifts a b-bit value the
  wrong way; a scratch copy of the model built that way gave the workload a
  relative RMS error of 0.67 (table below).
- IX writes no tags and has no shared exponent. Where six exponents are listed
  (``shared.txt`` and the model's result), the sixth is the largest natural
  exponent P of the grid's output pencils, which shows where the clamp at 31
  cut.
- The FX headroom counts all 32 core outputs, Z[16] included, because all of
  them enter the reorder buffer.

Reference convolution
~~~~~~~~~~~~~~~~~~~~~

``model/accuracy.py`` reads each case's charge, coefficient and potential
files and recomputes the convolution in double precision with a plain 3D FFT
of the real grid, the product with the unfolded table G(kx, ky, kz) over all
32x32x32 points (zero where kx, ky or kz is 16, and where e = 0), and the
inverse 3D FFT with its 1/32768. It shares no code with the model. The
reference is clipped to the output range, from -2^30 to (2^15 - 1) 2^15,
and compared with mant * 2^(pot_exp - 16). For each grid we report the
relative RMS error (error RMS over reference RMS) and the worst error over
the reference's peak.

The limits are sized from the formats. A pass holds every value on the grid
2^S of its shared exponent, and its largest value lies below 2^(S+16), so one
rounding costs at most 2^-17 of the pass's peak and 2^-17/sqrt(3) of it in
RMS. Relative to the RMS of the data this grows by the crest factor (peak
over RMS), which for 32,768 values cannot exceed sqrt(32768) = 2^7.5. Six
roundings in sequence (five stored passes and the output) add sqrt(6) in RMS,
which gives an RMS limit of 2^-9. Round half up leaves a mean error of up to
a quarter LSB, and this adds coherently where a transform sums 32 values,
while data of random sign grows by sqrt(32) only. Over three axes that is
again 2^7.5, and six worst-case roundings add linearly, which gives a worst
error of 6 * 2^-17 * 2^7.5 = 2^-6.9.

The limits hold for the cases and for grids of spread charges. FZ rounds its
products at 2^(S + maxexp - 16) whatever the coefficient, so a grid whose
spectrum lies mostly where G is far below 2^(maxexp - 15) keeps few bits of
its potential and can miss them. The check fails above 2^-9 (RMS) or 2^-7
(worst, of the peak), when a file is missing or malformed, and when a pencil
with pot_exp = 0 has a non-zero mantissa.

================  ==========  ===========  ==========
case              RMS error   worst error  peak
================  ==========  ===========  ==========
workload          4.38e-4     3.26e-3      1.135e7
random1           1.78e-4     1.41e-3      4.721e5
random2           1.43e-4     1.44e-3      11.07
zero              0           0            0
single            2.98e-4     1.61e-4      11.18
fullscale         0           0            1.074e9
negfull           0           0            1.074e9
overrange         5.84e-4     2.88e-3      1.074e9
nyquist           4.23e-5     1.04e-4      6730
sparse_table      2.97e-4     8.29e-4      2.051e6
================  ==========  ===========  ==========

The worst errors come mostly from the bias of round half up. With round half
to even in a scratch copy of the model, the workload's worst error fell to
4.9e-4 and random1's to 1.6e-4, while the RMS errors fell by a quarter at
most. The figures above are for the specified rounding.

FX transforms the charge values as they come, so its twiddle products round at
the charge LSB. Accuracy therefore needs grids scaled to use the 16-bit range.
A lone charge of -1 gave a relative RMS error of 0.30, which is why the single
case uses -32768.

The check was seen to fail on deliberately broken copies of the model, which
were not kept:

====================================================  ==========  ===========
change in a scratch copy                              RMS error   worst error
====================================================  ==========  ===========
sign of Im Y2[k] flipped in the separation            0.520       0.608
the reference's form of Re Y[k] (Zr[k] + Zi[k'])      0.302       0.383
Z[0] = Xr[0] - j Yr[0] in the scramble                1.006       1.320
P = S + maxexp - b (an earlier draft's exponent)      0.666       0.908
====================================================  ==========  ===========

Each of these printed FAIL for the workload and exited with status 1. A case
directory without ``potential.hex`` was also reported and failed.

Cases
~~~~~

Every file under ``tests/cases/`` is generated by ``model/make_cases.py`` from
fixed seeds, and two runs give identical files. Each case directory holds:

=================  ============  ===============================================================
file               lines         content
=================  ============  ===============================================================
``charge.hex``     8,192         chg_data of each west-stream beat, 16 hex digits
``coef.hex``       2,048         u_coef words, bits [37:0], 10 hex digits
``scale.hex``      1             INFL_SCALE, 2 hex digits
``potential.hex``  8,192         pot_exp (2 hex digits), a space, pot_data (16 hex digits)
``shared.txt``     6             pass name and shared exponent for FX to IY, then IX's largest P
=================  ============  ===============================================================

================  ====================================  ==============================  ======  ===============================================
case              grid                                  table                           maxexp  exercises
================  ====================================  ==============================  ======  ===============================================
workload          400 charges of both signs spread by   PME table, orthorhombic box     31      a realistic grid end to end
                  order-4 B-splines, neutral, peak      32 x 36 x 40 A, beta 0.34 /A,
                  30,000                                order-4 spline moduli
random1           uniform over the 16-bit range         random codes, e in 0..20        20      full-range data through every twiddle
random2           normal, sigma 8,000, clipped          random codes, e in 0..5         5       a low influence scale
zero              all zero                              PME table                       31      zero pencils and S = -128 in every pass
single            -32768 at x 5, y 19, z 27 (odd y, so  PME table                       14      511 zero FX pairs, the separation for x = 0
                  the pair is x = 0, y an impulse)                                              and y an impulse, pot_exp clamped at 1
fullscale         every value 32767                     random, DC coefficient 2^15     31      largest lane growth and the top output code
negfull           every value -32768                    as fullscale                    31      the stored mantissa -2^16 in every pass, output -2^30
overrange         16,000 plus uniform noise of 8,000    random, DC just below 2^16      31      pot_exp clamped at 31, saturated mantissas
nyquist           (-1)^(x+y+z), (-1)^y, (-1)^z,         random codes, e in 1..16        16      the dropped kx = 16 and the zeroed ky' = 16 and
                  (-1)^x, (-1)^(y+z) cos, a cosine                                              kz' = 16 terms
                  and a constant
sparse_table      300 charges as workload               70% zero, a quarter of the      28      products far below maxexp, zero FZ and IZ
                                                        rows zero, kx = 12 zero, e in           pencils, large alignment shifts
                                                        6..18, a few at maxexp
================  ====================================  ==============================  ======  ===============================================

The single case has 369 pencils whose natural exponent is below 1, and the
overrange case has all 1,024 above 31 with 9,026 of its 32,768 mantissas
saturated. The other cases stay inside the clamps. The cases take 3.3 MB.

Schedule check
~~~~~~~~~~~~~~

``model/schedule_check.py`` simulates the bank map and the pencil order of
every cycle. It checks that the map is one to one, that in each middle pass
the 512 pencils visit every point once, that the two reads and two writes of
every cycle hit four distinct banks exactly for the D values of the (m + d)
rule (searched up to 105), that the FX writes and IX reads of the two lanes
never meet, and that the coefficient fold gives 2,048 distinct words with one
word serving both FZ lanes in every cycle. It prints:

.. code-block:: text

   allowed D: 1 2 5 6 9 10 13 14 17 18 21 22 25 26 29 30 32 33 36 37 40 41 44
   45 48 49 52 53 56 57 60 61 64 67 68 71 72 75 76 79 80 83 84 87 88 91 92 95
   96 98 99 102 103
   FX/IX: lane 1 minus lane 0 bank distances [2, 5, 6], no collision

With the bank map changed to (i + 2j + k) mod 8 in a scratch copy, the check
failed in all four middle passes, and with i[3] left out of the address it
reported the map as not one to one.

The cases and checks are run from the repository root:

.. code-block:: text

   python3 model/make_cases.py
   python3 model/accuracy.py
   python3 model/schedule_check.py
