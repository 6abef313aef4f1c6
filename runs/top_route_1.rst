.. ===========================================================================
.. top_route_1.rst : first detailed route and GDS of the top
.. ===========================================================================

=====================================================================
Run top_route_1: detailed route, finish and GDS of the top
=====================================================================

1. Run
======

The detailed route stage (``flow/top/detail_route.tcl``, without the
layer bounds of commit fd23d07, so that the router follows the global
route's layers M2 to M7) ran at 8 threads on the global route of run
top_grt_1. This database comes from the flow before commit 33ee855: its
chains enter each partition from the top's registers, and its grid feeds
each partition at about 150 stacked vias a rail.

The ECO stage did not run. To have a GDS for the top's first full sign-off
run, the routed database was copied as the ECO's output, and the finish
stage (``flow/top/finish.tcl``: filler, final database, netlist,
extraction, IR estimate) and the GDS merge with the partition's GDS of run
mapbank_route_4 ran on it (``make -o build/top/8_eco.odb top-final``). The
partition's views of run mapbank_route_4 were read throughout.

2. Detailed route
=================

The router needed 15 passes and 4 h 19 min (27 h of CPU, peak 18.5 GB)::

    [INFO DRT-0199]   Number of violations = 32757.
    [INFO DRT-0199]   Number of violations = 9851.
    [INFO DRT-0199]   Number of violations = 8932.
    [INFO DRT-0199]   Number of violations = 1281.
    [INFO DRT-0199]   Number of violations = 468.
    ...
    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    antenna violations: 0
    router DRC markers: 0

After the fifth pass, every one of the markers that its report lists lay
in one window of about 45 x 32 um at the die's centre, x 300 to 345 um and
y 318 to 350 um: shorts and spacing on M2 to M4. That window holds 4,449
cells in the placed database, three a square micron, 883 of them the
placer's repair buffers. It is the red cluster of
the congestion map of run top_grt_1.

3. Timing and figures
=====================

With extracted parasitics, from the finish stage's report::

    group        corner     worst_ps     total_ps  failing
    clk          slow         -117.7      -5469.3      371
    pclk         slow          917.0          0.0        0
    path delay   slow          283.6          0.0        0
    clk hold     fast          -33.0       -562.8      139
    pclk hold    fast            1.1          0.0        0

    clock  sinks      corner  count    min_ps   mean_ps    max_ps   skew_ps
    clk    partition  slow        8     743.3     759.8     775.6      32.3
    clk    register   slow     9309     722.8     802.7     887.7     165.0
    clk    partition  fast        8     499.8     506.4     514.8      15.0
    clk    register   fast     9309     465.1     507.3     599.3     134.2

The global route had read -42.3 ps and -22.4 ps. The worst setup paths run
from the dispatcher's registers at the centre to a lane station at a
partition's pins, and end in one wire of about 100 fF whose slew at the
register is 1,368 ps (path below). The global route's repair had buffered
these nets on its own estimate of the wire. How the routed wire differs
(length or layers) was not examined. The ECO stage, with slew repair as in the partition's, is
the next step for these paths::

    813.95  813.95   clock network delay (propagated)
     87.51  901.46 v u_dispatch.dsp_pair[87]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     23.87  925.33 ^ _53404_/Y (INVx4_ASAP7_75t_SL)
    119.02 1044.34 ^ place18349/Y (BUFx12f_ASAP7_75t_SL)
     58.11 1102.46 ^ place18348/Y (BUFx12f_ASAP7_75t_L)      (4 loads, 101.10 fF)
    457.31 1559.77 ^ g_station[3].u_lane_station.dsp_cell[39]$_DFF_P_/D (slew 1368.21)
                   -117.74   slack (VIOLATED)

The routed top has 58,105 cells besides filler (8.0% SLVT) and
8,547.9 um2 of cell area. The flow's own IR estimate of the top's cells at
SS, from bumps at a 50 um pitch (``reports/final_ir.txt``)::

    VDD     95.50 mV  15.16 %
    VSS     96.10 mV  15.25 %

This estimate takes the bumps as the analysis tool places them, not the
feed points that sign-off reads; the sign-off run gives the drop against
the limit.

4. Pictures
===========

``runs/top_route_1.png`` is the routed top (partitions in green; filler not
drawn), and ``runs/top_congestion_1.png`` the congestion map of run
top_grt_1.
