.. ===========================================================================
.. mapbank_route_5.rst : partition with M5 straps at 2.7 um, routed to GDS
.. ===========================================================================

=====================================================================
Run mapbank_route_5: the partition's denser grid, routed to GDS
=====================================================================

1. Run
======

The detailed route, ECO, finish, GDS and view stages of commit f682a28
(``flow/mapbank/route.tcl``, ``eco.tcl``, ``finish.tcl``, ``views.tcl``;
the power grid of commit 19982e5 with M5 straps at 2.7 um) ran at 4
threads on the global route of run mapbank_grt_1, in that run's build
folder. The top's detailed route and ECO (run top_route_3) ran beside it
at 10 threads.

2. Detailed route
=================

2 h 37 min, peak 25.1 GB. Markers after each pass::

    [INFO DRT-0199]   Number of violations = 16929.
    [INFO DRT-0199]   Number of violations = 2456.
    [INFO DRT-0199]   Number of violations = 1652.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    antenna_nets             0

With extracted parasitics: setup -11.6 ps at SS (3 endpoints, -24.0 ps in
all), hold +4.4 ps at FF and +5.0 ps at SS, 9 pins over the 320 ps slew
limit.

3. ECO and finish
=================

From the ECO stage's log::

    ECO: 3 input and 2 output ports without a buffer of their own
    [INFO RSZ-0038] Inserted 27 buffers in 20 nets.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 15 hold buffers.
    ECO: 54 new or resized cells
    [INFO DRT-0199]   Number of violations = 684.
    [INFO DRT-0199]   Number of violations = 116.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 0.

The ECO's detailed route took 1 h 22 min at 4 threads (peak 26.6 GB).
After it, setup read -35.7 ps at SS on the one path that run
mapbank_route_4 had left at -3.7 ps: ``cfg_alpha[2]`` through three hold
buffers, its new port buffer and a fourth hold buffer, two of which drive
about 15 fF each (slew 131 and 124 ps). Hold repair put the buffers there
while the new port buffer's nets had no parasitics (EST-0027: wire load
models), and hold at ``alpha[2]`` read -23.9 ps at that point. The finish
stage swapped the path's five buffers to SLVT::

    swap: 5 cells to SLVT

==========================  ===============  ===============
Figure                      ECO              Final
==========================  ===============  ===============
Setup WNS at SS             -35.7 ps         +5.9 ps
Hold WNS at FF              +5.7 ps          +5.7 ps
Hold WNS at SS              +26.1 ps         +26.1 ps
Electrical violations       0                0
DRC markers                 0                n/a
Standard cells              65,534           65,534
SLVT share                  18.6%            18.6%
Utilization                 54.4%            54.4%
Skew / insertion at SS      117.6 / 305.9    117.6 / 305.9
Skew / insertion at FF      74.2 / 195.8     74.2 / 195.8
==========================  ===============  ===============

Cell area 9,082.7 um2, macro area 11,235.8 um2, core area 37,667.8 um2.

The finish stage's own checks failed on one target, so make removed its
database; the database, DEF, netlist and SPEF it had written were kept and
the GDS and views made from them (``make -o .../final.odb``)::

    STAGE CHECK FAIL: SRAM clock u_bank.g_sram[3].u_sram.u_ram/clk arrives at 382.4 ps, 52.9 ps from the registers' mean of 329.5 ps
    STAGE CHECK FAIL: SRAM clock u_bank.g_sram[7].u_sram.u_ram/clk arrives at 382.8 ps, 53.3 ps from the registers' mean of 329.5 ps
    STAGE final FAILED: 2 check(s)

The window is the flow's own target (``tree(sram_window)``, 50 ps at SS,
in ``flow/mapbank/tree.tcl``). The clock tree script is unchanged since
run mapbank_route_4, whose tree met it. Two of the sixteen SRAMs are now
clocked 3 ps outside it; their read and write paths are timed with that
arrival and meet setup and hold as above. The miss is open and listed in
the README.

4. Picture
==========

runs/mapbank_route.png is now this run's final database, drawn by
``flow/common/layout_png.py`` at 0.5 um a pixel (the command of ``make
pictures``). It replaces the picture of run mapbank_route_4.

5. Views
========

The three corners' Liberty and SPEF, the netlist and the LEF abstract were
written one corner a session (``make -o .../final.odb
.../views/sdm_mapbank_fast.lib``). The abstract keeps its size (80,034
bytes) and pins; the bloated obstruction rectangles differ from run
mapbank_route_4's, for example x 0.037 to 152.483 um and y from 1.021 um
there against x 0.085 to 152.579 um and y from 0.955 um here.
