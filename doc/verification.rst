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

- pot_valid and pot_first are never unknown after the first reset
- pot_first comes only with pot_valid, on the first beat of a grid
- pot_exp is the same on all eight beats of a pencil
- pot_valid and pot_first are 0 from the fourth clk edge after rst_n falls,
  until a grid is expected again
- apb_pready is 0 from the fourth pclk edge after presetn falls, for as long
  as presetn is low
- apb_pready is high only in the access phase of an access, and apb_pslverr
  only with apb_pready
- register reads other than COEF_LO take three pclk cycles and return no
  unknown bits
- the passes in STATUS.pass follow FX to IX, and STATUS.busy is set exactly
  when STATUS.pass is not 0.

These edges follow from the reset synchroniser of the specification (two
asynchronously cleared stages, then two ordinary stages, with the logic on the
last), which asserts the reset in the logic on the third edge, so the
registered outputs show it from the fourth.

A watchdog ends every run after 3 ms of simulated time, and every wait in the
bench has its own limit. A run passes only when its last line is BENCH PASS.
Any failed check prints a line with the time, the clk cycle and what was
expected, and the run then ends with BENCH FAIL.

Runs
----

Each run is one plusarg ``+test=NAME``. The signoff command appends
``+period_ns=1.176``. ``+seed=N`` changes the random gaps and data of idle
cycles (default 1).

The 1.0 bench in ``tb/`` has the seven runs below. The bench of revision 1
as built (``build/rev1/src``) adds the three runs of the mend of the reset
crossings (Reset crossings), ten in all. The bench of revision 2 adds the
status run (Release 1.1 bench) and the same three, eleven in all.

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
     - random1 and random2, each with its own table. While the first grid
       finishes, the second table is loaded: the run clears CTRL.enable,
       reads STATUS until busy is 0, loads, writes INFL_SCALE and sets the
       enable.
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
       300 beats past 8,192, a chg_first after them and in each of FY to IX,
       a chg_first in every cycle across the end of a grid, a grid with
       chg_first high in its gaps, a chg_first in the cycle after beat 8,192,
       saturation of all four counts at 255, and a second ERRORS write 0 to 3
       pclk cycles after another with stray beats between them. ERRORS is
       checked after each step, and both complete grids are checked bit for
       bit.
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
       FY and in FZ, a sweep of a COEF_HI write against a grid start
       (refused, discarded with coef_lost, or written) and one of a COEF_LO
       read (refused, lost with coef_lost, or served). The next convolution
       shows that no refused access had an effect.
     - R8, R9, R17
   * - edge
     - zero, fullscale, negfull, overrange, nyquist, single and
       sparse_table, each with its own table where it has one. Then
       overrange again with every charge negated, which must give the
       negated overrange output to within 2^-6 of full scale, so the
       saturated mantissas now show negative saturation.
     - R2, R4, R13, R14

Readings of the interface notes
-------------------------------

Where the interface notes leave room, the bench takes these readings:

- A valid beat without chg_first after a grid's beat 8,192 counts as past
  8,192 until the next chg_first, even when the engine has gone idle. Beats
  after a reset, or after a chg_first that was dropped, count as stray.
- An ERRORS write clears every count that changed before the write ended,
  even when the clear of an earlier write may still be on its way to the
  core.
- Beats that follow a chg_first dropped during FY to IX are not sent, because
  the outcome table could be read either way for them.
- A COEF_HI write that meets a grid start may be refused (PSLVERR), or taken
  and then discarded with STATUS.coef_lost set, or written if the word reached
  the core before the grid started. The apb run accepts each of these, checks
  the table word and coef_lost for the one that happened, and prints how often
  each occurred.
- A COEF_LO read that meets a grid start is treated the same way: refused
  (PSLVERR), lost (PSLVERR with STATUS.coef_lost set), or served with the
  table word. After a refused or lost read, COEF_HI must return the high half
  of the last fetch that succeeded. apb_prdata of a read that ends with
  PSLVERR is not specified and is not checked.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - finding
     - coverage at the top level
   * - R1
     - Every run. A bank collision would corrupt the output, which is
       compared bit for bit.
   * - R2
     - Every run compares with the reference model, which uses the corrected
       equations. single (one charge) and nyquist exercise them most.
       Accuracy against the double-precision convolution is the model's own
       check.
   * - R3
     - workload, random and sparse_table.
   * - R4
     - fullscale and negfull.
   * - R5
     - reset (outputs 0 from the fourth edge after rst_n falls, no beat
       without an expected grid) and the four-state run in the simulator (pot_valid and
       pot_first never unknown after reset).
   * - R6
     - Every run (bit-exact output) and TURNAROUND at most 8 after every
       complete grid.
   * - R7
     - framing.
   * - R8
     - reset and apb (accesses while the core alone is in reset).
   * - R9
     - apb (refused accesses in FY and FZ, the sweeps against a grid start,
       and the next convolution) and random (reload between grids).
   * - R10
     - reset (words in flight at either reset, word 0 and the next word
       unchanged, and a final grid).
   * - R11
     - reset.
   * - R12
     - gaps.
   * - R13
     - fullscale and negfull.
   * - R14
     - zero, single and sparse_table, and overrange for the clamp of pot_exp
       at 31 and saturated mantissas.
   * - R17
     - apb prints the load time of a full table (12,291 pclk cycles with the
       COEF_INDEX write).
   * - R20
     - Every run (order of the east stream).
   * - R21
     - reset (a 0.3 ns rst_n pulse between two clk edges clears ERRORS).
   * - R25
     - gaps (last-in to last-out time equal to the gap-free grid's,
       TURNAROUND at most 8).
   * - R26
     - reset (resets asserted during an access and with a word in flight).
   * - R27
     - framing (a chg_first after beat 8,192 in FX and in the cycle after it
       is dropped).

The other findings cannot be seen at the ports, and the bench does not cover
them. R15, R16, R22, R23 and R24 concern synthesis, the floorplan, the power
grid and routing. R18 (scan shift must not write the memories) needs scan_en,
which the bench holds at 0; the scan shift simulation covers it. R19 is
covered by the schedule check, and at the ports only through the bit-exact
output.

Not tested
----------

- An ERRORS write in the cycle a count changes: the bench cannot place a
  write in a chosen clk cycle from pclk.
- The age of clk-domain STATUS fields (at most 8 pclk cycles when the read
  ends). The bench waits 12 pclk cycles before it reads a field that should
  have changed, except in the status_reset run.
- STATUS.coef_pending is printed after two COEF_HI writes, and must be 0 once
  the word has crossed, but its value while a word crosses is not checked.
- Scan shift and the scan outputs.
- Any clk period other than the one given by ``+period_ns``.

Results
-------

The figures below come from the RTL at the time the bench was written, on
Verilator 5.046 (build about 40 s with four jobs). Every run also runs in the
project's four-state simulator with the same results, apart from the gap
pattern of the gaps run (below).

=========  ======  ===================================================
run        time    result
=========  ======  ===================================================
workload   1.3 s   pass, conv_cycles 49,780, turnaround_cycles 2
random     2.5 s   pass
gaps       1.7 s   pass, last-in to last-out 41,589 with and without gaps
framing    1.8 s   pass
reset      2.5 s   pass
apb        2.0 s   pass
edge       7.7 s   pass
=========  ======  ===================================================

The edge run gained the negated overrange grid after these figures were
taken. With it the edge run passes in Verilator and in the four-state
simulator (seed 1); its time was not measured again.

The apb run first failed on COEF_INDEX after a COEF_HI write refused in core
reset. The write had not moved the index; the COEF_HI read just before it had,
as the interface notes now state, and the bench expected the old reading. The
check was corrected to expect the increment of the read and none from the
write.

The seven runs take about 20 s together on a machine with other jobs running
(load average 4). With the second ERRORS write added to the framing run, they
took 15.8 s together under the signoff command (workload 1.0 s, random 2.3 s,
gaps 1.5 s, framing 1.4 s, reset 2.0 s, apb 1.5 s, edge 6.1 s), and the
framing run also passed in the four-state simulator.

``make sim`` runs the bench in the four-state simulator and ``make sim-all``
runs every run of the level's bench, while sign-off and ``make
sim-verilator`` build it in Verilator. The bench ends with status 0 after
BENCH FAIL, so the Makefile passes a run only when its last line is BENCH
PASS. An unknown test name and
a flipped word in the workload's expected potential were both seen to fail
``make sim``. In the simulator the gapped grid of the gaps run took 11,327
stream cycles against 11,132 in Verilator, because each simulator draws its
own $urandom sequence. Its last-in to last-out time is 41,589 cycles in both.
The run times in the simulator are given in Tools, section Simulation.

With the COEF_LO sweep added to the apb run, all seven runs passed under the
signoff command (``--only lock,design,bench``) in 15.5 s together (workload
0.8 s, random 2.1 s, gaps 1.7 s, framing 2.1 s, reset 1.9 s, apb 1.5 s, edge
5.5 s). The new apb run also passed in the four-state simulator (seed 1),
with the same outcomes in both sweeps. The whole sign-off of run 16 then ran it with the
other six on the synthesized and final netlists (gate simulation), and all
passed.

Each kind of check was seen to fail once on a bad input: a flipped bit in an
expected potential file, a short charge file and a missing scale file, and
faults put at the ports of the design (an output one cycle late for the second
grid, a lost pot_first, pot_valid held into rst_n, apb_pready held a second
cycle, apb_pslverr outside an access, a miscounted ERRORS field, the west
stream one cycle early after rst_n, and rst_n released one edge late). The
COEF_LO sweep of the apb run failed on a scratch copy of the RTL in which a
lost fetch ended without PSLVERR: it reported coef_lost set and wrong data
after a read that had seemed to succeed.

Uncovered branches
------------------

The coverage check of the signoff command (``--only coverage``) counts every
line and both arms of every branch over all seven runs. Before the COEF_LO sweep was added to
the apb run it gave lines 100% (1,311 of 1,311) and branches 99.4% (613 of
617). With it, branches read 99.5% (614 of 617). The three branches left
cannot be reached from the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - file and line
     - branch
     - reached by, or why no input reaches it
   * - ``apb_regs.sv`` line 177
     - read data 0 for a fetch that the core lost or a core reset ended
     - The apb run, COEF_LO read against a grid start (12 of its 15 reads
       were lost).
   * - ``exp_unit.sv`` line 456
     - else arm: a cache load that finds its entry already written by a
       bypassed tag
     - Only the tags of FY's last pencil (kx 4, lane 1's opening group in
       FZ, entries 27 and 31) are bypassed into an opening group, 59
       cycles after the last read. The opening loads return their words 4
       to 20 cycles after the last read, so every load is over before the
       bypass. In the other passes no tag taken from the last read on
       belongs to an opening group. All of these cycles follow the fixed
       schedule from the last read, which no input moves.
   * - ``out_stream.sv`` line 110
     - then arm: no high shift when S + INFL_SCALE is above 61
     - S of IY is at most 30. Charges are at most 2^15, so an FX core output
       is below 32 sqrt(2) 2^15 = 2^20.5, and with the extra FX bit b is at
       most 22, so FX tags are at most 5. A middle pass's lane input is at
       most 2^16, so its core outputs are below 2^21.5 and its tags at most
       6 above its input exponent. The FZ products are below 2^22.5, at most
       7 above. That bounds S by 5, 11, 18, 24 and 30 from FX to IY, and
       shared_exp is one of these or -128. INFL_SCALE is at most 31, so the
       sum never passes 61. The cases reach S = 14.
   * - ``pass_ctrl.sv`` line 158
     - then arm: a turnaround still being measured when IX ends
     - measuring is set by the last write of a pass before IX and cleared
       by the first read of the next pass two cycles later. IX never sets
       it, and out_done comes at the grid's last output beat, thousands of
       cycles into IX, so measuring is always 0 there.

Surviving mutants
-----------------

The mutant check of the signoff command puts single-bit faults into the RTL
and runs the bench against each. We answer a survivor with a test at the
ports where the specification gives the behaviour that the faulty logic
protects.

One earlier survivor is answered this way. With the repeat of the ERRORS
clear removed (``pulse_crossing.sv`` line 41, ``waiting`` stuck at 0), an
ERRORS write that arrives while the previous clear still crosses to the core
is lost. The framing run now writes ERRORS twice, 0 to 3 pclk cycles apart,
with four stray beats between the writes, and expects ERRORS to read 0. With
the fault the check failed at 0 and 1 pclk cycles, and the mutant check now
counts the mutant as caught by the framing run.

Three survivors cannot change any port, so no test can catch them. We leave
them listed as survivors. The mutant check's proof of equivalence did not
finish on this design, so the reasons below are our own. We confirmed each in
all seven runs with a scratch copy of the RTL (not kept) that reported every
cycle in which the fault could act. None was reported.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port can see it
   * - ``rfft_pack.sv`` line 66, lane 0, ``input_valid`` inverted where it
       holds its value
     - The register toggles on every advancing cycle between pair boundaries
       instead of holding. z_valid takes it only at the output boundary,
       after 18 toggles since the pair boundary that loaded it, so z_valid
       gets the loaded value. Toggles and positions both step on advancing
       edges only, so a hold would not change this. z_valid is its only
       reader, so the lane sees the same flag in every cycle.
   * - ``conv3d.sv`` line 334, ``advance`` stuck at 1 in ``tag_take`` (tags
       taken during the FX hold)
     - A lane's tag_valid changes only on advancing cycles, and is high for
       one cycle, at input position 20 of the lane. In FX that is always
       phase 5 of the 16-cycle slot. The hold stops the packer and the
       lanes together and falls only at a slot boundary, where every lane
       is at input position 15 or 31. So a tag is never valid during a
       hold, and the term guards nothing. The one cycle without advance
       after a grid start follows the lane clear.
   * - ``exp_unit.sv`` line 291, lane 0, the start of the opening cache load
       at the pass's last read stuck at 0 in the logic of ``job_active``
     - The fault acts only where the branch had priority, which is when lane
       0 grants the last word of an in-pass cache load in the cycle of the
       pass's last read. In-pass loads fill the next group during the last
       pencil of a group that is not the pass's last, so in FY to IY the
       last of them ends at least 16 pencils before the last read. FX has
       none, and in IX the branch is never taken. Lane 0 has no load under
       way at any last read.

Second draw
~~~~~~~~~~~

We ran the mutant check a second time with another draw (seed 1). It left
six survivors that the first draw did not contain. One now has a test, and
five cannot change any port.

No case drives an output mantissa below -32,768, so the negative saturation
of the output stage was never exercised. The edge run now streams the
overrange grid with every charge negated and compares each mantissa with the
negated expected overrange output. Both outputs lie within 2^-7 of the
clipped reference's peak, so we allow 2^-6 of full scale (512 LSB at pot_exp
31) for their sum. With the fault put by hand into a scratch copy, the edge
run failed on the first beat of pencil y = 0, where mantissas that should
saturate at -32,768 came out positive. The real RTL passes.

We confirmed the five unseen faults as before, with scratch copies that
reported every cycle in which the fault could act, in all seven runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - ``coef_crossing.sv`` line 84, ``serving`` stuck at 0 in
       ``coef_write``
     - No port can see it. The request is sent again in every cycle until
       the answer, so the core writes the same word to the same address up
       to four more times. That differs from one write only if the core
       starts or ends a grid within those cycles. A COEF_HI write is sent
       only while CTRL.enable is 0 on the APB side, and the core saw that
       value several clk cycles before the word reaches it, so no grid can
       start. A grid that discarded the word runs for thousands of cycles.
       No repeated write met a change of busy.
   * - ``out_normalise.sv`` line 40, lane 0 real part, ``low`` stuck at 0
     - Caught by the negated overrange grid in the edge run.
   * - ``sram_2048x39.sv`` line 15, ``u_bank4``, ``ce`` stuck at 1
     - No port can see it. The macro reads in its idle cycles, but the
       crossbar takes read data only on the edge after a real read, and a
       write enable always comes with the chip enable. No read data was
       taken after an idle macro cycle.
   * - ``align_shift.sv`` line 19, lane 0 scramble, ``zero`` stuck at 0 in
       ``shifted_re``
     - No port can see it. A zero pencil is stored with every mantissa 0,
       so its words shift to 0 as the flag would give. Outside IX the lane
       does not take the scramble's output. The scratch copy found 84
       cycles with a non-zero word under the flag, all in the zero grid of
       the edge run and none in IX.
   * - ``exp_unit.sv`` line 291, lane 0, ``job_kind`` not updated at the
       start of an in-pass cache load
     - No port can see it. An in-pass load sets job_kind to the running
       pass, and the opening load at the end of the previous pass has
       already set it to that pass. FX has no in-pass loads. No load
       started with another value.
   * - ``exp_unit.sv`` line 265, ``open_go`` stuck at 1
     - No port can see it. The wait protects the alignment of the next
       pass's first pencils (specification, Exponent unit and turnaround):
       the opening groups are loaded only once every earlier tag is in the
       macro, since a stale tag would misalign reads and change the east
       stream. Let t be the cycle of a pass's last read. In FY to IY the queue then holds
       one tag, whose read is at the macro's pins in t. Its write takes the
       port in t+1, so no load is granted there, and is at the pins in t+2,
       when the queue is empty. With the fault the first opening load is
       granted in t+2 instead of t+3 and is at the pins in t+3, after the
       write, so every load returns the same word one cycle earlier. The
       queued tag's word is none of the loaded words either (words 151, 127,
       252 and 75 at the ends of FY, FZ, IZ and IY). In FX the last tag before the last
       point enters lane 1 is taken 9 cycles earlier, with no slot boundary
       and so no hold between them, and the queue is empty by t. The loads
       then start in t+1 instead of t+2, with no write pending. From the
       last read on, the tag port follows a fixed schedule in every pass,
       so no input moves these cycles, and nothing else reads open_go. The
       scratch copy found the early load at the end of each of these five
       passes in all 21 complete grids of the seven runs, always with the
       queue empty.

After the COEF_LO sweep was added to the apb run we ran both draws again,
one after the other (``signoff run signoff/conv3d.toml --only mutants``, then
the same with ``--seed 1``). The default draw caught 28 of 30 and 19 of 20,
with the three survivors of the first table. The second draw caught 27 of
30 and 18 of 20, and its survivors are the five of the table above that no
port can see.

Release 1.1 bench
-----------------

The bench of release 1.1 is part of the patch ``eco/release_1_1.patch`` and
runs on the copy under ``build/rev2/src``, with the mend of the reset
crossings after it (Reset crossings). The 1.0 bench in ``tb/`` stays as it
is. The patch expects revision 2 everywhere (ID 0xC03D0002, STATUS bits
[31:9] reserved) and adds one table that gives
STATUS[8:7] after a grid of each of the ten cases, from the reference model
(``model/status_flags.py``). A case without an entry fails when it is
loaded. After every finished grid of the workload, random, gaps, edge and
status runs, the bench compares the flags with the table and reads ID.

The new run is ``+test=status``. It plays single and overrange and checks:

- STATUS reads 0 and ID 0xC03D0002 after power-up.
- During a grid, STATUS is read back to back (about 1,950 reads a grid).
  Every read with busy 1 shows the previous grid's flags, and the first read
  with busy 0 already shows the new grid's. Busy must not clear before the
  last output beat.
- A 3,000-beat grid that is aborted leaves the flags as they were.
- presetn pulsed during FY of an overrange grid after a single grid: the
  flags hold underflow through every read, the first access after presetn
  included, and read saturated alone once the grid ends.
- presetn while idle keeps the flags.
- rst_n asserted 3,000 output beats into an overrange grid: STATUS reads
  0x010 while the core is in reset and 0 after it, and ID is unchanged. The
  single grid after it holds 0 until busy clears and then reads underflow
  alone.

The apb run of the patched bench also loads and reads the table with clk
slowed to a period of 23.7 ns. At 850 MHz the core answers a COEF_LO fetch
within one pclk cycle, so a read that returned apb_prdata without waiting for
the crossing's acknowledgement would still read the right word. With the core
disabled and idle, the run writes words 400, 401, 402 and 1801 and reads each
back through COEF_LO, COEF_HI and COEF_INDEX. Every read follows a read of a
different word, so a stale answer shows as the previous word. The run then
restores the clk period it started with, and its final grid runs at that
period. A slow COEF_LO read takes 20 pclk cycles. The check failed on a
scratch copy of the patched RTL in which the register block left FETCH one
pclk cycle after entering it::

   ERROR at 238173.301 ns, clk cycle 201405: read-back with clk at 23.7 ns: word 400 reads back 0ab40 081f2, expected 5a5a5 12345

The bench without this section passes on that copy. The section passes on the
1.0 RTL, whose fetch logic is the same.

The eight runs passed on the patched RTL in 24.6 s together on a quiet
machine before the slow-clock section was added, and in 30.2 s of wall time
(20.9 s of CPU time) with it, on a machine loaded by other runs.
``make eco-1.1-bench-base`` builds the revision 2 bench against the mended
revision 1 RTL (``build/rev1/src``), and the status run must fail there. The
lines below were taken on the frozen 1.0 RTL. The mend touches neither the
ID nor STATUS[8:7], which they read. The first failing line was::

   ERROR at 443.301 ns, clk cycle 377: ID after power-up: read c03d0001 at 000, expected c03d0002

and its first flag failure::

   ERROR at 182093.301 ns, clk cycle 154841: single: STATUS underflow 0 saturated 0 as busy clears, expected underflow 1 saturated 0

On the 1.0 RTL the workload, random, gaps, apb and edge runs fail on ID too,
and edge on the flags of overrange and single. framing and reset pass there,
since they read no ID and expect the flags at 0.

The sign-off command's coverage and mutant checks ran on the patched copy
(``signoff run signoff/conv3d_eco.toml --only coverage,mutants``): coverage
passes, and the default draw leaves the three survivors of 1.0 (table above,
with ``conv3d.sv`` line 334 now line 338). The default draw put no mutant in
the 69 lines that the patch adds to the RTL.

Draws 2 and 3 on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more draws ran on the patched copy before the slow-clock section was
added (``--only mutants --seed 2`` and ``--seed 3``). Both pass the bars.
Neither put a mutant in the lines that the patch adds, so no draw so far has
mutated the new logic.

=====  ===============  ===============  =========================
draw   all              control          survivors
=====  ===============  ===============  =========================
2      29 of 30         18 of 20         30, 102, 106
3      27 of 30         17 of 20         5, 12, 23, 91, 94, 102
=====  ===============  ===============  =========================

Survivor 106 of draw 2 now has a test, the slow-clock section of the apb
run. The others cannot change any port in function mode. Each was examined
with a scratch copy of the patched RTL (not kept) that ran a faulty copy of
the affected logic beside the real one in all eight runs and reported every
cycle in which the fault acted and every difference that reached a register
an output depends on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - draw 2, 106: ``apb_regs.sv`` line 135, ``crossing_done ||
       core_reset`` stuck at 1 in ``finish_fetch``
     - Caught by the slow-clock section of the apb run. A COEF_LO read then
       ends one pclk cycle after the fetch is sent and samples the core's
       answer before the acknowledgement has crossed back.
   * - draw 2, 30, and draw 3, 23: ``clock_gate.sv`` line 9, ``scan_en``
       inverted at SE of ``u_gate_out``
     - No port can see it in function mode. The output stage's clock then
       runs in every cycle. Outside IX the stage gets no work, because
       lane_valid and grid_start are gated by ix and a window opens only
       with active, so the valid pipeline, pot_valid, pot_first and done
       stay 0. saturated_seen and underflow_seen change only on rst, on the
       IX grid start or with a valid first point, and saturated and
       underflow only on rst or done, so the four flags keep their values
       outside IX. Only the phase counter, the clamp limits and data
       registers run on; the limits are loaded again in the first IX cycle
       and the phase is set in IX cycle 114, before the first window at
       cycle 140. The fault acted in 2,860,650 cycles, and the outputs, the
       flags and the read state agreed in all 194,465 window cycles. In
       shift mode the fault stops the gate, and the scan shift simulation
       catches it: on the 1.0 placed netlist with an inverter before SE of
       ``u_gate_out`` it failed on chains 4, 5 and 6.
   * - draw 2, 102: ``exp_unit.sv`` line 139, lane 0's term of
       ``shared_next`` reads ``take[1]``
     - No port can see it. The term differs only where one lane takes a tag
       alone, which happens only in FX. There the packer starts pairs on
       alternate lanes, lane 0 first, so each lane 0 tag is followed by a
       lane 1 take 16 advancing cycles later while take_tag still holds it,
       and the last tag of FX is lane 1's. The running maximum is read only
       at the pass end. The fault acted in 26 cycles, all in FX, and S was
       the same at all 130 pass ends.
   * - draw 3, 5: ``rfft_pack.sv`` line 57, lane 1, ``position == 5'd0``
       stuck at 1 in ``input_boundary``
     - No port can see it. The pair record is then loaded on every
       advancing cycle of a pair, so z_valid and z_info take word 18's
       values instead of word 0's. A pair's valid bit and info are the same
       on all 32 words, after the last pair no word is valid, and rst_n,
       the only event that can cut a pair, clears the records too. The
       faulty record never differed from the real one over 6,085 pairs.
   * - draw 3, 12: ``pass_ctrl.sv`` line 144, bit 2 of the value taken at
       the first read stuck at 0 in ``grid_turn``
     - No port can see it. Every pass has a turnaround of 2 cycles, fixed
       by the schedule, with no input or advance in between, so the value
       taken is always 2, whose bit 2 is 0. The copy saw 125 measurements,
       all of 2.
   * - draw 3, 91: ``conv3d.sv`` line 228, ``busy_late`` stuck at 1 in the
       enable of ``u_gate_core``
     - No port can see it. The core clock then runs between grids, where
       the engine is idle: the crossbar gets no access, infl_mul reads no
       coefficient and the exponent unit takes no tag. The extra edges only
       step pipelines with invalid records, and the lane clear at the start
       of FX restarts every position and record. The fault gave 1,793,300
       extra core clock edges, and no difference reached a signal that
       leaves the core domain where its receiver uses it. It breaks only
       the gating between grids that the specification gives for power,
       which no port shows.
   * - draw 3, 94: ``exp_unit.sv`` line 252, ``open_wait`` set instead of
       cleared by rst or clear
     - No port can see it. open_wait only sets open_go, which only an
       opening cache load reads, between a pass's last read and the next
       pass_start. A grid start's clear is followed one cycle later by the
       pass_start of FX, which clears open_wait first. The faulty registers
       differed only while idle and in the first cycle of FX, never during
       an opening load, and job_ready never differed.
   * - draw 3, 102: ``fft_rot8.sv`` line 41, lane 1, ``advance`` stuck at 1
       in ``scale``
     - No port can see it. scale is then also loaded in hold cycles. The
       holds at slot boundaries find the lanes at position 15 or 31, where
       scale is already 0. The other holds follow a grid start, when the
       core holds only points of the previous grid, and the lane clear
       drops every record, so no write, tag or output takes the point that
       the first advancing edge scales. A faulty lane core beside lane 1's
       never differed in a slot with a valid record.

What the release 1.1 bench does not show:

- No case tells P below 1 from P equal to 1. Only single has pencils with
  pot_exp 1 (821, of which 369 have P below 1), so logic that flagged every
  non-zero pencil with pot_exp 1 would pass. The other side is covered:
  fullscale and negfull have P = 31 in every pencil and expect no saturated
  flag.
- That rst_n clears the flags was never seen to fail, because the 1.0 RTL
  reads 0 there anyway; nor was the check that busy does not clear before
  the last output beat.
- STATUS is sampled every three pclk cycles, so a flag that changed and
  changed back between reads would be missed, and the 8-cycle age limit is
  not measured as a bound.
- The negated overrange grid of the edge run has no expected flags, since no
  case gives them, and its flags are not checked. An abort by a new enabled
  grid and presetn during IX were not tried.
- No draw of the mutant check (default, 2 and 3) has put a mutant in the
  new lines of the RTL, so the flags' logic was never mutated.
- The slow-clock section tries one clock ratio, with the core idle. A fetch
  that waited a fixed number of pclk cycles longer than 20 would pass, and a
  COEF_LO read against a grid start or a core reset is not tried at that
  clock.
- Nothing checks that the core and output clock gates stop between grids
  (draw 3's survivor 91, and draw 2's 30 in function mode). With
  ``busy_late`` stuck at 0, so that the core gate closes one cycle earlier
  than the specification gives, the workload, random and reset runs also
  passed; why was not analysed.
- The reasons in the table of draws 2 and 3 rest on reasoning supported by
  the scratch runs, not on a proof, since the mutant check's equivalence
  proof does not finish on this design.

1 GHz grade bench clocks
------------------------

The 1 GHz grade runs the revision 2 bench on the same RTL with clk at 1.000
ns. The bench starts clk at 250 ps and pclk at 3,301 ps, and the 10 ns pclk
period is then ten clk periods exactly. Every rising pclk edge falls 551 ps
after a rising clk edge for the whole run, and every pclk cycle holds ten clk
cycles. Each crossing (coefficient request, ERRORS clear, CTRL.enable,
presetn, the status snapshot) is then sampled at one alignment only. At
1.176 ns, the period of releases 1.0 and 1.1, the phase moves by 592 ps per
pclk cycle and visits 147 phases 8 ps apart.

We therefore run seven of the eight runs at a clk period slightly off 1.000
ns. The bench takes its period from ``+period_ns``, and the sign-off command
appends ``+period_ns=1`` after each run's own plusargs. In a scratch test,
Verilator 5.046 (``--binary --timing``) and the four-state simulator both
took the first ``+period_ns`` of the command line, so a period placed in a
run's plusargs wins over the appended one. Both also rounded each half period
to the bench's 1 ps precision (1.0037 ns ran as 1.004 ns).

Two rules fix the candidate periods:

- Every run must stay within 1% of 1.000 ns, so that the sign-off command sees
  the clock's period applied.
- The half period must be an even number of picoseconds. clk edges then stay
  on even picoseconds and pclk edges on odd ones, so no pclk edge ever meets a
  clk edge in a zero-delay simulation. This is the rule the bench's slow-clock
  section follows too.

That leaves 0.992, 0.996, 1.004 and 1.008 ns. A period below 1.000 ns gives
some pclk cycles with eleven rising clk edges, and one above gives some with
nine, so both sides are used. The four runs that work the crossings hardest
(reset, apb, edge and status) each get a different period.

========  =========  ==================  ========================
run       clk (ns)   phase step per      pclk cycles for one
                     pclk cycle (ps)     sweep of the clk cycle
========  =========  ==================  ========================
workload  1.000      0                   never
random    0.996      +40                 24.9
gaps      0.992      +80                 12.4
framing   1.004      -40                 25.1
reset     0.996      +40                 24.9
apb       1.004      -40                 25.1
edge      0.992      +80                 12.4
status    1.008      -80                 12.6
========  =========  ==================  ========================

The periods stand in the bench plusargs of ``grade/design.json`` (for example
``+test=reset +period_ns=0.996``). The workload run carries no period of its
own and runs at 1.000 ns, because it gives the activity for power and
the workload figures. Its crossings are seen at 551 ps only, and the other
seven runs cover the same crossings across the whole cycle. No period is to
be added to the workload's plusargs, because the first ``+period_ns`` on a
command line is the one that the bench takes.

``grade/phase_spread.py`` computes the spread from the bench logs. It takes
the test name and the clk period from a log's first line and the simulated
time from its last time stamp, rebuilds the clock edges as the bench makes
them (half periods rounded to 1 ps), and finds each rising pclk edge's delay
after the latest rising clk edge. It prints the smallest and largest phase,
the largest gap between neighbouring phases around the cycle, a histogram over
ten bins, and the number of pclk edges of either direction that fall on a clk
edge. A run fails when a bin is empty, the gap is wider than a bin, or an edge
falls on a clk edge. A run named with ``--fixed`` is printed but not judged,
and ``--period`` and ``--length`` replace the values from the logs::

   python3 grade/phase_spread.py --fixed workload build/conv3d_1g/signoff-function/bench/run.*.log

The script was seen to fail on three bad inputs. The workload log without
``--fixed`` gave "9 of 10 phase bins empty, largest gap 1000 ps". A missing
log failed with the file's name. The reset log with ``--period 1.002`` gave
"131 pclk edges fall on a clk edge", since a half period of 501 ps puts clk
edges on odd picoseconds.

Results at 1 GHz
~~~~~~~~~~~~~~~~

The function run of the grade's configuration on 2026-12-21
(``signoff run signoff/conv3d_1g.toml --only lock,design,bench``) passed all
eight runs, with 25.8 s of simulation together. The sign-off command reported
the clk periods applied as 0.992, 0.996, 1.0, 1.004 and 1.008 ns. The cycle
figures are those of release 1.1, because the schedule is counted in clk
cycles.

=========================================  ===========  ===========
figure                                     release 1.1  1 GHz grade
=========================================  ===========  ===========
convolution, first word in to last out     49,780       49,780
pass turnaround                            2            2
last word in to last word out              41,589       41,589
=========================================  ===========  ===========

Every gap-free grid of every run gave the same three figures. The gapped grid
of the gaps run took 52,584 cycles against 52,571 in release 1.1, because its
gaps are drawn once per clk cycle and the table load before it lasts a
different number of clk cycles. Its last-in to last-out time is 41,589 as
before.

The eight runs also passed in the four-state simulator (seed 1) with the same
periods, the appended ``+period_ns=1`` included. They printed the same lines
as in Verilator, apart from the gap pattern of the gaps run (52,915 cycles
with gaps, last in to last out 41,589).

The phase spread of the same run's logs:

========  =====  =========  =======  ======  =====  =====  ========
run       clk    simulated  rising   phases  min    max    largest
          (ns)   (us)       pclk             (ps)   (ps)   gap (ps)
                            edges
========  =====  =========  =======  ======  =====  =====  ========
workload  1.000  173.1      17,310   1       551    551    1000
random    0.996  345.9      34,588   249     1      993    4
gaps      0.992  225.5      22,545   62      3      979    16
framing   1.004  241.2      24,124   251     1      1001   4
reset     0.996  327.0      32,697   249     1      993    4
apb       1.004  281.8      28,183   251     1      1001   4
edge      0.992  1205.0     120,499  62      3      979    16
status    1.008  570.6      57,055   63      11     1003   16
========  =====  =========  =======  ======  =====  =====  ========

Rising pclk edges in each tenth of the clk cycle:

========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
run       0       1       2       3       4       5       6       7       8       9
========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
workload  0       0       0       0       0       17310   0       0       0       0
random    3473    3472    3473    3472    3473    3473    3473    3334    3473    3472
gaps      2545    2182    2181    2182    2181    2546    2183    2182    2181    2182
framing   2403    2402    2499    2403    2404    2403    2403    2402    2403    2402
reset     3281    3284    3281    3284    3281    3285    3283    3153    3281    3284
apb       2809    2806    2921    2807    2808    2805    2806    2806    2809    2806
edge      13605   11662   11660   11661   11660   13604   11662   11662   11661   11662
status    5434    5434    6339    5434    5435    6339    5434    5434    6339    5433
========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

No pclk edge fell on a clk edge in any run. The phase lattice is 4 ps at 0.996
and 1.004 ns and 16 ps at 0.992 and 1.008 ns, where 80 ps steps and the period
share a factor of 16.

The power check takes its activity from the workload run, so power is taken
at exactly 1.000 ns.

What was not checked:

- The spread is computed from ideal clocks. The apb run slows clk to 23.7 ns
  for about 3 us and then restores its period, which moves the phase of every
  later edge by a constant. The apb row assumes 1.004 ns throughout.
- The simulated time is taken from the last time stamp of a log, which comes
  less than 1 us before the run ends.
- Only rising pclk edges are tabled. The bench drives APB on falling edges,
  whose phases are the same set moved by 5 ns, modulo the clk period.
- The spread shows that pclk edges cover the clk cycle. It does not show that
  each kind of crossing met every phase, since most crossings happen a few
  times in a run.
- A zero-delay RTL simulation shows only in which clk cycle a crossing is first
  sampled. Metastability and synchroniser settling are not simulated at any
  phase.
- The grade's gate simulation, coverage and mutant checks were not run with
  these periods.

Coverage and mutants at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's whole sign-off (run 25) measured coverage and drew mutants on the
patched copy with the grade's eight runs. Lines were 100% and branches 99.5%,
with the three uncovered branches of release 1.1. The default draw caught 28
of 30 and 19 of 20 in control logic, with the same three survivors as on 1.1
(``rfft_pack.sv`` input_valid inverted, ``conv3d.sv`` advance stuck at 1 in
the tag take, ``exp_unit.sv`` the IX condition of job_active stuck at 0),
each with its written reason under Surviving mutants. Gate simulation of
every run passed on the grade's synthesized and final netlists. No other
draw was run on the grade.

Compact derivative
------------------

The compact derivative was released (1.3) with the release 1.1 RTL and
bench, unchanged, and is now built from the mended revision 2 with the
eleven runs (Reset crossings). The mended derivative's whole sign-off
(run 41) measured lines 100% (1,340 of 1,340) and branches 99.5%
(631 of 634), and its default draw caught 28 of 30 and 19 of 20, with the
same three survivors; the mended grade's (run 40) gave the same figures.
The released derivative's whole sign-off (run 35, and the record run 36 on
the same database) measured lines 100% (1,337 of 1,337) and branches 99.5%
(629 of 632), with the three uncovered branches of release 1.1. The default
draw caught 28 of 30 and 19 of 20 in control logic, with the same three
survivors as on 1.1 and the grade, each with its written reason under
Surviving mutants. Gate simulation of all eight runs passed on the
derivative's synthesized and final netlists from three random start states
and from all ones, and the goals check read exactly 49,780 cycles per
convolution and a turnaround of 2. No other draw was run on the derivative.
The spare cells are not in the RTL; the structure, equivalence, crossing
and frozen checks passed with them in the routed netlist, whose spare
inputs are tied and spare outputs open.

Reset crossings
---------------

The mend of the reset crossings (design review P1 to P3) adds three runs to
the bench of each revision, through ``eco/reset_crossings_rev1.patch`` on
revision 1 and ``eco/reset_crossings.patch`` on revision 2. They were
written from the interface notes, and each sweeps the timing of a presetn
pulse against the event it can upset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it does
   * - scale_reset
     - Loads the workload table, writes INFL_SCALE with its maxexp (31) and
       sets CTRL.enable. It then pulses presetn and sends a gap-free grid
       whose first beat is sampled on a chosen clk edge around P, the third
       rising pclk edge after presetn falls, where CTRL and INFL_SCALE clear.
       The edges are 12, 9, 6, 4, 3, 2 and 1 before P and 1, 2 and 3 after
       it, and presetn stays low three pclk cycles past P. Each grid must
       run and match the case's output exactly, or be dropped (one dropped
       grid, its beats stray, no output). A first beat before the second
       pclk edge after presetn falls must start a grid. INFL_SCALE and CTRL
       must read 0 afterwards.
   * - status_reset
     - A first workload grid sets TURNAROUND, and five stray beats are then
       counted. During a second grid, 16 presetn pulses fall in each of FY
       to IX, and after each one ERRORS, STATUS or TURNAROUND is read with
       its setup phase on the fifth rising pclk edge after presetn rises.
       72 pulses fall and rise between two rising pclk edges (0.5 to 7.1 ns
       wide, the fall swept over the pclk period), and eight last 10 to
       40.5 ns. Each read must give 0x00050000, busy 1 with a pass from the
       current one to 6, or the first grid's TURNAROUND. After the grid,
       revision 1 checks that STATUS reads 0 in bits [31:4] and reads ID,
       and revision 2 checks STATUS.saturated and STATUS.underflow.
   * - clear_reset
     - With the engine idle and disabled, each ERRORS write is followed by
       40 to 100 stray beats from the first clk edges after the write ends.
       Twelve writes without a reset give the reference. In 40 more, a
       presetn pulse 0.5 to 4.4 ns wide falls 0.13 to 19.4 ns after the
       write ends, and in eight more a pulse of 10.4 to 38.6 ns falls 0.9
       to 27.9 ns after it. Once the beats have passed, the stray count
       must equal the number of beats sent.

``make mend-bench-base`` builds each mended bench against its revision
before the mend, the revision 1 bench against the frozen RTL and the
revision 2 bench against the frozen RTL with the 1.1 patch
(``build/rev2/before-mend``). It runs the three at clk 1.176 ns in
Verilator, with the start state of ``+verilator+rand+reset+2``, and fails
unless each of them fails on both revisions. CI runs it. It passed, with
every run failing before the mend, as it must:

============  =============================================  ==========
run           revision 1                                     revision 2
============  =============================================  ==========
scale_reset   24 error lines, 8 grids started and 2 dropped  24 errors
status_reset  39 of 80 reads wrong                           39 errors
clear_reset   33 of 48 stray counts wrong                    33 errors
============  =============================================  ==========

On revision 2 the grids whose first beat came one clk edge before or after P
ran with INFL_SCALE 0. On revision 1 the grids started on those two edges
gave 8,192 wrong beats each. The first error of each run on revision 2::

   ERROR ... grid 6 (workload) beat 0 (pencil y 0 z 0, x 0..3): expected exp 18 data 0f77fbdde7d1d60b, got exp 01 data 047a02f0fcfaff45
   ERROR ... status_reset: ERRORS read after a presetn pulse of 0.50 ns, 0.07 ns after a rising pclk edge: read 00000000, expected 00050000
   ERROR ... clear_reset: presetn pulse of 0.50 ns, 0.13 ns after an ERRORS write ended, 40 stray beats: ERRORS reads 00230000, expected stray count 40

In clear_reset, 31 of the 40 short pulses lost 5 to 19 beats, more the
later the pulse, and pulses from about 15.9 ns after the write's end passed.
Of the eight long pulses, the 13.2 ns pulse 0.9 ns after the write's end and
the 10.4 ns pulse 3.1 ns after it lost 17 and 16 beats. The figures are the
same on both revisions. With the short pulses alone, the three runs also
failed on revision 2 at clk 1.0, 1.5, 2.35 and 4.0 ns and with seeds 2 and 3,
and passed on the mended RTL at each of these periods. With the long pulses,
clear_reset passes on both mended revisions at clk 0.996, 1.0, 1.008, 1.176
and 1.5 ns in Verilator.

The target was seen to fail on a bad input. Given the mended revision 1 RTL
in place of the frozen one, it printed::

   mend-bench-base: bad scale_reset gives no error before the mend

After the mend all ten runs of revision 1 pass on its RTL in Verilator, with
no error, and the three reset runs in the simulator too (seed 1, ``make
sim``). All eleven runs of revision 2 pass on its RTL in Verilator, and the
three reset runs in the simulator too (seed 1). In Verilator the three take
2.4 s, 0.9 s and 0.1 s on revision 2.

The grade's configuration runs the three at clk 1.004, 0.996 and 1.008 ns,
so that their pclk edges sweep the clk cycle, as its other runs do. In the
whole sign-off of run 44 the ten runs of revision 1 (block) and the eleven
of revision 2 (ECO, grade and derivative) passed on the RTL, with clear_reset
at 48 pulses, and gate simulation passed them on the synthesized and final
netlists from three random start states and from all ones. Coverage was
lines 100% and branches 99.5% on each level, and the default mutant draw
caught 28 of 30 and 19 of 20, with the three survivors of 1.0. No mutant of
that draw lies in the lines that the mend changes, so the mend's logic was
never mutated.

What the runs leave open:

- No case has a table whose largest exponent is 26, so scale_reset uses the
  workload table at 31.
- The read on the fifth pclk edge in clear_reset is checked loosely. Fields
  may be 8 pclk cycles old, so it may give the count from before the clear
  or any stray count up to the number sent. The exact check is the later
  read.
- clear_reset's eight long pulses fall at fixed points, and only the two
  earliest of them upset the RTL before the mend.
- Where clk and pclk are exactly 10 to 1, scale_reset samples the first beat
  at one phase of P only. The runs at 1.176 ns and the grade's periods
  sweep it.
- A stray-beat count read within 8 pclk cycles of the last beat can miss the
  last few beats, so both stray runs wait for the stream to drain before the
  exact read.
