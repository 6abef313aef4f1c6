.. ===========================================================================
.. shift_timing.rst : scan shift timing with every gated register clocked
.. ===========================================================================

===========================================
Shift timing: clock gates under test enable
===========================================

1. Cause
========

Each clock gate takes ``scan_en || test_mode`` on its SE pin. Both SDCs held
``scan_en`` and ``test_mode`` at 1 by case analysis in ``shift``, and
OpenSTA passes no rising edge through an ICG whose SE (or ENA) is held at 1.
Every register behind a gate then had no clock arrival in ``shift``, and no
path into or out of it was timed. The sign-off sessions and the hand-off's
shift SDC read those constraints.

The hand-off check ``flow/handoff/clocked.tcl`` reads a written SDC back on
its database and fails on a register clock pin without a rising arrival.
On the placed partition in ``shift`` (probe shift_clocked_1)::

    SDC of 788bccd   Error: clocked: 726 of 8444 registers have no rising
                     clock arrival ..., such as u_bank.apb_high[0]$_DFF_P_/CLK
    SDC of ff87b59   clocked: 8444 registers clocked under sdm_mapbank.sdc

``tests/flow/test_clocked.py`` runs it on a flop, an ICG and a gated flop:
SE free passes, SE or ENA held at 1, an SDC without a clock and a missing
SDC each fail (5 of 5, in ``make test-handoff``).

2. Constraints
==============

A first mend cut both ports in ``shift`` with ``set_false_path -from``.
Sign-off's constrained check failed it on the synthesized top (run
shift_early_1)::

    fail crossings/shift: pclk to clk: no bound on the paths to
         g_station[0].u_lane_station.g_result[0].u_gate.u_icg/SE, ... and 112 more
    fail inputs: 2 inputs are cut in every mode (give an asynchronous one a
         set_max_delay): scan_en, test_mode

Both ports are therefore timed in ``shift`` at their port budgets, with no
case analysis and no exception. The partition's shift SDC gives them the
60% outside that its scan ports already had, which sign-off's port entry for
``shift`` asks (the early run read ``[0, 3] ns as written at SS (min at most
0, max at least 6)``). Early runs on ff87b59 then pass exceptions, sdc and
constrained at both levels (shift_early_2).

3. Hold on the newly timed paths
================================

Both flows repaired hold with the test controls free but the two ports
cut, so the paths from ``scan_en`` to the SE pins had never been repaired.
A shift session on the partition's clock tree stage (placement estimate,
probe shift_hold_1) found::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_lane.u_result.res_llr[51]$_DFFE_PP_
      311.98   clock network delay (propagated)
    21   23.93   77.58   36.43  348.41 v scan_en (in)
      384.96   clock network delay (propagated)           (capture)
      -52.45   slack (VIOLATED)                           (SS)

The port drives 21 SE pins of ``u_lane.u_result`` directly, and their
registers are clocked 73 ps after the port registers' mean. The partition's
clock tree, global route and ECO stages and the top's clock tree, global
route, ECO and fix stages now repair hold with both ports timed. The
partition's ECO also opens when hold with both ports free is under its
margin. With that flow (f3b316d) the same session read the ``scan_en``
paths at +7.9 ps at FF and +29.9 ps at SS after 137 hold buffers
(shift_hold_2).

=============  =================  ==================
Probe          ``scan_en`` to SE  Registers unclocked
=============  =================  ==================
shift_hold_1   -52.5 ps SS        0 of 8,444
shift_hold_2   +7.9 ps FF         0 of 8,444
=============  =================  ==================

4. Partition laid out again (mapbank_k)
=======================================

The partition was built from a fresh clone of f3b316d at 10 threads, from
synthesis to GDS and views (stage times in runs/runs.csv). Its layout is new,
since the hold repair now buffers the ``scan_en`` paths.

================  ==========  ===========  ==============  ================
Stage             Setup (SS)  Hold (FF)    Shift hold      Notes
================  ==========  ===========  ==============  ================
Clock tree        n/a         -22.9 ps     +7.9 ps FF on   137 hold buffers
                                           ``scan_en``
Global route      +5.2 ps     +10.0 ps     +8.9 ps         635 hold buffers
Route and ECO     +0.5 ps     +6.2 ps      n/a             0 violations
================  ==========  ===========  ==============  ================

The shift figures come from the probe sessions shift_hold_2 and shift_hold_3
(placement and global-route estimates). The ECO opened with hold at 3.0 ps
at FF with both test controls free, under its 6 ps margin, and with two
input and two output ports without a buffer of their own; it changed 65
cells and rerouted 70 nets.

The check of section 1 was also run the way ``make handoff`` runs it, on
the final database (probe shift_clocked_2). ``constraints.tcl`` wrote the
shift SDC from the constraints of 788bccd and from those of 32b0e71, and
``clocked.tcl`` read each back::

    788bccd  2 set_case_analysis lines written
             Error: clocked: 726 of 8444 registers have no rising clock arrival
    32b0e71  no set_case_analysis line written
             clocked: 8444 registers clocked under sdm_mapbank_shift_new.sdc

5. Top placed on the new constraints
====================================

The top was built again from the same clone on mapbank_k's views. On its
placed database, ``clocked.tcl`` in ``shift`` read 4,960 of 9,565 spine
registers without a rising clock arrival under the SDC of 788bccd, and none
under that of 32b0e71 (probe shift_clocked_3)::

    Error: clocked: 4960 of 9565 registers have no rising clock arrival
           under old_top.sdc, such as g_station[0].u_lane_station.dsp_cell[0]$_DFF_P_/CLK
    clocked: 9565 registers clocked under sdm_top.sdc

6. Partition sign-off (signoff_mapbank_7 and signoff_mapbank_8)
===============================================================

The full run on mapbank_k (signoff_mapbank_7, 50 min at -j 4) timed every
register in both modes and passed slack in all 36 items. One check failed::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

=======  =========  ==========  ==========
Mode     Setup SS   Hold FF     Hold SS
=======  =========  ==========  ==========
func     +0.5 ps    +6.8 ps     +24.6 ps
shift    +1,391 ps  +6.8 ps     +24.6 ps
=======  =========  ==========  ==========

With its path now timed, ``test_mode`` took a hold buffer on one load and
kept driving its other logic from the pin. The ECO gives every such input
a buffer at its pin, but it left out both test controls. It no longer does
(85bfafe), and the partition was taken again from its routed database
through the ECO to its views.

The partition was then signed off (signoff_mapbank_8, about 31 min at
-j 6)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS sdm_mapbank: 28 passed

The slacks are those of signoff_mapbank_7 to the picosecond, and the
``record`` figures were written again to runs/signoff.csv.

7. Top clock tree and global route (top_grt_5)
==============================================

The top was built again from a fresh clone on mapbank_k2's views. Its
detailed placement first stopped on one BUFx16f repeater of the repair
stage (``wire24248``, at (358.9, 155.7) um, inside u_part2), which found no
legal site within the default reach (DPL-0036, run clean_s15_top). With a
reach of 100 um (e16dd65), which a probe on the repair stage's database
found legal, the build passed detailed placement and its clock tree stage
(1,610 s at 12 threads): setup -14.2 ps at SS and hold -13.8 ps at FF in
``func``, with 5,761 hold buffers.

A ``shift`` session on that database (probe shift_hold_4, placement
estimate) found every one of the 9,565 spine registers clocked. The paths
from ``scan_en`` and ``test_mode`` to the SE pins met hold by 94.3 ps at FF.
The worst ``shift`` hold misses were those of ``func``: ``llr_ready`` into
the output stage (-21.5 ps into ``llr_valid``), and two scan SI pins at
-2.3 and -1.7 ps.

The global route stage (top_grt_5, 2,510 s at 12 threads) routed with no
overflow after 34 extra iterations and repaired hold with both test
controls timed (1,419 buffers). Its report reads setup -10.5 ps at SS over
15 endpoints and hold -29.1 ps at FF on three ``llr_ready`` paths. The
``shift`` session on it (shift_hold_5, global-route estimate) fails hold
only on the same ``llr_ready`` paths; the worst scan SI pin has +2.4 ps and
the test controls +92.8 ps.

=======================  ==========  ===========  ==========
Database                 Unclocked   Hold FF      Scan SI FF
=======================  ==========  ===========  ==========
clock tree (estimate)    0 of 9,565  -21.5 ps     -2.3 ps
global route (estimate)  0 of 9,565  -29.1 ps     +2.4 ps
=======================  ==========  ===========  ==========

The ``llr_ready`` port budget counts from the register nearest the mean
clock arrival, which the SDC picks when it is read. The global route stage
reads it before any parasitics, and that register then clocked the input
12.5 ps earlier at FF and 17.3 ps earlier at SS than the one picked on the
global-route parasitics (probe ref_order_1)::

    SDC read            llr_valid hold FF   output gate enable setup SS
    before parasitics   -29.06 ps           -2.58 ps
    after parasitics    -16.59 ps           -19.88 ps

Read first, the SDC hid a setup miss on the output gate's enable. The
ECO, fix and finish stages now read the SPEF, then the SDC, then the SPEF
again, as the flat timing check does (08a2547). The global route and route
stages of this build read the SDC first, so the global route stage's repair
and the route stage's report rest on the earlier register; the ECO judges
the routed design again on the register picked on its wires.

The route stage (top_route_6, 58 min at 12 threads) ended with no
marker after eight router passes (21,606, 4,450, 3,900, 219, 33, 3, 3 and
0) and no antenna violation. Its report, on the SDC read before the
parasitics, gives setup -38.4 ps at SS over 181 endpoints and hold
-24.3 ps at FF over 14.

Sign-off picks each corner's reference register in a session of that
corner alone, with the parasitics read first. On the partition's final
database, the SDC read after the SPEF picks the registers of sign-off's
effective SDCs in signoff_mapbank_8 at both SS and FF; read before it, it
picks another register, the same at both corners (probe ref_order_2). The
flow's stages load both corners in one session and so pick one register
for both. Timed as sign-off times it, one corner a session, the routed top
reads (probe route_corner_1)::

    FF hold    llr_ready to llr_valid     -15.4 ps
               llr_ready to in_ready      -12.0 ps
               pilot_data_in[9]            -8.3 ps
               a dsp_cell register         -6.2 ps
    SS setup   worst (wbs_error)          -38.4 ps
               llr_ready to llr_valid     +16.7 ps
               output gate enable          -9.4 ps

The ``llr_ready`` paths cannot meet both checks by delay alone. Their
cells are about 2.4 times slower at SS than at FF, so the 15.4 ps that
hold needs at FF cost about 37 ps of the 16.7 ps of setup at SS. Moving
the output stage's clock 14.7 ps earlier at FF moves it about 21 ps at SS,
where the clock's latency is about 1.5 times that at FF. Only a clock
branch for the output stage that is slower at SS, relative to FF, than
the tree at large would move its registers earlier at FF without the same
loss at SS. This is reasoned from the figures above, and neither was
tried. The committed layout of top_finish_4 met both checks in sign-off
(signoff_top_7).

The ECO (top_eco_8, 47 min at 14 threads) read the SPEF before the SDC.
It swapped one clock gate to SLVT, found the output stage's control
registers at the register mean (832.1 against 832.9 ps at SS, so no stage
was added), put 144 slew buffers in 124 nets, repaired setup from -38.4
to +0.3 ps on the router's parasitics and put 57 hold buffers on 53
endpoints, leaving ``llr_valid`` at -15.0 ps. It rerouted 640 changed nets
and 1,315 beside them with no marker after eight passes. Its report reads
setup -11.8 ps at SS over 42 endpoints and hold -14.5 ps at FF into
``llr_valid`` and -11.0 ps into ``in_ready``. The stage's log was
overwritten when the stage was started again by mistake and stopped at
once; these figures come from its reports and an earlier read of the log.

The fix stage (top_fix_2) stopped in its detailed route with DRT-1231 on
``u_smoother.piece_ll_i\[6\]$_DFFE_PP_/SI``. The retry that destroys the
wires of such a cell's nets then failed to parse the pin: a lazy
quantifier made the whole Tcl expression lazy, and the pin read as ``u``.
The first mend (23194da) also took the escapes out of the name, which the
database keeps, so the stage stopped again at the same point; 3c1c1ef
keeps the name as the router gives it. Neither change runs in the ECO,
whose route had no DRT-1231, so the ECO's database was marked current by
``make -t`` and only the fix stage onward was run again.

The fix stage then ran to its route (top_fix_4). The retry after DRT-1231
destroyed the wires of the SI pin's cell and routed again in the same
session, but stuck at 673 markers (end-of-line keep-out, spacing and
shorts, mostly on M1 and M2), and the stage failed on them. The next run
(top_fix_5) wrote the database after the stop and routed it in a new
session instead, from the same repair (3 hold buffers at endpoint pins,
380 changed nets, no overflow). The first session's route stopped at the
same pin after passes of 6,182 and 739 markers; the new session's route
ended with no marker after seven passes (6,173, 747, 486, 11, 3, 3 and 0),
so the 673 markers of top_fix_4 were those of the stopped pass, which the
same session's second route started from. That new session then failed on
its overflow check, since its global route had run in the first session.

Commit 39326d3 makes this the flow: ``route_incremental`` makes one
attempt and, on DRT-1231, writes ``<stage>_retry.odb``, which top.mk
routes with ``route_retry.tcl`` in up to three new sessions. The new
session takes the first session's overflow figure from its log. The
scripts of top_fix_5 were an earlier form of that change, which did not
land. The database left by top_fix_5 was routed again by the retry part
of the fix stage's recipe at 39326d3, run once by hand (top_fix_6, 31 min
at 14 threads): seven passes to no marker, as in top_fix_5, and a report of
setup -4.5 ps at SS on 1 endpoint and hold -6.9 ps at FF over 3. Since
make was not what ran it, the fix database has no line in the stage
times; the finish stage and GDS then ran by make (top_finish_5).

Two probes on the ECO's database and parasitics (8_eco, one corner a
session, SPEF read before and after the SDC, scripts in runs/probes)
looked at why ``llr_ready`` misses hold at FF. In llr_cone_1 the paths run
from the input's buffer through an OR2, a hold buffer and a placement
buffer, then through an AOI21 and one more buffer to ``llr_valid`` or an
OR3 to ``in_ready``; the output gate's enable branches off at the hold
buffer::

    FF hold    llr_valid D      -14.3 ps
               in_ready D       -10.9 ps
               gate enable       +2.1 ps
    SS setup   gate enable       +9.0 ps
               in_ready D       +20.5 ps
               llr_valid D      +20.9 ps
    SS hold    llr_valid D       +5.3 ps

At FF the port budget's reference register is launched at 474.8 ps, against
a register mean of 508.8 ps, and the output stage's registers capture at
about 545 ps through the 22 LVT buffers of the output control branch. The
input's reference pin gets no clock reconvergence credit, so the 5%
derates open that window on about 500 ps of latency. The second probe
(branch_flavour_1) swapped the whole branch to another flavour::

    Branch    FF hold llr_valid   FF hold in_ready   SS setup llr_valid   SS setup enable
    LVT       -14.3 ps            -10.9 ps           +20.9 ps             +9.0 ps
    SLVT       -0.2 ps             +3.4 ps           -27.4 ps            -33.2 ps
    RVT       -52.1 ps            -48.7 ps          +126.8 ps           +100.2 ps

A flavour swap alone meets neither check at both corners. A branch three
stages shorter with part of it in RVT might meet both at margins near
1 ps, read off these figures; it was not tried.

8. Top sign-off on the new constraints (signoff_top_9, checks_10)
=================================================================

The full sign-off of the top on top_finish_5 (signoff_top_9, -j 11, with
the top's pending rows taken out in its worktree so that every miss shows)
read every register clocked in both modes and failed on four checks:

=============  ===============================================================
Check          Miss
=============  ===============================================================
slack          setup -0.8 ps at SS into ``in_ready`` and hold -6.4 ps at FF
               into ``llr_valid`` (3 endpoints), in both modes, all from
               ``llr_ready``
electrical     slew 328.3 ps against 320 ps at one clock gate's SE pin,
               ``g_station[4].u_lane_station.u_dispatch_gate.u_icg/SE``, at
               every corner in both modes
clocks         slew at TT, 15 of 9,557 clock sinks over 60 ps, worst 77.7 ps
crossings      the reset synchronizers' inputs ``rst_n`` and ``presetn``
               unlisted in ``shift``
drc            one V1 corner-to-corner spacing marker (V1.S.2) at
               (332.27, 308.78) um, on the deck's sample of 872 windows
=============  ===============================================================

The run took 1 h 33 min. LVS, IR drop (0.85% on VDD, 1.16% on VSS),
routing, equivalence, gate-level simulation, bench, coverage and mutants
pass, and the clock trees reach all 9,565 clock pins in both modes. The only
signal V1 within 0.4 um of the DRC marker is that of the clock leaf net
``clknet_leaf_336_clk_trunk_5_clk`` (probe drc_v1_1,
runs/probes/vias_at.py); the other via was not read further, and the
router reports no marker there.

The crossings were listed for ``func`` only. With ``scan_en`` held at 1,
the first stage's scan multiplexer hid them in ``shift``; timed, the
inputs reach the same two-stage synchronizers in a capture cycle. Both
entries now name both modes, and a crossings run of their own passes
(signoff_top_10).

The SE pin's slew is nearly the same at SS, TT and FF (328.3, 325.2 and
325.6 ps), so the wire dominates it. It sits on a test enable net of 27
clock gates in station 4, driven by the BUFx16f ``wire24763``. A probe on
the final database at SS (se_slew_1, runs/probes/test_enable_slew.tcl)
reads the same 328.3 ps with ``scan_en`` and ``test_mode`` held at 0 as
with both free, so the held test controls did not hide it from the flow.
The fix stage's repair left it over the limit, for a reason not read, and
the finish stage's slew swap took ``wire24763`` to SLVT without bringing
it under.

The project's own scripts on the same layout (checks_10) read flat hold
-3.2 ps at FF on ``llr_ready`` into ``llr_valid`` with setup met, 27 top
clock pins over 60 ps (worst 79.8 ps, none in the partitions), and 10 of 42
project targets met. Both scan simulations pass. In ``shift`` the project
check now times ``test_mode`` to the partition pins, where its earliest
delay reaches -266.0 ps against the budget's 0.

9. Not done
===========

The ``llr_ready`` misses, the SE pin's slew, the clock sinks' slew and
the V1 marker are not repaired; they are rows of ``tb/pending`` with these
figures, and with them slack, electrical and clocks read OPEN
(signoff_top_11, which did not run drc). No ECO ran on top_finish_5. A
branch for the output stage three stages shorter with part of it in RVT
(section 7), a buffer that splits the test enable net, larger drivers for
the over-slew clock sinks and a reroute of the clock net at the marker are
the next steps, in one ECO stage.

The partition's timing views are written in ``func``, where ``scan_en``
and ``test_mode`` are held at 0, so they carry no check on those two pins,
and the top's sign-off cannot judge the paths from the test controls to
the partition pins; only flat timing does. ``scan_in`` has setup and hold
checks in the views and ``scan_out`` a clock arc (slow view of mapbank_k2),
so the chain's data paths across the partition pins are timed by the views
in both modes.
