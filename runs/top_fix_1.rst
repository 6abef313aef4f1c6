.. ===========================================================================
.. top_fix_1.rst : derated view checks and the top's fix stage
.. ===========================================================================

======================================================================
Runs views_derate_1, top_fix_1 and top_finish_4: the top's last misses
======================================================================

1. Cause
========

Three problems were left on the rebuilt top (runs/top_route_5.rst):

- The partition's timing views left the SDC's derates out of the inputs'
  setup and hold checks. On ``dsp_cell[41]`` at FF the derates add 11.9 ps
  to the hold requirement (probe probe_in41), so 36 partition inputs
  missed flat hold by up to 6.9 ps while the views read +5.0 ps.
- Three scan paths inside the top, QN straight to SI between lane and bank
  stations with about 41 ps of clock skew, missed hold by up to 12.8 ps at
  FF.
- Four long spine wires ended over the 320 ps slew limit (354.0 ps), since
  the ECO repairs slew on the route stage's wires and then routes every
  net again.

The fixes are:

- The views stage times every input twice from the ideal clock edge, with
  and without the derates, and ``derate_checks.py`` raises each input's
  setup and hold check by the difference (commit 54c9945). The input
  delays of the partition's SDC count from a register's clock pin, whose
  derated arrival would otherwise enter the difference as a launch, so
  the measurement sets them to 0 from the ideal edge.
- A fix stage, ``9_fix``, between the ECO and the finish stage (commit
  e8b5978). It reads the ECO's extracted parasitics, repairs slew and load
  on those wires, puts a buffer at every register data pin and partition
  input with less than 2 ps of hold slack and at least 30 ps of setup
  slack, and routes again as the ECO does.

2. Views (views_derate_1)
=========================

The views of the partition of run mapbank_route_5 were written again into
their own build folder, each corner in its own session. Tool lines::

    derate_checks: 526 setup checks raised by 13.2 to 27.8 ps      SS
    derate_checks: 526 hold checks raised by 18.1 to 28.4 ps       SS
    derate_checks: 526 setup checks raised by 9.8 to 20.2 ps       TT
    derate_checks: 526 hold checks raised by 13.8 to 20.6 ps       TT
    derate_checks: 526 setup checks raised by 7.9 to 15.9 ps       FF
    derate_checks: 526 hold checks raised by 11.3 to 16.3 ps       FF
    early_view: 396 tables moved earlier by 8.4 to 21.0 ps; view against rows within 0.000 ps

On ``dsp_cell[41]`` at FF the hold check rises by 11.76 ps (rise) and
11.87 ps (fall), against 11.9 ps measured in probe probe_in41.

Earlier tries stopped on the scripts' own checks, as they should: inputs
that drive nothing (capacitance 0, no check in the model, infinite slack
with derates and 0 without), ``scan_en`` and ``test_mode`` (held by case
analysis, no check), and a parse that took a bus group's capacitance for
the pin before it. One complete try measured from the input delays as the
SDC sets them, from a register's clock pin. It read 28.4 to 43.0 ps for
setup and 32.5 to 42.8 ps for hold at SS, and 21.1 ps on ``dsp_cell[41]``
at FF against the probe's 11.9 ps, since the launch's own derate was in
the difference. Each was fixed in the scripts before the views that were
used. The slow corner's session of the recorded views ran from the make
rule; its ``derate_checks.py`` and ``early_view.py`` steps ran by hand
with the rule's commands after the last fix to ``derate_checks.py``, and
the typical and fast corners ran with the rule's commands side by side.

3. Fix stage (top_fix_1)
========================

The fix stage of commit e8b5978 ran on the ECO database of run top_eco_7
(build of top_route_5, hard links in a build folder of its own), with the
views of views_derate_1, at 14 threads. Its first report, on the ECO's
extracted parasitics and the new views, shows the partition inputs among
the hold misses::

    group        corner     worst_ps     total_ps  failing
    clk          slow           -8.3       -141.6       51
    clk hold     fast          -12.8       -121.1       29

Repair and route::

    [INFO RSZ-0034] Found 49 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 49 nets.
    fix: 73 hold buffers at endpoint pins
    fix: 2 hold buffers at endpoint pins
    fix: 144 nets to route again
    overflow after fix: 0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:06:10, elapsed time = 02:17:45, memory = 20677.30 (MB), peak = 25179.63 (MB)
    router DRC markers: 0

The detailed route takes every signal net again from its guide, as the
ECO's does, so it took as long as the ECO's (2 h 7 min on top_eco_7).
Stage report on the fix stage's own extracted parasitics::

    group        corner     worst_ps     total_ps  failing
    clk          slow          -11.0       -163.7       58
    clk hold     fast            1.6          0.0        0
    cells                       55898

Hold is met at FF in the flow, the partition inputs included (worst
+1.58 ps, ``dsp_cell[27]`` into ``u_part2`` through its new buffer). The
route again costs setup, which the finish stage's swaps take back but
for 2 paths (section 4).

4. Finish (top_finish_4)
========================

The finish stage (commit e8b5978, now reading the fix stage's database)
swapped 132 cells to SLVT for setup, 65 drivers for slew and 2 cells to a
slower flavour for hold, and wrote the final database and GDS (picture
runs/top_finish_4.png)::

    group        corner     worst_ps     total_ps  failing
    clk          slow           -1.7         -2.8        2
    pclk         slow          944.0          0.0        0
    clk hold     fast            1.6          0.0        0
    pclk hold    fast           12.4          0.0        0
    cells                      428464
    slvt_share                    3.5 %

The two setup misses end in the smoother (``u_smoother.step_q[27]``,
-1.73 ps, and one more at -1.10 ps), on paths whose cells are all SLVT
already, so no threshold swap is left for them. Sizing them needs new
placement and wiring, which the finish stage does not do. The flow's own
IR estimate reads 12.49% on VDD, as on runs top_finish_2 and top_finish_3.

5. Flat timing and project targets (checks_8)
=============================================

``checks9.sh`` ran make check-flat-timing (2 sessions at a time, 2 threads
each), check-project, check-clock-slew and scan-sim-top from a clean
worktree of commit 3a13e84, on the final database of top_finish_4 and the
signed-off partition, both extracted, clocks propagated. The shift
sessions now leave ``scan_en`` and ``test_mode`` free (commit 53f4b0c,
section 6), and each session first checks that every register has a
rising clock arrival; all four passed that step.

===========  ==============================  ===============================
Session      Setup (ps, failing)             Hold (ps, failing)
===========  ==============================  ===============================
func SS      -1.7 (2)                        +16.3
func FF      +126.4                          -3.2 (20)
shift SS     +5943.6                         +16.3
shift FF     +6397.4                         -3.2 (20)
===========  ==============================  ===============================

Against run checks_7 on top_finish_3:

- The 3 scan paths now meet hold: the worst hold at SS is +16.3 ps, on
  another scan path, where it was -7.95 ps.
- The 36 ``dsp_cell`` inputs meet hold at FF; the 20 endpoints under zero
  are now ``lke_entry`` bits from ``g_station[0]`` into ``u_part0``, worst
  -3.2 ps (``lke_entry[7]``), where the flow read +1.6 ps or more. The
  views drive the partition's ``clk`` port with a step. Probe clk_slew_1
  timed the partition alone at FF, in the views session's conditions, with
  a transition on ``clk``: 15 ps raises the hold requirement of
  ``lke_entry[7]`` by 3.7 ps and 30 ps by 6.1 ps, which covers the gap of
  at least 4.8 ps. The slew that the top delivers at the partitions'
  ``clk`` pins at FF was not read.
- Setup at SS: the 2 smoother paths of section 4, -1.7 and -1.1 ps, as in
  the flow. The ``llr_ready`` input paths, -3.2 ps on top_finish_3, now
  meet setup.
- Shift now times every register, the capture paths included, so its
  hold misses are those of func at FF.

Project targets: 8 of 42 met. The two that passed on top_finish_3 and fail
now are the port budgets of ``u_part0`` in shift, whose minimum now
includes the -3.2 ps hold of its ``lke_entry`` inputs. Their launch
registers sit behind a lane station's clock gate, so the shift sessions
did not time them before. Boundary clocks are 71.2 ps at SS and 52.9 ps at
FF against 47 ps (FAIL, as before); the port budgets in func fail as
before. check-clock-slew has nothing to check (no clock slew limit in the
SDCs). scan-sim-top on the final netlists: 17 of 17 chains shift.

Tool lines::

    FLAT TIMING REPORTED (negative slack; FLAT_TIMING_STRICT=1 makes it fail)
    PROJECT CHECK FAILED: 8 of 42 targets met
    CLOCK SLEW PASSED: nothing to check
    scan simulation PASSED: 17 of 17 chains

6. Flat shift sessions (probes shift_icg_1 to shift_icg_4)
==========================================================

The flat shift sessions read hold met on the 3 scan paths that sign-off
fails in shift (section 7 of runs/top_route_5.rst). Four probes on the
final database of top_finish_3, each a flat shift session at FF with the
flat check of commit e8b5978 and a few lines added:

==============  ==========================================================
Probe           Result
==============  ==========================================================
shift_icg_1     SDC's shift values: ``return_hit[6]`` SI has no path, its
                launch register no rising clock arrival; all 362 clock
                gates have SE at 1
shift_icg_2     ``test_mode`` free: still no rising arrival at the launch
shift_icg_3     ``scan_en`` and ``test_mode`` free: 0 of 77,109 registers
                without a rising arrival; SI hold -12.85 ps, as in func
shift_icg_4     SDC's shift values, counted: 10,768 of 77,109 registers
                without a rising arrival
==============  ==========================================================

Each clock gate's SE is ``scan_en || test_mode`` (``sdm_top.sv``), and
OpenSTA passes no rising edge through a gate whose SE is held at 1, so 14%
of the registers were untimed in the flat shift sessions. Commit 53f4b0c
leaves both controls free in shift, so that every gate passes the clock,
and stops any session in which a register has no rising clock arrival.
``make test-checks-flat-timing`` (on checks_7's run, commit 3a13e84)
passes 9 of 9, among them a func session with ``scan_en`` held at 1, which
fails on that check.

7. Sign-off (signoff_top_7 and signoff_top_8)
=============================================

``signoff run signoff/sdm_top.toml -j 11 --record`` ran in full from a
worktree of commit 3a13e84 on top_finish_4, with the partition of
mapbank_route_5, its sign-off run and the views of views_derate_1. The
top's rows were taken out of the worktree's tb/pending, so that the run
names its own misses.

It took 2 h 19 min; drc is most of it. Tool lines::

    FAIL  electrical   7 of 13 items passed, 1184 s
    FAIL  slack        29 of 30 items passed, 1189 s
    PASS  lvs          7 of 7 items passed, 2464 s
    PASS  ir           2 of 2 items passed, 2726 s
    PASS  routing      5 of 5 items passed, 4091 s
    PASS  drc          3 of 3 items passed, 8356 s
            note: the deck ran on 872 of the die's 4356 windows; --seed draws others
    SIGNOFF FAIL sdm_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- slack: 29 of 30 items pass. Hold is met at every corner in both modes,
  the 3 scan paths and the partition inputs included. Setup at SS in func
  fails by 1.7 ps on the 2 smoother paths of section 4.
- electrical: slew over 320 ps at 4 pins at SS and 3 at TT and FF, the
  same pins and figures as on top_finish_3 (354.0 ps at
  ``feed_pwdata_2023123/A``): the far ends of long spine wires behind
  BUFx16f drivers. The Liberty files limit slew only at the drivers'
  outputs, so neither the ECO's nor the fix stage's repair saw them. The
  finish stage's slew swap sets a limit on the design, but a faster
  driver does little against a wire's own resistance (4.9 kOhm and 33 fF
  on the net into ``feed_pwdata_2023123/A``, driven by an SLVT BUFx16f).
- ir: 1.01% on VDD and 0.98% on VSS against 2.5%.
- drc passes on the deck's sample of 872 windows; lvs, routing,
  gatesim, equiv, rtl, macros, clocks, crossings, power and the other
  checks pass, 27 in all. The figures are in runs/signoff.csv.

Run signoff_top_8 then ran ``--only parasitics,slack,electrical`` from a
clean worktree of commit a18106a, whose tb/pending lists the two items;
it reads both as open (8 min 39 s)::

    OPEN  electrical   7 of 13 items passed, 505 s
    PASS  parasitics   3 of 3 items passed, 514 s
    OPEN  slack        29 of 30 items passed, 515 s
    SIGNOFF PARTIAL sdm_top (not signed off): 1 passed; open: slack, electrical; not run: ...

Commit d071e8e made the fix stage set the 320 ps limit on every pin and
repair setup with a 10 ps margin before its route, and commit 7caab40 gave
the partition inputs 8 ps of hold margin. Neither has run, and commit
9c6487b takes both out again, so that main builds the layout judged here.

8. Not done
===========

- The fix stage in its later form (commits d071e8e and 7caab40) has not
  run; main builds the form of commit e8b5978, which made the committed
  layout.
- The views are still written with a step on ``clk``.
- The early copies are read by the flow only; the sign-off command times
  the top by the views as given.
- Boundary clocks and port budgets fail as before (section 5).
