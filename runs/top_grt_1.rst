.. ===========================================================================
.. top_grt_1.rst : clock tree and global route of the top
.. ===========================================================================

=====================================================================
Run top_grt_1: clock tree, global route and the spine's congestion
=====================================================================

1. Run
======

The clock tree (``flow/top/cts.tcl``) and global route
(``flow/top/global_route.tcl``) stages of commit fd23d07 ran at 4 threads on
the placed top of run top_place_6 (commit 07370f7), with the partition's
views from its first detailed route (run mapbank_route_2).

2. Figures
==========

The stage's own report, with global-route parasitics::

    group        corner     worst_ps     total_ps  failing
    clk          slow          -42.3        -43.2        2
    pclk         slow         1013.0          0.0        0
    path delay   slow          301.5          0.0        0
    clk hold     fast          -22.4        -42.8        2
    pclk hold    fast           10.2          0.0        0
    cells                       58105
    slvt_share                    8.0 %
    cell_area                  8547.9 um2
    spine_utilization             7.7 %

    clock  sinks      corner  count    min_ps   mean_ps    max_ps   skew_ps
    clk    partition  slow        8     811.9     827.3     848.9      37.0
    clk    register   slow     9309     816.3     876.2     979.5     163.2
    clk    partition  fast        8     540.9     545.3     558.6      17.6
    clk    register   fast     9309     520.7     553.6     657.7     137.0

Global route ended with no overflow (``overflow after grt_timing: 0``).
The router's final usage is 18.4% on M2, 13.3% on M3, 13.8% on M4, 6.1% on
M5, 4.2% on M6 and 1.1% on M7.

3. Congestion map
=================

``runs/top_congestion_1.png`` (``make top-pictures``, written by
``flow/top/congestion_png.py`` from ``build/top/6_grt.odb``) shows the
fullest signal layer of each gcell. The partitions are drawn as full. The
spine is green along most of its length, with one red cluster about 70 um
across at the centre of the die. That cluster is the crossbar, which the
placer packed to its target density of 0.60 while the spine as a whole holds
7.7% of its area in cells.

4. Detailed route
=================

The detailed route of this database (``flow/top/detail_route.tcl``) was
started at 4 threads and then at 8. At 8 threads, the router's first pass
reached 40% of the die in 22 minutes with 9,131 markers. Where they lie
was not read, since the router writes its marker report only every fifth
pass.

5. What followed
================

Global placement now targets a density of 0.35 in routability mode
(``flow/top/global_place.tcl``), to spread the crossbar over the spine's
height.
