.. ===========================================================================
.. top_route_3.rst : detailed route, ECO, finish and GDS of the rebuilt top
.. ===========================================================================

=====================================================================
Run top_route_3: detailed route and ECO of the rebuilt top
=====================================================================

1. Run
======

``flow/top/detail_route.tcl`` of commit f682a28 ran at 10 threads on the
global route of run top_grt_2 (flow of commits 3f7ce2b and a496037), from
08:10. The partition's detailed route (run mapbank_route_5, 4 threads)
shared the machine. The partition's views read throughout are those of run
mapbank_route_4.

2. Detailed route
=================

The router needed 19 passes and 3 h 25 min (26 h 45 min of CPU, peak
20.5 GB). Markers after each pass::

    [INFO DRT-0199]   Number of violations = 22960.
    [INFO DRT-0199]   Number of violations = 4921.
    [INFO DRT-0199]   Number of violations = 4297.
    [INFO DRT-0199]   Number of violations = 350.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 6.
    ...                                            (passes 7 to 17: 6, then 1)
    [INFO DRT-0199]   Number of violations = 0.
    antenna violations: 0
    router DRC markers: 0

The first three passes repeat run top_route_2 exactly. Run top_route_1
(global route derated by 0.25 on every layer) needed 15 passes and
4 h 19 min at 8 threads, with 32,757, 9,851 and 8,932 markers after its
first three.

Wire by layer, against run top_route_1::

    layer   top_route_3 (um)   top_route_1 (um)
    M2            223,515            349,296 (after pass 0)
    M3            284,261
    M4            353,765
    M5            160,617
    M6            135,455
    M7             33,034
    total       1,190,650
    vias          778,746

3. Timing after the detailed route
==================================

With extracted parasitics, from the stage's report::

    group        corner     worst_ps     total_ps  failing
    clk          slow          -47.4      -3408.1      288
    pclk         slow          851.2          0.0        0
    path delay   slow          259.2          0.0        0
    clk hold     fast          -37.5      -1536.7      247
    pclk hold    fast           11.0          0.0        0

    clock  sinks      corner  count    min_ps   mean_ps    max_ps   skew_ps
    clk    partition  fast        8     460.2     485.9     502.3      42.1
    clk    partition  slow        8     683.6     719.1     744.4      60.8
    clk    register   fast     9309     441.5     487.5     542.5     101.0
    clk    register   slow     9309     691.0     766.3     832.7     141.7

Setup is 70 ps better than run top_route_1's before its (absent) ECO,
-117.7 ps. The worst hold endpoint is again u_output_skid.in_ready
(-37.5 ps), from the llr_ready port.

4. Hold at llr_ready: where the window goes
===========================================

Run probe_llr_1, a session of its own, read the global route of run
top_grt_2 (global-route parasitics, no OCV, as the flow times) and reported the two failing hold
endpoints with their clock paths expanded. The port delays count from the
register that ``at_mean_arrival`` chose, a lookup-FIFO register of lane
station 7 behind a chain of eleven delay buffers and a clock gate::

    register                          arrival FF   arrival SS   SS / FF
    port reference (head_data[10])       459.5 ps     821.3 ps    1.79
    u_output_skid.llr_valid              573.3 ps     783.5 ps    1.37
    u_output_skid.in_ready               587.6 ps     795.7 ps    1.35

    endpoint                 setup SS    hold FF    data path FF / SS
    u_output_skid.llr_valid   +7.3 ps   -24.7 ps    104 / 233 ps
    u_output_skid.in_ready   +38.1 ps   -36.9 ps    106 / 226 ps

The output stage's registers are clocked 114 ps after the reference at FF
but 38 ps before it at SS. Their leaf buffers (``clkbuf_leaf_213_clk_regs``
at x 570 um, ``clkbuf_leaf_239_clk_regs`` at x 548 um) hang on the
register tree through repair buffers (``wire24356``, ``wire24357``) about
100 um to the west, so a larger share of their latency is wire, which
slows less from FF to SS than the reference's cell chain does. A delay on
the data path costs about 2.2 times as much at SS as it gains at FF, and
moving the registers' clock moves both checks the same way, so with this
tree neither closes both. The registers themselves sit 17 to 75 um from
their ports (x 584 to 641 um, ports at x 658 um).

The clock gate of the output stage (``u_output_skid.u_out_gate.u_icg``)
is clocked 196 ps before the reference at SS, and its enable from
llr_ready missed setup by 15.6 ps with the RVT gate (70 ps setup time).

What would close the window is a branch for the output stage whose
latency is made like the reference's, cells rather than wire, and near
the mean arrival at both corners. That is a change to the top's clock
tree stage and needs the top rebuilt from its placement; it has not been
tried.

5. The ECO stage's first runs
=============================

``flow/top/eco.tcl`` had not run before this session. Its runs:

* eco_test_1 (script of commit f682a28, 1 thread, on run top_route_1's
  routed database): one clock gate swapped to SLVT; ``repair_design``
  inserted 62 buffers in 62 nets; setup repair took the worst path from
  -67.2 ps to -15.8 ps (386 failing endpoints to 1, the output stage's
  clock-gate enable); hold repair took 227 endpoints at -33.0 ps to two at
  -13.3 ps with 251 hold buffers. The loop that follows, which buffers
  leftover hold endpoints at their pins, then stopped with a segmentation
  fault in ``get_property`` on a path object, after slack had been read
  inside the loop over ``find_timing_paths``. Commit f790060 collects the
  endpoints before any edit and reads the hold pins from
  ``all_registers -data_pins``.
* eco_test_2 (commit f790060, same database): passed that loop, found
  1,517 nets to route again with no overflow, and reached the first pass
  of the detailed route, where the kernel killed it for memory while the
  partition's ECO (26 GB) and the top's detailed route (19 GB) ran.
* top_eco_1 (commit f790060, 10 threads, on this run's routed database):
  its detailed route counted 102,756 markers at 10% of the first pass.
  The stage had extracted the routed database before its repair, and
  extraction drops the router's patches from the database (the route
  stage writes its database before extracting for that reason). The run
  was stopped. Commit 7a1ab8c reads the route stage's SPEF instead.
* top_eco_2 (commit 7a1ab8c): 71 markers at 10% of the first pass; killed
  by the kernel for memory at 30% of it, beside the partition's ECO.
* top_eco_3 (commit 7a1ab8c): below.

6. ECO, run top_eco_3
=====================

The stage ran at 10 threads; the partition's ECO, finish, views and
sign-off and a CI dry run shared the machine. From its log::

    eco: 0 clock gates swapped to SLVT
    [INFO RSZ-0034] Found 59 slew violations.
    [INFO RSZ-0038] Inserted 34 buffers in 55 nets.
    [INFO RSZ-0094] Found 288 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -47.363 |   -11194.4 |    -3394.3 |    288 | ...
        final |       0 |     215 |        2 |      1 |    28 |    +0.0% |    0.122 |    -9462.4 |        0.0 |      0 | ...
    [INFO RSZ-0051] Resized 215 instances: 45 up, 0 up match, 0 down, 170 VT
    [INFO RSZ-0046] Found 314 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -37.462 | -1535.874 | u_output_skid.in_ready$_SDFF_PN1_/D
        final |       0 |       1 |            0 |    +0.0% | -20.959 | -38.263 | u_output_skid.in_ready$_SDFF_PN1_/D
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 1646 nets to route again
    overflow after eco: 0
    [INFO DRT-0199]   Number of violations = 5323.

The repair read the route stage's SPEF for unchanged nets and wire load
models for new ones (EST-0027), so its slack figures are estimates. The
first pass of the detailed route took 57 min 54 s. The run was stopped at
10% of the second pass, at 13:32, to leave the machine to the partition's
sign-off run, since it could not end before the work was committed. It
has no routed result, and the top's finish, GDS and sign-off of this
database have not run.

7. What follows
===============

The partition has since been routed with its denser grid (run
mapbank_route_5). Its abstract differs from that of run mapbank_route_4,
which this top was laid out with, in the bloated obstruction rectangles
(for example x 0.037 to 152.483 um against 0.085 to 152.579 um), so the
top is to be laid out again on the new views, from its floorplan, before
its sign-off run.
