.. ===========================================================================
.. signoff_top_2.rst : the top's first full sign-off run, to its verdict
.. ===========================================================================

=============================================================
Run signoff_top_2: the top's full sign-off run (SIGNOFF FAIL)
=============================================================

1. Run
======

``signoff run signoff/sdm_top.toml -j 9 --record`` ran from a clean
checkout of commit 45e9815 on the same layout as run signoff_top_1: the top
of run top_route_1 (routed, no ECO; GDS merged with the partition's GDS of
run mapbank_route_4), after the partition's run signoff_mapbank_2. Every
check ran, in both modes and at every corner, and the run ended with a
verdict after 3 h 4 min (drc ended 11,005 s after the run started). The
figures went to ``runs/signoff.csv``.

2. Verdict and results
======================

The command's last line::

    SIGNOFF FAIL sdm_top (not signed off): 20 passed; failed: drc; open: equiv, rtl, macros, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, structure, design, coverage, crossings, bench,
placement, grid, gatesim (22 of 22), parasitics, corners, power (264.5 mW
for the die, each partition at the 30.09 mW of its own run), mutants,
constrained, exceptions, sdc, lvs (7 of 7, traced through the metal and
vias), routing (5 of 5) and goals.

Open (each on a row of tb/pending, with the figures of signoff_top_1,
which this run repeats exactly): equiv and rtl (the 16 partition scan_in
pins of the former stitch, and 5 undecided u_apb.req_addr registers),
macros (the layout's partition LEF predates the final one), electrical (83
slew pins at SS, worst 1.368 ns; 17 scan_out ports without a buffer), slack
(setup -117.7 ps; hold -28.3 ps at FF, llr_ready into the output skid
buffer), clocks (145.0 ps at u_core_reset.meta's clock pin against 60 at
TT), ir (3.15% VDD, 3.14% VSS against 2.5%), and levels (the partition's
run is OPEN on its own IR rows).

Failed, not yet listed when the run ended::

    FAIL  drc          3 of 4 items passed, 11005 s
            fail rule/M7.W.2: 346 of 'Max. horizontal width of M7 : 640nm' at (337.52, 249.72) in sdm_top, (337.52, 255.12) in sdm_top, (317.52, 249.72) in sdm_top and 343 more; stock blocks have none
            note: the deck ran on 872 of the die's 4356 windows; --seed draws others
            note: 295964 markers lie in 18 rules that stock blocks break too, and are not judged

The markers are 1.542 x 0.26 um M7 shapes over the partitions. The grid of
this layout (before commit 33ee855) feeds the partitions through 2,280
via6 stacks whose M7 pads have that size. A listing of the M7 supply shapes
in the power-grid databases, made with a short OpenROAD Python script that
is not part of the flow, found them there and none wider than 0.544 um in
the committed grid of run top_grt_2 (M7 straps and via pads 0.544 um
wide). The row is now in tb/pending.

3. What it shows
================

The command ran in full on the routed top, and its misses are those that
the rebuilt top (run top_grt_2) addresses: the scan stitch, the LEF and the
partition feeds come from the committed flow there, the scan_out ports have
their buffers and the core reset's first stage has moved off the south
edge. The rebuilt top has not been routed to GDS, so it has no sign-off run.
