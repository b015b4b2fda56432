Runs
====

One line per layout run. Up to run 7, slack is setup at SS in functional mode
with placement parasitics and ideal clocks, and hold is before any hold repair.
From run 8 on, slack is the sign-off's on the extracted routed layout (setup at
SS, hold the worst over corners and modes), where it was run. Overflow is the
global route's, in gcell edges; from run 8 on it counts edges over the adjusted
capacity, none of which was short of tracks. DRC is the router's marker count.
Utilisation counts cells, taps and macros over the core. The SRAM timing view
is typical only, so every slack here is an estimate.

=====  ==================================  ==========  =========  ======  ========  =========  ========  ===========  ===========
run    netlist                             stage       WNS (ps)   TNS     hold      overflow   DRC       utilisation  record
=====  ==================================  ==========  =========  ======  ========  =========  ========  ===========  ===========
1      placeholder, 65,723 cells           place       +24.7      0       -7.0      0          not run   58.8%        power_grid
2      RTL, output stream placeholder      place       +67.0      0       -3.9      1          not run   52.0%        first_place
3      RTL of the same day, same outline   place       +59.9      0       -3.8      2          not run   52.0%        first_place
4      as 3, regions for bands, channels   place       -804.9     -18274  -7.7      762        not run   52.8%        regions
5      as 3, regions for channels only     place       +29.7      0       +1.1      68         not run   52.0%        regions
6      complete RTL, 59,729 cells          place       +48.7      0       +1.6      84         not run   52.0%        first_place
7      as 6, synthesized as a block        place       +24.1      0       -1.2      54         not run   52.3%        equivalence
8      run 7's placed database             route       +49.6      0       +6.3      50         3         54.3%        first_route
9      as 7, macro backs 0.072 um apart    route       +53.1      0       +1.9      8          0         54.5%        first_route
10     as 9, port buffers, hold margin 15  sign-off    +54.3      0       +7.7      19         0         54.7%        first_route
11     as 10, denser power grid            route       not run    -       -         21         0         54.7%        ir_drop
12     as 11, M8 over macros, wider M9     route       not run    -       -         32         0         54.6%        ir_drop
13     as 12, two pairs over tag macro     route       not run    -       -         22         0         54.9%        ir_drop
14     as 13, four-cut stacks, tag macro   sign-off    +50.4      0       +9.9      19         0         54.8%        clean_signoff
15     run 14's database, post-route ECO   ECO         +50.4      0       +13.6     -          0         55.2%        eco
16     as 14, four-cut stacks, banks       sign-off    +61.1      0       +6.4      13         0         54.7%        closure_signoff
17     release 1.0, same layout as 16      sign-off    +61.1      0       +6.4      13         0         54.7%        release_1_0
18     1.1 ECO on run 16's database        sign-off    +61.1      0       +6.3      -          0         54.7%        eco_1_1
19     release 1.1, as 16 and 18           sign-off    +61.1      0       +6.3      -          0         54.7%        release_1_1
20     1.1 bench with slow-clock reads     sign-off    +61.1      0       +6.3      -          0         54.7%        release_1_1
21     1 GHz grade, 1.0 floorplan          timing      +24.0      0       +6.1      -          0         54.5%        grade_1g
22     as 21, input region, chain ends     tree        +14.5      0       -         -          not run   -            grade_1g
23     as 22, LVT clock trees              tree        +31.2      0       -         -          not run   -            grade_1g
24     as 23, no region, Vt stage          ECO         +27.5      0       +15.4     15         0         -            grade_1g
25     as 24, the grade's grid             sign-off    +35.5      0       +14.7     17         0         54.8%        grade_1g
26     release 1.2, as 16, 18 and 25       sign-off    +35.5      0       +14.7     -          0         54.8%        release_1_2
27     derivative, 1.0 plan scaled         tree        +27.6      0       -         0          not run   70.2%        compact
28     as 27, spare cells at 1%            ECO         +22.9      0       +15.3     1          16        -            compact
29     as 28, tag macro straps, M8 trim    ECO         +28.1      0       +15.5     0          0         74.1%        compact
30     as 29, spare cells at 1.3%          ECO         +23.3      0       +15.7     1          0         73.9%        compact
31     release attempt, commit 2668a39     killed      -          -       -         -          -         -            release_1_3
32     run 30's layout, whole sign-off     lost        -          -       -         -          -         -            compact
33     release attempt, commit 593ff35     stopped     -          -       -         -          -         -            release_1_3
34     release attempt, commit a0ad7fb     lost        -          -       -         -          -         -            release_1_3
35     release attempt, commit a0ad7fb     sign-off    +29.7      0       +15.0     -          0         73.9%        release_1_3
36     run 35's derivative, --record       sign-off    +29.7      0       +15.0     -          0         73.9%        release_1_3
37     release attempt, commit 58f3ab6     stopped     -          -       -         -          -         -            release_1_3
38     release 1.3, as 16, 18, 25 and 30   sign-off    +29.7      0       +15.0     -          0         73.9%        release_1_3
39     run 38's 1.1 ECO, sign-off alone    sign-off    +61.1      0       +6.3      -          0         54.7%        release_1_3
40     mended revision 2, commit d49aa83   sign-off    +21.6      0       +15.2     -          0         54.8%        reset_mend
41     mended derivative, commit 438e6af   sign-off    +33.9      0       +14.5     -          0         74.3%        reset_mend
42     mended block, commit c2ef793        timing      +69.5      0       +12.6     -          0         54.7%        mend_block
43     make signoff, commit 1f78f8d        stopped     -          -       -         -          -         -            mend_block
44     make signoff, commit 0f3230c        sign-off    +69.5      0       +12.6     -          0         54.7%        mend_block
=====  ==================================  ==========  =========  ======  ========  =========  ========  ===========  ===========

Runs 42 to 44 lay out the block with the mend of the reset crossings and
run the ECO to revision 2 on its database. Run 42 was judged by the
sign-off's timing checks alone; run 43 was stopped in its first second, when
two lanes raced on a stamp; run 44 rebuilt and signed off all four levels,
and its row gives the block's figures.
Runs 40 and 41 lay out the grade and the derivative with the mend of the
reset crossings. Run 40's row gives the grade's figures; it signed off 1.0,
the grade and a first mended derivative, whose spare report failed, and its
1.1 ECO of the mended RTL was stopped. Run 41's row gives the mended
derivative's figures.
Runs 27 to 30 are the compact derivative in its cost-down slot; run 27 was
judged by the worst path group after the tree, and runs 28 to 30 by the
post-route ECO stage's own extraction (hold at FF). Run 31, the first
release attempt, ran out of memory before any sign-off verdict. Runs 32 and
34 ended with the machine's restart, which also emptied the build folders,
before the derivative's sign-off had given a verdict; run 33 was stopped
after 1.0's sign-off to mend CI. Run 35 rebuilt all four levels from a clean
checkout, and its row gives the derivative's figures; its sign-off of the
derivative failed only the record check, which run 36 wrote. Run 37 was
stopped after eight minutes to mend the derivative's view check. Run 38 is
the release run, and its row gives the derivative's figures; its sign-off of
the 1.1 ECO was killed for want of memory, and run 39 repeated it alone on
the same database, whose row gives the ECO's figures.
Runs 21 to 25 are the 1 GHz grade at clk 1.000 ns; run 26 rebuilt 1.0, the
1.1 ECO and the grade from a clean checkout, and its row gives the grade's
figures (1.0's and 1.1's equal runs 17 and 19). Run 21's slacks are the
sign-off's timing checks alone; runs 22 and 23 were judged after the clock
tree by the worst of the path groups on estimated wires, and run 24 by the
post-route ECO stage's own extraction.
