.. ===========================================================================
.. top_grt_2.rst : top rebuilt on the final partition views, to global route
.. ===========================================================================

=============================================================================
Run top_grt_2: the top from the floorplan on the final views, to global route
=============================================================================

1. Run
======

The top's stages from the floorplan through global route ran at 4 threads
in a build folder of their own, on the partition's final views (run
mapbank_route_4), with the flow of commit 3f7ce2b: the scan stitch and M7
partition feeds of commit 33ee855, a placement density of 0.60, and three
changes against run top_route_1:

* Global route derates M2 by 0.60 and M3 by 0.45 (M4 0.25, M5 to M7 0.15),
  where every layer had 0.25 (``flow/top/global_route.tcl``). In run
  top_route_1, M2 carried 349,000 um of the spine's long wires and the
  detailed router's first pass left 32,757 markers, most of them M2
  end-of-line and short markers.
* Each scan_out port gets a BUFx4 after its AND gate
  (``flow/top/repair.tcl``; signoff_top_1 failed port_buffers at 17 ports).
* Each synchronizer's first stage is moved onto its second one before
  legalization, and the two reset synchronizers to where the feed channel
  meets the spine (``flow/top/repair.tcl``; signoff_top_1 read 145 ps of
  clock slew at the core reset's first stage, which sat at the south edge
  280 um from its second stage).

The clock tree and global route stages read the SDC before commit a496037,
which takes the scan_in paths into the partitions out of func-mode setup.
The four endpoints that fail setup below are those paths.

A trial of global placement in routability mode, on the same input, inflated
the cells by 0.7% and was stopped: it would have given the same placement.

2. Results
==========

The stages' own reports (slow corner for setup, fast for hold; placement
with ideal clocks and placement parasitics, the later stages with propagated
clocks)::

    stage        setup_ps  failing  hold_ps  failing  cells   cell_area_um2
    4_place          -2.0        1    -44.5     1125  47460   7428.7
    5_cts          -115.2        6    -15.9        2  56335   8322.8
    6_grt           -70.5        4    -36.9        2  57127   8398.5

After global route every failing setup endpoint is a scan_in path into a
partition of the top row (worst u_part7/scan_in[1]); every other path
meets the 943 ps period at SS, where run top_grt_1 read -42.3 ps. The two
hold misses at FF are the llr_ready port into the output skid buffer
(u_output_skid.in_ready -36.9 ps, llr_valid -24.7 ps), which repair left
because the port's setup budget of 613 ps leaves those paths no room for a
delay buffer.

Global route (``overflow after grt_timing: 0``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1749043        396477           22.67%             0 /  0 /  0
    M3             3042926        479619           15.76%             0 /  0 /  0
    M4             3394875        615646           18.13%             0 /  0 /  0
    M5             3697959        283919            7.68%             0 /  0 /  0
    M6             2630143        216949            8.25%             0 /  0 /  0
    M7             2381028         53586            2.25%             0 /  0 /  0
    Total         16895974       2046196           12.11%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:29:09

The first global route needed extra iterations to clear overflow (29
minutes, against a few for run top_grt_1) and the repair rounds' two
incremental routes about as long again.

Clock tree at the global route's parasitics (the stage's clock report)::

    clock  sinks      corner  count    min_ps   mean_ps    max_ps   skew_ps
    clk    partition  fast        8     500.4     520.6     542.6      42.2
    clk    partition  slow        8     741.4     770.9     791.3      49.9
    clk    register   fast     9309     492.5     526.8     587.7      95.3
    clk    register   slow     9309     769.3     829.1     902.6     133.3
    pclk   register   fast      248     161.2     165.5     235.0      73.8
    pclk   register   slow      248     242.5     247.3     340.7      98.2

Each partition gets 705 via stacks per rail from the M7 straps
(``3_pdn.txt``). The scan chains are those of run top_place_7: chain k
runs from its partition's scan_out through 581 or 582 of the top's
registers to scan_out[k], and chain 16 through the 244 pclk registers.
All 17 scan_out ports are driven by their own BUFx4, and the synchronizers
stand beside their second stages, the two resets' at (329.13, 254.61) to
(329.13, 255.69).

A probe on this run's database, with global-route parasitics, read the
two llr_ready endpoints as follows::

    u_output_skid.in_ready    setup +38.1 ps (SS)   hold -36.9 ps (FF)
    u_output_skid.llr_valid   setup  +7.3 ps (SS)   hold -24.7 ps (FF)

For llr_valid the setup and hold slacks add up to -17.4 ps, so neither a
delay buffer nor an earlier clock can close both: a clock that comes
earlier by some amount at FF comes earlier by more at SS. The window is
set by the port's budget (613 ps outside, 0 ps minimum), the 5% derate on
clock latencies of 770 to 900 ps at SS, and a register tree whose skew is
133 ps at SS.

3. Congestion map
=================

``runs/top_congestion_2.png`` (``flow/top/congestion_png.py`` on this run's
``6_grt.odb``) shows the fullest signal layer of each gcell against its
derated capacity; no gcell is over. Against ``runs/top_congestion_1.png``
(run top_grt_1), the whole spine reads fuller because M2 and M3 keep less
capacity, and the crossbar at the die's centre is still the fullest area.
