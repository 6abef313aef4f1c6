.. ===========================================================================
.. mapbank_route_3.rst : partition with spaced SRAMs, routed to GDS
.. ===========================================================================

=====================================================================
Run mapbank_route_3: spaced SRAMs, detailed route, ECO, GDS and views
=====================================================================

1. Run
======

The partition of commit 5c80504 (SRAMs of a column 0.54 um apart, run
mapbank_place_7) ran from the floorplan through the clock tree, global
route, detailed route, ECO, finish, GDS merge and the three timing views,
at 8 threads, with the stage scripts of commit d4461d3. Each view was
written in a session of its own (``10_views_slow``, ``10_views_typical``,
``10_views_fast``).

2. Detailed route
=================

The router cleared every marker, the four SRAM joints of run
mapbank_route_2 included, in 72 minutes (peak memory 25.7 GB)::

    [INFO DRT-0199]   Number of violations = 15465.
    [INFO DRT-0199]   Number of violations = 2024.
    [INFO DRT-0199]   Number of violations = 1299.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    STAGE route PASSED

3. Figures
==========

The flow's own sessions read the extracted parasitics at SS and FF, with the
flow's SDC (every input driven by BUFx4).

==========================  ===============  ===============  ===============
Figure                      Route            ECO              Final
==========================  ===============  ===============  ===============
Setup WNS at SS             +4.2 ps          +3.2 ps          +3.2 ps
Hold WNS at FF              -6.0 ps          +5.2 ps          +4.9 ps
Hold WNS at SS              -10.7 ps         +24.2 ps         +24.2 ps
DRC markers                 0                0                0
Standard cells              65,462           65,468           65,468
Utilization                 54.4%            54.4%            54.4%
Skew / insertion at SS      108.6 / 304.0    n/a              109.7 / 304.6
Skew / insertion at FF      75.1 / 194.5     n/a              75.9 / 195.1
==========================  ===============  ===============  ===============

The ECO inserted six hold buffers (the worst endpoint was ``alpha[2]``, fed
from the input ``cfg_alpha[2]``); its detailed route took 50 minutes, since
the router's first passes cover the whole partition again. At the final
stage the cells are 17.4% LVT, 64.0% RVT and 18.6% SLVT; cell area
9,076.5 um2, macro area 11,235.8 um2, core area 37,667.8 um2.

The final report still lists 19 pins over the Liberty slew limit of
320 ps at SS, the worst 360.9 ps at ``_075018_/A2``. The ECO stage repairs
timing only, not slew.

4. Pictures
===========

``runs/mapbank_route.png`` is the routed partition (``make pictures``
writes it from ``build/mapbank/final.odb``).
