Placement regions
=================

The plan places the packer in the input band, the output stream in the output
band and the crossbar's bank-side registers in the pair channels, next to the
macro pins. Left alone, the placer put nearly all logic in the centre and in
the north and south bands, and left the channels and both bands almost empty
(run 3). We gave the named registers inclusive regions before global placement
(``flow/regions.tcl``); only registers keep their names, and their logic
follows them.

==========================  ===========  =========  ==============  ===============
run                         WNS (ps)     TNS (ps)   track usage     overflow edges
==========================  ===========  =========  ==============  ===============
3, no regions               +59.9        0          9.1%            2
4, bands and channels       -804.9       -18,274    18.1%           762
5, channels only            +29.7        0          11.1%           68
==========================  ===========  =========  ==============  ===============

In run 4 every failing path ended at the packer's lane-side registers
(``u_in_packer.in_re``, ``in_im``), up to 1,915 ps long. The FX hold stops all
2,474 packer registers at once, and in the band it comes from the pass control
in the centre across the west bank group. The band also packed the packer's
read multiplexers into 20 um, which doubled the track usage. We dropped the
band regions; the packer's port registers stay by the west pins on their own.

The channel regions cost 30 ps of setup and add overflow where wires leave the
channels round the macros' north and south ends. We keep them, because the
macro pins' hold and the SRAM paths, which only the clock tree shows, want the
bank-side registers next to the pins. Whether the channels route is the first
question for the global route after the tree.
