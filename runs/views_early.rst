.. ===========================================================================
.. views_early.rst : the partition's views against flat timing at the pins
.. ===========================================================================

=====================================================================
Runs views_early_1 and views_early_2: early views and the output load
=====================================================================

1. Cause
========

Run checks_5 put 29 hold misses of the top's clock tree stage on the paths
from a partition's ``lkr_entry`` registers into the lane stations (worst
-15.5 ps at SS on ``g_station[5].u_bank_station.return_entry[62]``), where
the top, timed by the views, met hold. Two faults of the views were found
by reading those paths at the partition pin in three sessions on the same
databases: the partition alone, the top with the views, and flat timing.

- write_timing_model builds each clk-to-output arc from the latest arrival
  at the pin (OpenSTA's MakeTimingModel keeps one table an output, from the
  max analysis point), and the top takes it for min delays too.
- The views stage read the partition's SDC, whose ``set_load 5.0
  [all_outputs]`` goes into the parasitics that OpenSTA reduces for each
  driver. A later ``set_load 0.0`` left the reduced load at 5.771 fF on
  ``lkr_entry[62]`` (report_net: pin capacitance 0.000, wire capacitance
  5.771), so the view carried 5 fF beyond the pin's own wire of 0.771 fF,
  and the top then added its own load on top.

2. Runs
=======

Both from the routed partition of run mapbank_route_5 (the database of
signoff_mapbank_3), one session a corner, in build folders of their own.

- views_early_1: views stage with the early rows and early_view.py, SDC
  as before (with the 5 fF load).
- views_early_2: the same, with the SDC's port driver and load left out
  under ``::sdc_no_port_environment``.

Tool lines of views_early_2 (early_view.py)::

    early_view: 396 tables moved earlier by 15.0 to 36.6 ps; view against rows within 0.001 ps; .../sdm_mapbank_slow_early.lib
    early_view: 396 tables moved earlier by 10.9 to 26.8 ps; view against rows within 0.000 ps; .../sdm_mapbank_typical_early.lib
    early_view: 396 tables moved earlier by 8.4 to 21.0 ps; view against rows within 0.000 ps; .../sdm_mapbank_fast_early.lib

The line "view against rows" compares each table, read at the pin's own
load, with the latest arrival that the views session measured: they agree,
so the rows were taken in the model's conditions. The abstract, netlist,
SPEF and insertion files are unchanged; the Liberty views of views_early_2
differ from those of mapbank_route_5 in their clk-to-output tables.

3. One path in three sessions (SS, clock tree stage of run top_grt_4)
=====================================================================

``u_part5/u_bank.lkr_entry[62]$_DFF_P_`` to
``g_station[5].u_bank_station.return_entry[62]$_DFF_P_/D``, falling data.
All times in ps; "alone" is the partition's views session (no derates),
"flat" is the flat session of run checks_5 (derate 0.95 early).

================================  ==========  ==========  ==========
Item                              alone       flat        top, view
================================  ==========  ==========  ==========
clk pin to register CLK           280.1       275 (a)     in the arc
register CLK to QN                59.7        56.7        in the arc
INVx1 to the pin                  40.3 (b)    27.2        in the arc
its load                          5.77 fF     3.34 fF     3.34 fF
partition arc, views_early_1      381.1       --          375.6 (c)
hold slack                        --          -15.5       +4.9 (d)
================================  ==========  ==========  ==========

(a) 615.97 at the register less about 341 at the partition pin.
(b) 5 fF of the SDC's load included (views_early_1).
(c) early copy of views_early_1 at the top's load, derated 0.95.
(d) probe on the same database with the early views of views_early_1.

With the early views alone the top read +4.9 ps where flat timing read
-15.5 ps; the rest was the 5 fF load. In views_early_2 the same arc's
earliest arrival is 355.1 ps (381.1 before), which puts the top's view of
the path about 6 ps earlier than flat timing. That remainder is the clock
pin's slew: the views session drives ``clk`` with a step (the port
buffer takes 17.1 ps), where the top delivers about 23 ps of slew (27.7 ps
un-derated in flat timing). The views are therefore about 10 ps early on
clk-to-output arcs at SS, safe for hold and not for setup; flat timing
judges setup.

4. Probes
=========

- probe_early_top (global route stage of top_grt_4, early views of
  views_early_1): hold -4.2 ps at SS (1 endpoint) and -4.25 ps at FF
  (2 endpoints), all ``return_entry`` paths, where the stage read
  +3.7 ps without them.
- report_edges at the top, ``u_part0`` clk to ``lkr_entry[0]`` (SS min:max,
  FF min:max), views_early_1: rise 505.48:530.54:334.26:348.62, fall
  491.06:515.01:332.21:345.93.

5. Not done
===========

The views are still written with a step on ``clk``; the slew that the top
delivers at the partitions' clock pins is not yet given to the views
session.
