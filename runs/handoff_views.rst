Hand-off views of run 14, checked as the chip reads them
========================================================

The views that chip integration takes come from run 14's routed database, the
one that passed the whole sign-off (Sign-off from a clean checkout). We ran
``make handoff THREADS=4 RUN=14`` at commit 9036a39 with a clean tree, on a
copy of that run's synthesis, layout and final folders, without rebuilding the
layout. It took 3 minutes. ``make check-views`` then passed at SS and FF.

What changed
------------

Run 14's own hand-off had three faults for a chip that reads the views as they
are. Its two SDC files were the block's constraints, which source the sign-off
helper by its install path and count the port delays from a register inside
the block (``-reference_pin``), so no chip could read them. The abstract gave
VDD and VSS only the M9 straps, the DEF's pin shapes, and blocked every layer
over the whole block, M8, M9 and the Vt implants included, so the chip's
router saw the grid as an obstruction. The folder had no database, physical
netlist, Vt mix, IR report or manifest.

================================  ===============================  ===================================
item                              run 14's hand-off                now
================================  ===============================  ===================================
SDC                               the block's two files, with      functional and shift for each of
                                  the helper and reference pins    SS, TT, FF, port delays in ps
supply pins in the abstract       VDD 49, VSS 46 M9 rectangles     all M8 and M9 metal of each net
                                                                   (VDD 12,038 M8 and 48 M9
                                                                   rectangles, VSS 12,517 and 45)
obstructions                      M1 to M9 and four implant        M1 to M7
                                  layers
netlists                          without physical cells           with and without
database, Vt mix, IR, manifest    none                             ODB and DEF, Vt mix, IR report
                                                                   with drop map, MANIFEST.tsv
================================  ===============================  ===================================

The abstract's 239 signal pins are the DEF's, on the same layer and spot, each
on one edge: 66 west and 71 east on M4, 102 north on M5. The post-processing
script stops on any difference, and on an M9 shape of the router's abstract
that the DEF's wiring does not cover.

Plain port delays
-----------------

Each mode's constraints are read in a session of their own on the routed
database with the corner's SPEF, written back by the timer, and each delay
with a reference pin becomes a number counted from the clock port: the
reference register's late clock arrival is added to an input's ``-max``, its
early arrival to the ``-min``. An output's setup counts from the early arrival
and its hold from the late one, as the timer does, and each keeps the
reconvergence credit of the clock's common path (from the port to its first
branch), which the timer takes between every launching register and the
reference pin. The SRAM derates, which name cells inside the block, are left
out and listed in the file's header.

=======  ==================  ===========  =========  ==========  ==========
corner   clk reference (ps)  clk common   chg\_ max  pot\_ max   pot\_ min
         early, late         credit (ps)  (ps)       (ps)        (ps)
=======  ==================  ===========  =========  ==========  ==========
SS       432.6, 518.7        13.0         928.7      144.4       -505.7
TT       300.9, 357.0        9.3          767.0      279.8       -347.7
FF       235.1, 277.0        7.2          687.0      347.7       -269.8
=======  ==================  ===========  =========  ==========  ==========

The timing views carry no derate on their delay arcs, while their setup and
hold checks hold the block's own: without the SDC's 5% derates the SS view's
clock to ``pot_data[0]`` read 672.5 ps, with them 706.2 ps, and the setup
check of ``chg_valid`` stayed at -166.3 ps. The hand-off SDC therefore keeps
the global derates, and the chip must not add check derates on the block.

All six files read in OpenSTA (``sta``) with the Liberty of their corner and
a top of the ports, without error, and gave the router's worst slacks
(48.36 and 24.74 ps at SS, 326.67 and 7.31 ps at FF in functional mode). Its
``check_setup`` names ``rst_n`` and ``presetn`` as inputs without a delay; the
block's own constraints bound them by ``set_max_delay`` alone, as before.

Views against the block
-----------------------

``make check-views`` reads the abstract and one corner's Liberty as a black
box in a top of the ports (``flow/conv3d_ports.v``), applies the hand-off
functional SDC of that corner and compares the worst slack of each port group
with the routed block's, timed with its own functional constraints and the
same SPEF. Slack in ps:

SS::

    group  check    abstract      block     diff  worst port (abstract, block)
    chg_   setup       48.36      48.04    +0.32  chg_valid, chg_valid
    chg_   hold        83.08      82.61    +0.47  chg_first, chg_first
    pot_   setup      283.11     283.72    -0.61  pot_data[0], pot_data[0]
    pot_   hold        66.11      66.04    +0.07  pot_data[47], pot_data[47]
    apb_   setup     4614.86    4629.92   -15.06  apb_prdata[1], apb_prdata[1]  listed
    apb_   hold        24.74      26.15    -1.41  apb_pwdata[1], apb_pwdata[1]
    scan_  setup       54.43      56.21    -1.78  scan_in[5], scan_in[5]
    scan_  hold        53.18      53.24    -0.06  scan_out[5], scan_out[5]
    check_views: PASS, SS func, 4 port groups, differences over 5 ps: 1

FF::

    group  check    abstract      block     diff  worst port (abstract, block)
    chg_   setup      397.40     397.15    +0.25  chg_valid, chg_valid
    chg_   hold        34.23      34.55    -0.32  chg_data[37], chg_data[37]
    pot_   setup      419.10     419.88    -0.78  pot_data[0], pot_data[0]
    pot_   hold        31.65      31.59    +0.06  pot_data[47], pot_data[47]
    apb_   setup     4803.97    4815.65   -11.68  apb_prdata[1], apb_prdata[1]  listed
    apb_   hold         7.31       8.43    -1.12  apb_pwdata[1], apb_pwdata[1]
    scan_  setup      326.67     328.93    -2.26  scan_in[5], scan_in[5]
    scan_  hold        14.99      13.72    +1.27  scan_in[1], scan_in[1]
    check_views: PASS, FF func, 4 port groups, differences over 5 ps: 1

Every group has the same worst port on both sides, and all but one figure
agree within 2.3 ps. The exception is APB setup, whose worst path ends at
``apb_prdata[1]``. The reference register of pclk shares the tree with the
read-data registers down to ``clkbuf_leaf_4_pclk`` at SS
(``u_apb_regs.u_status_crossing.snapshot[40]``) and ``clkbuf_4_6__f_pclk`` at
FF (``u_apb_regs.coef_lost_flag``), so the block's own timing takes 27.9 ps of
reconvergence credit on that path at SS and 17.6 ps at FF. A
plain output delay can carry only the credit of the path that every pclk
register shares, 15.3 ps at SS (8.4 ps at FF). The views read the rest less,
which is pessimistic and immaterial at 4.6 ns of slack. Both differences are
listed with this reason, which the check requires for any difference over
5 ps.

The check fails on a bad input. With the FF Liberty in place of the SS one
(``make check-views CHECK_DIR=`` a copy of the folder), seven figures differed
by 13 to 330 ps without a listing, and make stopped with an error::

    pot_   hold      -197.80      66.04  -263.84  pot_data[47], pot_data[47]  NOT LISTED
    check_views: FAIL, SS func, 4 port groups, differences over 5 ps: 8

With ``scan_out[7]`` taken out of the abstract it failed on the pins
(``scan_out[7] is in the timing view but not in the abstract``, ``port
scan_out[7] reaches no pin of the block``). Without the FF SDC it stopped on
the read error, and run by hand with one block figure taken away it failed on
``no figure from the block``. A listing of a difference under 5 ps failed on
``is listed but differs by +0.32 ps only``, and one that names no group on
``names no port group and check``.

Other views
-----------

The Vt mix of the final DEF: 253,812 RVT (93.57%), 17,443 LVT (6.43%), no SLVT,
10 macros. The IR files come from run 14's sign-off ir folder, whose report
names the same DEF (sha256 2e8f1795deaa):

=====  ========  =======  =========  ===========================
rail   worst mV  worst %  feeds      worst instance (x, y um)
=====  ========  =======  =========  ===========================
VDD    17.08     2.71     1020       u_tags.u_macro (166.45, 118.37)
VSS    17.95     2.85     765        u_bank0.u_macro (32.33, 119.71)
=====  ========  =======  =========  ===========================

The drop map draws the worst drop of each square micron for both rails on one
scale, each macro over its outline, since the solver feeds a macro at one
point. The three SPEF files hold the same extraction, since the kit has one
rule set, and differ only in the numbering of a few internal nodes.

Run 16
------

``make handoff RUN=16`` and ``make check-views`` ran in the clean clone of run
16 after its sign-off (3 min 2 s for the views). The hand-off folder held the
same 26 files and 1 manifest; the IR report came from that run's sign-off,
which read the same DEF. The first check failed: the views read the pot\_
outputs 12 ps (setup) and 11 ps (hold) lower than the block at SS, and the
worst scan hold 7 ps lower, while the FF APB setup difference had fallen to
2.7 ps, under the limit, so its listing failed too.

The cause is the one of the APB rows above. In the block's own timing of
``pot_data[0]`` at SS the timer takes 25.6 ps of reconvergence credit between
the launching register and the reference register, which share the clk tree
down to a late branch in run 16's tree; the plain output delay keeps only the
13.0 ps common to every clk register. For ``scan_out[5]`` the credit is 33.9
ps. The views are pessimistic by the difference. ``flow/view_differences.tsv``
now lists run 16's differences, and the check passed::

    group  check    abstract      block     diff  worst port (abstract, block)
    pot_   setup      298.28     310.33   -12.05  pot_data[0], pot_data[0]  listed
    pot_   hold        49.56      61.00   -11.44  pot_data[20], pot_data[20]  listed
    apb_   setup     4604.72    4623.35   -18.63  apb_prdata[2], apb_prdata[2]  listed
    scan_  hold        47.49      54.79    -7.30  scan_out[5], scan_in[4]  listed
    check_views: PASS, SS func, 4 port groups, differences over 5 ps: 4
    pot_   setup      433.86     441.38    -7.52  pot_data[0], pot_data[0]  listed
    pot_   hold        12.64      19.49    -6.85  pot_data[20], pot_data[20]  listed
    scan_  hold        13.46      23.29    -9.83  scan_out[5], scan_out[3]  listed
    check_views: PASS, FF func, 4 port groups, differences over 5 ps: 3

Every other group agrees within 2.8 ps. The listing belongs to one layout: a
new tree moves the shared branches, and the check then asks for the listing
again.

What was not run or checked
---------------------------

- On run 14, ``make handoff`` ran on a copied database, with make told that
  the GDS and DEF were up to date; on run 16 it ran in the clean clone after
  ``make signoff``.
- The block's port slack here is the router's timer on the router's SPEF. The
  sign-off command's own figures of run 14 read up to 77 ps higher where a
  group's worst path ends at an output (pot\_ setup 348.7 and hold 143.3 ps at
  SS against 283.7 and 66.0 here, 453.0 and 68.8 at FF against 419.9 and
  31.6), and within 10 ps where it starts at an input. Its path reports show
  the same delay on the launching and the capturing clock path, where the
  router's timer spreads them by the 5% derates. We did not pursue this.
- The Liberty views are written in functional mode, with ``scan_en`` held, so
  ``scan_en`` has no arc in them and the shift SDC files were not checked
  against a view. Shift timing at the chip needs the netlist and SPEF.
- TT was not compared, and neither mode's SDC was tried in the chip's own
  tools beyond OpenSTA.
- The abstract leaves M8 and M9 open between the straps. Signals must be kept
  off those layers over the block by the chip's routing settings. It has no
  antenna values.
- The ODB is the router's own format, which OpenROAD cannot read; the DEF is
  the portable database.
