.. ===========================================================================
.. top_route_4.rst : detailed route of the top on mapbank_route_5's views
.. ===========================================================================

=============================================================================
Run top_route_4: detailed route of top_grt_3
=============================================================================

1. Run
======

``make top-route`` (``flow/top/detail_route.tcl``, unchanged since commit
f682a28) on the global route of run top_grt_3, at 14 threads, beside a CI dry run at nice 10, a 1-thread trial of the
clock tree stage and several 1-thread probe sessions. The partition is that of run mapbank_route_5.

2. Detailed route
=================

Markers after each pass::

    22486  4375  3602  188  10  2  2  0

From the log: ``elapsed time = 01:59:53`` for the router, ``peak =
20603.49 (MB)``; ``Total wire length = 1184315 um``; ``Found 0 net
violations`` and ``Found 0 pin violations`` for antennas. Run top_route_3
(10 threads, views of mapbank_route_4) needed 19 passes and 3 h 25 min,
with 22960, 4921 and 4297 markers after its first three passes.

3. Timing after the detailed route
==================================

The stage's own report with extracted parasitics (slow corner for setup,
fast for hold)::

    group        corner     worst_ps     total_ps  failing
    clk          slow          -46.4      -2571.5      220
    pclk         slow          952.5          0.0        0
    path delay   slow          306.8          0.0        0
    clk hold     fast           -9.2        -21.1        4
    pclk hold    fast           12.0          0.0        0
    cells                       56611
    slvt_share                    7.8 %
    cell_area                  8362.3 um2

The worst setup paths run from a lane station's lookup FIFO to the next
bank station across the crossbar (-46.4 ps) and inside the smoother
(-45.3 ps). The four hold misses are between lane and bank stations (worst
-9.2 ps). No path from llr_ready is among the five worst of either
report. Run top_route_3 read -47.4 ps over 288 endpoints and -37.5 ps of
hold over 247.

Clock arrival (``7_route.clock.txt``)::

    clock  sinks      corner  count    min_ps   mean_ps    max_ps   skew_ps
    clk    partition  fast        8     460.3     476.3     499.0      38.7
    clk    partition  slow        8     694.1     717.9     744.2      50.1
    clk    register   fast     9309     451.1     479.6     546.5      95.4
    clk    register   slow     9309     702.0     755.7     831.9     129.9
    pclk   register   fast      248     136.2     138.4     142.0       5.8
    pclk   register   slow      248     208.3     210.7     215.4       7.1

4. Picture
==========

``runs/top_route.png`` is this run's routed database
(``flow/common/layout_png.py``, 1.5 um a pixel; partitions in green, the
spine's cells in blue and orange).

5. ECO, run top_eco_5
=====================

``flow/top/eco.tcl`` of commit d552113 (the output stage's gates and the
ECO's placement padding) ran on this run's database at 14 threads. From its
log::

    eco: 1 clock gates swapped to SLVT
    output stage at slow: mean 756.5 ps, control registers 756.0 ps, u_output_skid.u_out_gate.u_icg 754.7 ps, u_output_skid.u_skid_gate.u_icg 754.1 ps
    output stage at fast: mean 480.2 ps, control registers 488.1 ps, u_output_skid.u_out_gate.u_icg 486.0 ps, u_output_skid.u_skid_gate.u_icg 485.7 ps
    [INFO RSZ-0038] Inserted 29 buffers in 49 nets.
    [INFO RSZ-0094] Found 215 endpoints with setup violations.
        final | ... |    0.042 |    -9447.3 |        0.0 |      0 | u_smoother.piece_ll_i\[11\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
        final | ... |   5.148 |   0.000 | g_station[7].u_bank_station.wbs_addr[2]$_DFF_P_/SI
    eco: 474 nets to route again
    overflow after eco: 0

Both output gates went to the branch's second stage and the branch needed
no stage more (``0 stages to add``). On the router's parasitics, with new
nets unestimated, repair met setup and hold. The detailed route left 4,080
markers after its first pass (28 min) and 852 after its second, then
stopped in its third::

    [ERROR DRT-1231] Pin u_smoother.piece_mh_i\[13\]$_DFFE_PP_/SE does not have access point

Run top_eco_4 (the earlier top) had stopped at the same point of its third
pass on another scan flop's SE pin, without the placement padding that
commit d552113 added. The stage now writes its repaired database before the
route (commit 72b355b), so that the route can be run again and the pin
read. No ECO result, finish or GDS of this top exists yet.
