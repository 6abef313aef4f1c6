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

5. What follows
===============

The ECO stage (commit 018c3ed) on this database: the output stage's clock
gates get one level of buffers and move down the output branch, the branch
is retuned on routed parasitics, and setup, slew and hold are repaired;
then finish, GDS and the top's full sign-off run.
