.. ===========================================================================
.. top_route_5.rst : detailed route and ECO of the top balanced to the mean
.. ===========================================================================

=====================================================================
Runs top_route_5 and top_eco_7: the rebuilt top, routed and repaired
=====================================================================

1. Runs
=======

The build of run top_grt_4 (placement of run top_finish_2's build, clock
tree and global route of commit e8a5c56) went on in its own build folder:

- top_route_5: detailed route with the flow of commit e8a5c56 (the stage's
  script is unchanged since), on the partition's views of mapbank_route_5,
  at 14 threads. It took 2 h 12 min (router's own line below).
- top_eco_7: ECO with the flow of commit 9c6d619, on the views of run
  views_early_2 (no port load, early copies read for min delays), at 14
  threads.

2. Detailed route (top_route_5)
===============================

Tool lines::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 22:56:32, elapsed time = 02:11:34, memory = 14375.75 (MB), peak = 20217.32 (MB)
    antenna violations: 0
    router DRC markers: 0

Stage report (extracted parasitics, views of mapbank_route_5, max views
only)::

    group        corner     worst_ps     total_ps  failing
    clk          slow          -49.7      -1778.7      136
    clk hold     fast           -7.3         -9.7        3

The ECO's first report on the same database, with the views of run
views_early_2, reads the same setup and more hold misses, as the early
copies now show the partitions' outputs::

    clk hold     fast           -7.3        -51.9       16

3. ECO repair (top_eco_7)
=========================

Tool lines of the repair, before the ECO's route::

    [INFO RSZ-0034] Found 150 slew violations.
    [INFO RSZ-0038] Inserted 118 buffers in 132 nets.
    [INFO RSZ-0094] Found 132 endpoints with setup violations.
        final |  ... |    0.010 | ...
    [INFO RSZ-0046] Found 64 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -22.282 | -137.721 | g_station[3].u_bank_station.return_entry[52]$_DFF_P_/D
        final |       0 |      67 |            0 |    +0.0% |   5.049 |   0.000 | u_part2/dsp_cell[41]
    eco: 695 nets to route again

The worst hold miss that the repair saw, -22.3 ps across all corners, is
a ``lkr_entry`` path into a lane station: the path of run checks_5, which
the views of mapbank_route_5 had shown as met.

4. ECO route (top_eco_7)
========================

The ECO routed every signal net again from its guide, as in run
top_eco_6::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 22:14:58, elapsed time = 02:07:01, memory = 18599.51 (MB), peak = 23965.41 (MB)
    router DRC markers: 0

Stage report on the extracted ECO database::

    group        corner     worst_ps     total_ps  failing
    clk          slow           -8.3       -141.6       51
    clk hold     fast          -12.8        -35.7        3
    cells                       55806
    slvt_share                    8.0 %

5. Finish (top_finish_3)
========================

The finish stage of commit 9c6d619 swapped 108 cells to SLVT for setup,
65 for slew and 10 for hold, and wrote the final database and GDS (picture
runs/top_finish_3.png)::

    group        corner     worst_ps     total_ps  failing
    clk          slow            0.3          0.0        0
    pclk         slow          949.6          0.0        0
    clk hold     fast          -12.8        -35.7        3
    pclk hold    fast           12.7          0.0        0
    cells                      428298
    slvt_share                    3.5 %

The three hold misses are scan paths inside the top with no cell between
the flops: ``g_station[7].u_lane_station.lke_entry[54]`` QN straight to
``g_station[7].u_bank_station.return_hit[6]`` SI, and two like it, with
about 41 ps of clock skew between the stations at FF. A threshold swap
can't mend them; they need a delay cell at the SI pin, in a further ECO
round on the routed database, which has not run.

The flow's own IR estimate reads 12.49% on VDD, as on run top_finish_2
(12.49%); it feeds the grid at other points than the sign-off check,
which read 1.02% on that layout.

6. Flat timing and project targets (checks_6)
=============================================

``checks7.sh`` ran make check-flat-timing (2 sessions at a time, 4 threads
each), check-project, check-clock-slew and scan-sim-top from a clean
worktree of commit 7d9cc51, on the ECO database of top_eco_7 (before the
finish stage, whose swaps change no wire) and the signed-off partition,
both extracted, clocks propagated.

===========  ==============================  ===============================
Session      Setup (ps, failing)             Hold (ps, failing)
===========  ==============================  ===============================
func SS      -11.06 (52)                     -7.95 (3)
func FF      +116.41                         -12.85 (39)
shift SS     +5949.19                        +14.25
shift FF     +6376.05                        +4.40
===========  ==============================  ===============================

- The partitions' ``lkr_entry`` outputs into the lane stations now meet
  flat hold: the worst is +14.25 ps at SS (``u_part2`` bit 58), where run
  checks_5 read -15.5 ps on the clock tree stage.
- Setup at SS fails on top paths that the ECO's report shows too (-8.3 ps
  over 51 endpoints, worst ``llr_ready`` into the output skid); the finish
  stage's threshold swaps bring the flow's figure to +0.3 ps. Flat timing
  has not run on the finish stage.
- Hold at FF: the three scan paths of section 5 (-12.85, -11.98 and
  -10.91 ps), and 36 of the top's ``dsp_cell`` registers into a
  partition's ``cell_in`` registers (worst -6.88 ps, ``u_part2`` bit 41).
  The ECO's repair left those inputs at +5.0 ps on the views, so the view's
  hold constraint at an input is about 12 ps short at FF. The views are
  written with derates set aside, so the constraint leaves out the late
  derate on the partition's capture clock and the early derate on the
  path from the pin. Probe probe_in41 (the partition alone at FF, routed
  database of mapbank_route_5) measured both on ``dsp_cell[41]`` into
  ``u_lane.cell_in[41]``: capture clock 190.03 ps without derates and
  199.53 ps with them, path from the pin 47.41 and 45.03 ps, so the hold
  requirement grows by 11.9 ps, which is the gap.
- Project targets: 10 of 42 met. Boundary clocks 71.9 ps at SS and 53.3 ps
  at FF in func, against 47 ps (FAIL); port budgets FAIL in func as before.
- check-clock-slew: nothing to check (no clock slew limit in the SDCs).
- scan-sim-top on the ECO database's netlist and the partition's: 17 of
  17 chains shift.

Tool lines::

    FLAT TIMING REPORTED (negative slack; FLAT_TIMING_STRICT=1 makes it fail)
    PROJECT CHECK FAILED: 10 of 42 targets met
    CLOCK SLEW PASSED: nothing to check
    scan simulation PASSED: 17 of 17 chains

Run checks_7 repeated check-flat-timing and check-project on the finish
stage (top_finish_3), same commit and partition:

===========  ==============================  ===============================
Session      Setup (ps, failing)             Hold (ps, failing)
===========  ==============================  ===============================
func SS      -3.23 (2)                       -7.95 (3)
func FF      +118.81                         -12.85 (39)
shift SS     +5949.19                        +14.25
shift FF     +6393.06                        +4.40
===========  ==============================  ===============================

The two setup misses run from the input ``llr_ready`` into the output
skid (``in_ready`` -3.23 ps, ``llr_valid`` -3.06 ps). The hold misses are
those of the ECO database. Project targets: 10 of 42, as above.

7. Sign-off slack and electrical (signoff_top_6)
================================================

``signoff run signoff/sdm_top.toml -j 6 --only parasitics,slack,electrical``
ran from a clean worktree of commit 7d9cc51 on top_finish_3, with the
partition of mapbank_route_5 and its views of views_early_2. The run is
no sign-off. It took 8 minutes::

    SIGNOFF FAIL sdm_top (not signed off): 1 passed; failed: slack; open: electrical; not run: ...

- parasitics: PASS, 0 of 56,759 loaded nets without parasitics.
- slack: setup passes at every corner in both modes (+0.25 ps at SS in
  func). Hold fails in both modes on the 3 scan paths of section 5 only:
  -7.95 ps at SS, -10.2 ps at TT, -12.8 ps at FF. tb/pending now lists
  them.
- electrical: slew over 320 ps on 4 pins at SS (worst 354.0 ps at
  ``feed_pwdata_2023123/A``) and 3 at TT and FF: long spine wires again,
  other pins than on top_finish_2. The ECO's 20% slew margin did not
  hold them, since its route lays the wires again after the repair.
  Capacitance passes. The slew rows of tb/pending now give both layouts'
  figures.

The project's flat shift sessions of run checks_6 read hold met in shift
(+14.25 ps at SS), where this run fails the same 3 scan paths in shift as
in func; the difference between the two has not been looked into.

8. Not done
===========

- A further ECO round for the three scan paths and the 36 partition
  inputs; before it, the views' setup and hold constraints at the inputs
  should take in the derates (section 6).
- The full sign-off run on the finish stage.
- The slew items: a repair after the ECO's route, on its own wires.
