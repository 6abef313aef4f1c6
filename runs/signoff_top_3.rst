.. ===========================================================================
.. signoff_top_3.rst : the top's full sign-off run on run top_finish_1, and
..                     the slack and electrical checks on run top_finish_2
.. ===========================================================================

=====================================================================
Run signoff_top_3: the top's full sign-off run on the current layout
=====================================================================

1. Run
======

``signoff run signoff/sdm_top.toml -j 11 --record`` ran from a clean
worktree of commit f9e0499 on the top of run top_finish_1 (the ECO of run
top_eco_6 and the finish stage of commit ded81e5; GDS merged with the
partition's GDS of run mapbank_route_5), after the partition's run
signoff_mapbank_3, whose folder the worktree's ``build/signoff`` held.
tb/pending held no top row: the rows of runs signoff_top_1 and
signoff_top_2 described the layout of run top_route_1. Every check ran,
in both modes and at every corner. The run started at 23:12 and
ended at 01:25 with a verdict (2 h 13 min wall clock; drc ended 8,000 s after the start). The flat checks of run checks_3 (4 threads, until 00:16), runs
top_finish_2 and signoff_top_4 and two 3-thread probe sessions ran beside it.

An earlier start of the same command on the top of run top_eco_6 (commit
010b3c6, with the former tb/pending) was stopped after 25 minutes, when
the finish stage's threshold swap was ready. Up to then it had failed
crossings (section 4) and equiv, the latter only because the row
``sdm_top:equiv:macros`` had nothing left under it
(``nothing fails under the pending row sdm_top:equiv:macros: remove the
row``), which a run of ``--only equiv`` on the same database confirmed.

2. Verdict and results
======================

The command's last line::

    SIGNOFF FAIL sdm_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Per check::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 136 s
    PASS  structure    7 of 7 items passed, 141 s
    PASS  crossings    8 of 8 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  placement    4 of 4 items passed, 170 s
    PASS  coverage     5 of 5 items passed, 176 s
    PASS  grid         7 of 7 items passed, 430 s
    PASS  macros       7 of 7 items passed, 597 s
    PASS  gatesim      22 of 22 items passed, 1028 s
    PASS  parasitics   3 of 3 items passed, 1198 s
    FAIL  electrical   7 of 13 items passed, 1211 s
    FAIL  slack        28 of 30 items passed, 1254 s
    PASS  power        4 of 4 items passed, 1258 s
    PASS  corners      11 of 11 items passed, 1260 s
    PASS  rtl          7 of 7 items passed, 1332 s
    PASS  mutants      2 of 2 items passed, 1507 s
    PASS  exceptions   3 of 3 items passed, 1703 s
    PASS  clocks       16 of 16 items passed, 1704 s
    PASS  constrained  19 of 19 items passed, 1705 s
    PASS  sdc          21 of 21 items passed, 1706 s
    PASS  lvs          7 of 7 items passed, 2521 s
    PASS  ir           2 of 2 items passed, 2705 s
    PASS  routing      5 of 5 items passed, 3982 s
    PASS  drc          3 of 3 items passed, 8000 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The misses::

    FAIL  electrical   7 of 13 items passed, 1211 s
            fail slew/func/SS: 5 pins over; worst feed_scan_in_1323150/A 0.3418 ns (at most 0.32), feed_scan_in_523158/A 0.3388 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst feed_scan_in_1323150/A 0.3344 ns (at most 0.32), feed_scan_in_523158/A 0.3316 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst feed_scan_in_1323150/A 0.3311 ns (at most 0.32), feed_scan_in_523158/A 0.3283 ns (at most 0.32)
            (shift: the same pins)
    FAIL  slack        28 of 30 items passed, 1254 s
            fail hold/func/FF: -0.000917 ns (at least 0), pilot_data[13] to pilot_data_in[13]$_DFF_P_/D; 1 of 21320 endpoints miss, by 0.000917 ns in all
            fail hold/shift/FF: -0.000917 ns (at least 0), pilot_data[13] to pilot_data_in[13]$_DFF_P_/D; 1 of 21320 endpoints miss, by 0.000917 ns in all

The drc check passed on the deck's sample::

    PASS  drc          3 of 3 items passed, 8000 s
            note: the deck ran on 872 of the die's 4356 windows; --seed draws others
            note: 464276 markers lie in 18 rules that stock blocks break too, and are not judged

Figures written to runs/signoff.csv::

    synth_cells=41125 die_area_um2=4.3331e+05 core_area_um2=4.2004e+05 cell_area_um2=8364
    wire_length_um=1.1843e+06 power_mw=263.44 period_ns=0.943 setup_slack_ns=0.000235
    hold_slack_ns=-0.000917 timed_endpoints=43013 exceptions=11 excepted_endpoints=1032

From the logs of the ir check (static, sources at the 1,014 VDD and 975
VSS points of the power sources)::

    VDD  Worstcase IR drop: 7.14e-03 V   Percentage drop  : 1.02 %
    VSS  Worstcase IR drop: 6.84e-03 V   Percentage drop  : 0.98 %

Against run signoff_top_2 (the layout of run top_route_1): equiv, rtl and
macros pass now that the layout has the committed scan stitch and the
final partition LEF; ir passes with the grid of commit 33ee855 (3.15% and
3.14% there); clocks passes with the reset synchronizers moved; setup at
SS passes (-117.7 ps there); drc passes, the wide M7 via pads of the
former grid gone (346 M7.W.2 markers there); the slew misses fell from 83
pins (worst 1.368 ns) to 5.

3. Notes the command printed
============================

The notes say what the checks left out: the partition is timed by its
Liberty views and not flat; cells inside sdm_mapbank are not counted in
size; equiv and rtl compare with scan_en = 0 and test_mode = 0, and not
the scan_out outputs, and rtl rests 5 of 31,162 compare points
(u_apb.req_addr[5] to [7] and 2 more) on 20,000 random cycles; ASAP7 has
no LVS deck, so the GDS's metal and vias were traced to the cells' pins
with no device extracted, and the partition was traced to its pins; each
partition counts in power with the 30.13 mW of its own run; mutant 101
(control) survives, as doc/test_plan.rst lists.

4. Crossings
============

The func SDC makes the setup of ``scan_in[0]`` to ``scan_in[15]`` false
(commit a496037), which makes them asynchronous inputs in func. On the
first start they were found unlisted::

    func	scan_in[0]	asynchronous	u_part0.scan_in[0]	clk	UNLISTED

Commit aef1651 lists them as a crossing of scheme ``other`` with its
reason (scan_en = 0 and the partition leaves scan_in unread in func), and
``--only crossings`` on the same database then passed 8 of 8 items, with
the note ``listed with a reason, and not verified: other/scan_in``. This
run passes crossings with it.

5. Run signoff_top_4: slack and electrical on run top_finish_2
==============================================================

``signoff run signoff/sdm_top.toml --only slack,electrical -j 3`` ran from
a clean worktree of commit 7254f8a on the top of run top_finish_2 (the
same ECO database with the finish stage's slew and hold swaps), beside the
run above, from 00:04 to 00:14::

    FAIL  electrical   7 of 13 items passed, 561 s
            fail slew/func/SS: 6 pins over; worst _44306_/A 0.3368 ns (at most 0.32), feed_scan_in_1323150/A 0.3345 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst feed_scan_in_1323150/A 0.3305 ns (at most 0.32), feed_scan_in_523158/A 0.3278 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst feed_scan_in_1323150/A 0.3285 ns (at most 0.32), feed_scan_in_523158/A 0.3259 ns (at most 0.32)
            (shift: the same pins)
    PASS  slack        30 of 30 items passed, 563 s
    figures: period_ns=0.943 setup_slack_ns=0.000235 hold_slack_ns=0.002993

The hold swap closed the one hold miss. The slew swap took the worst slew
from 341.8 to 334.5 ps and left 6 pins over at SS: the wires to them are
long and resistive, and a stronger driver gains little there. They need a
buffer on the wire, that is a change in the ECO's repair before its route.
The six electrical items are on rows of tb/pending with these figures; an
``--only electrical`` run with those rows on the same database read
``OPEN  electrical   7 of 13 items passed``.
