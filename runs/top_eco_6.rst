.. ===========================================================================
.. top_eco_6.rst : ECO, finish and GDS of the top of run top_route_4
.. ===========================================================================

=============================================================================
Run top_eco_6: ECO of top_route_4 routed from the guides, finish and GDS
=============================================================================

1. Run
======

``flow/top/eco.tcl`` of commit 010b3c6 ran on the routed database of run
top_route_4 at 14 threads, then ``flow/top/finish.tcl`` and the GDS merge
with the partition's GDS of run mapbank_route_5. The build folder was that
of runs top_grt_3 and top_route_4, and make was told to keep every earlier
stage::

    make -o .../results/1_synth.v -o .../2_floorplan.odb ... -o .../7_route.odb \
        TOP_BUILD=... TOP_THREADS=14 .../8_eco.odb
    make (the same) .../final.gds

The ECO started at 20:07 and ended at 22:18; finish and GDS ended at 22:33.
Nothing else ran beside it.

The one change against run top_eco_5 (commit d552113): before the detailed
route, the stage destroys the wires of every signal net, so that the router
takes each net from its guide as the route stage does. With the wires of
the untouched nets kept, runs top_eco_4 and top_eco_5 stopped in their
third pass with DRT-1231 on a scan flop's SE pin.

2. Repair
=========

The repair is that of run top_eco_5, on the same database and with the same
result. From the log::

    eco: 1 clock gates swapped to SLVT
    output stage at slow: mean 756.5 ps, control registers 756.0 ps, u_output_skid.u_out_gate.u_icg 754.7 ps, u_output_skid.u_skid_gate.u_icg 754.1 ps
    output stage at fast: mean 480.2 ps, control registers 488.1 ps, u_output_skid.u_out_gate.u_icg 486.0 ps, u_output_skid.u_skid_gate.u_icg 485.7 ps
    [INFO RSZ-0038] Inserted 29 buffers in 49 nets.
    [INFO RSZ-0094] Found 215 endpoints with setup violations.
        final | ... |    0.042 |    -9447.3 |        0.0 |      0 | u_smoother.piece_ll_i\[11\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 122 instances: 38 up, 0 up match, 0 down, 84 VT
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: 474 nets to route again
    overflow after eco: 0
    eco: wires of 57080 signal nets destroyed before detailed route

3. Detailed route
=================

Markers after each pass::

    22740  4566  3824  250  46  1  1  0

From the log: ``elapsed time = 01:58:00`` for the router, ``peak =
24458.85 (MB)``, ``router DRC markers: 0``. The route stage on the same
placement (run top_route_4) took 8 passes and 1 h 59 min, with 22486, 4375
and 3602 markers after its first three.

4. Timing with extracted parasitics
===================================

The stage's own report after extraction, setup at SS and hold at FF::

    group        corner     worst_ps     total_ps  failing
    clk          slow          -17.1       -204.5       48
    pclk         slow          950.5          0.0        0
    path delay   slow          304.6          0.0        0
    clk hold     fast            4.5          0.0        0
    pclk hold    fast           12.0          0.0        0
    cells                       56631
    slvt_share                    7.9 %
    cell_area                  8364.0 um2

Before the ECO (run top_route_4) the figures were -46.4 ps over 220
endpoints and -9.2 ps over 4. The repair had met setup on the wires of the
route stage; every net was then routed again, and 48 endpoints miss. The
five worst all end in the smoother (``u_smoother.acc_q``, ``acc_i`` and
``piece_hl_i`` registers), four of them from ``u_apb.map_rd_index[0]``;
the worst::

    Startpoint: u_apb.map_rd_index[0]$_DFFE_PP_
    Endpoint: u_smoother.acc_q[0][83]$_DFFE_PP_
                            761.62  761.62   clock network delay (propagated)
                            653.93 1596.93   clock network delay (propagated)
                                    -17.14   slack (VIOLATED)

Its capture register is clocked 108 ps before its launch register. The
clock report after the ECO::

    clock  sinks      corner  count    min_ps   mean_ps    max_ps   skew_ps
    clk    partition  fast        8     460.2     477.0     500.1      39.9
    clk    partition  slow        8     694.0     718.9     746.1      52.1
    clk    register   fast     9309     451.2     480.6     546.7      95.5
    clk    register   slow     9309     702.2     757.1     832.2     130.0
    pclk   register   fast      248     136.9     139.1     142.5       5.6
    pclk   register   slow      248     209.0     211.4     216.0       7.0

5. Finish and GDS
=================

``flow/top/finish.tcl`` placed 373,207 filler cells; its report after
extraction reads setup -17.1 ps at SS over 48 endpoints and hold +3.3 ps at
FF. The flow's own IR estimate (the top's cells only, slow corner, bumps at
a 50 um pitch) reads 12.47% on VDD and 12.68% on VSS; run top_route_1's
finish stage read 15.16% and 15.26%. The sign-off command's ir check is
the judged figure. The GDS merge ended without an error line in its log
(``final.gds``, 264 MB).

6. Picture
==========

``runs/top_eco_6.png`` is this run's ECO database
(``flow/common/layout_png.py``, 1.5 um a pixel; partitions in green, the
spine's cells in blue and orange).

7. Finish with the threshold swap, run top_finish_1
===================================================

Commit ded81e5 gives the top's finish stage the partition's threshold swap
(``flow/common/vt_swap.tcl``): on the ECO's extracted parasitics, the
combinational cells of the worst 20 failing setup paths at SS take the SLVT
flavour of their footprint, in up to four rounds, and a swap stays only if
hold at FF and SS stays above the lower of 5 ps and its value before. A
swap changes no wire. The stage ran at 1 thread on this run's ECO database
(hard links, in a build folder of its own) from 22:49 to 23:11, GDS
included. A first trial stopped with signal 6 in ``get_property`` on a path
object after six swaps, since the procedure then read each path after the
swaps before it; the committed procedure reads every round's cells first.

From its log::

    swap: 153 cells to SLVT
    group        corner     worst_ps     total_ps  failing
    clk          slow            0.2          0.0        0
    pclk         slow          950.5          0.0        0
    path delay   slow          304.6          0.0        0
    clk hold     fast            3.3          0.0        0
    pclk hold    fast           12.0          0.0        0

Of the 153 cells, 81 were LVT and 72 RVT; no swap was undone for hold. The
worst setup path is now ``u_smoother.diff_i[2]`` to
``u_smoother.piece_ml_i[12]`` at +0.24 ps. The flow's IR estimate reads
12.49% and 12.73%. This database and its GDS are the ones of the top's
sign-off run signoff_top_3.

8. Finish with the slew and hold swaps, run top_finish_2
========================================================

Commit 7254f8a adds two steps after the setup swap. Drivers of pins whose
slew at SS is over 300 ps take SLVT (a limit set 20 ps under the Liberty's
320 ps for the difference between the flow's extraction and sign-off's),
kept only if hold stays above the lower of 5 ps and its value before. Then
cells on hold paths at FF with less than 8 ps take the next slower
flavour, kept only if setup at SS stays above the lower of 0 and its
value before. Both answer the misses that sign-off found on run
top_finish_1 (signoff_top_3). The stage ran at 1 thread on the same ECO
database, in a build folder of its own, from 23:40 to 00:04, GDS included.

From its log::

    swap: 153 cells to SLVT
    slew swap: 68 drivers to SLVT
    hold swap: input22858 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    hold swap: place17867 BUFx6f_ASAP7_75t_SL kept, setup would fall below 0.0 ps
    hold swap: 11 cells to a slower flavour
    group        corner     worst_ps     total_ps  failing
    clk          slow            0.2          0.0        0
    pclk         slow          950.5          0.0        0
    path delay   slow          304.6          0.0        0
    clk hold     fast            4.5          0.0        0
    pclk hold    fast           12.0          0.0        0

The slew step swapped 34 INVx3, 16 INVx2, 5 BUFx16f, 4 BUFx4, 4 BUFx2 and 5
other drivers. ``input22858`` is the input buffer of ``pilot_data[13]``,
the path of sign-off's hold miss. Sign-off's slack and electrical checks on
this database are run signoff_top_4 (runs/signoff_top_3.rst, section 5).
