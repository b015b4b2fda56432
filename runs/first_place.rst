First placement of the RTL
==========================

The RTL was complete but for ``out_stream``, which we replaced by a placeholder
of the same ports (two 32-entry buffers and a shifter, a few thousand cells) so
that the floorplan could be set from a real synthesis. The outline below comes
from this run; it is checked again when ``out_stream`` lands.

Synthesis
---------

==========================================  ============
figure                                      value
==========================================  ============
cells                                       59,128
registers                                   18,557
clock gates inferred on ICGx1               2,310
cell and macro area before scan             40,753 um2
cell, macro and tap area after scan swap    42,744 um2
synthesis time, 8 threads                   21 s
==========================================  ============

The register count is nearly twice the plan's 9,800, so the cells take 11,900
um2 after scan, not 7,200. At 52% utilisation and 3:2 the core is 351 by
234.09 um (6,500 sites by 867 rows), against 332 by 222 um in the plan. The
input band (20 um), the pair channels (8 um) and the output band (14 um) keep
their widths, and the centre grows to 94 um.

Placement
---------

Run 3 in the table, at SS, functional mode, placement parasitics, ideal clocks:

::

    worst slack max 59.9
    tns max 0.0
    worst slack min -3.8
    Design area 43021 um^2 52% utilization.

The worst paths are the lanes' complex multiplier products
(``g_lane[*].u_lane.u_core.u_cmul.product_re_*``). The global route over the
placement uses 9.1% of the M2 to M7 tracks and ends with 2 gcell edges over;
the congestion picture (``place_congestion.png``) shows the logic in the centre
and in the north and south bands, and the pair channels and the input and
output bands almost empty. The placer does not yet put the crossbar's bank-side
registers in the channels, nor the packer and the output stream in their bands.

Stage times on 8 threads: floorplan 30 s (power grid 23 s of it), placement
75 s, reports and picture 20 s; synthesis to placement 1 min 51 s.

Checks
------

- ``check_floorplan.py`` passed on the placed design. With the placed DEF edited
  so that ``u_bank1`` stands in MY instead of R0, it failed and exited 1::

      FAIL  u_bank1 fixed, upright, pin edge to its partner: FIXED FN
      1 failed

- ``vt_mix.py`` reported 63,966 RVT, 10,436 LVT and no SLVT or SRAM-Vt
  instances. On a copy of the netlist with one inverter renamed to its SLVT
  twin it failed and exited 1 (``FAIL: cells outside the RVT and LVT set``).
- The placed netlist, without taps and with ``scan_out`` dropped, was proved
  equal to the RTL with ``scan_en`` held at 0 (2 min 11 s, 8 threads).
- The early sign-off run passed lock, taps, exceptions and constrained, and
  failed ``sdc``: the configuration has no ``[[timing.port]]`` entry for the
  scan ports, for any port in shift mode, or for the drivers and loads that the
  SDC sets. These entries belong in the sign-off configuration.

Run 7
-----

After the sign-off configuration gained the port entries, the early run on run
7's placed DEF passed every check that it runs (6 min 16 s)::

    PASS  exceptions   3 of 3 items passed, 373 s
    PASS  constrained  19 of 19 items passed, 373 s
    PASS  sdc          21 of 21 items passed, 374 s
    SIGNOFF PARTIAL conv3d (not signed off): 5 passed

``check_floorplan.py`` passed on run 7 with 52.3% utilisation and chains of
2,537 to 2,539 clk flops and 233 pclk flops, and the global route overflowed on
45 gcell edges, 52 of its 54 tracks on M6, the only west-to-east layer over the
macros. The worst setup path (+24.1 ps) runs from the packer's ``phase``
register through 17 cells of its read selection to ``u_in_packer.in_im``.

From a clean checkout, ``make ci`` (library set, synthesis, floorplan,
placement, floorplan check, equivalence and the early run) passed in 7 min 53
s on 8 threads, 6 min 16 s of it in the early run.
