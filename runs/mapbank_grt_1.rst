.. ===========================================================================
.. mapbank_grt_1.rst : partition with M5 straps at 2.7 um, to global route
.. ===========================================================================

==============================================================
Run mapbank_grt_1: the partition's denser grid at global route
==============================================================

1. Run
======

The partition's power grid, placement, clock tree and global route stages
of commit 19982e5 (M5 straps at 2.7 um, where they were at 5.4 um) ran at
6 threads in a build folder of their own, from the synthesized netlist and
floorplan of run mapbank_route_4's build. Run mapbank_ir_1 had read 0.28%
and 0.26% of IR drop with this pitch, on a grid rebuilt over the routed
partition.

2. Results
==========

The stages' own figures, against the same stages of the flow that made run
mapbank_route_4 (M5 at 5.4 um):

========================  ===============  ===============
Figure                    M5 at 5.4 um     M5 at 2.7 um
========================  ===============  ===============
Placement, worst slack    +1.4 ps          +1.4 ps
Global route, setup SS    +5.7 ps          +3.7 ps
Global route, hold FF     +10.0 ps         +10.0 ps
Global route, hold SS     +10.5 ps         +10.2 ps
Overflow                  0                0
M3 usage                  39.39%           40.64%
M5 usage                  15.36%           17.34%
Cells                     65,462           65,487
Utilization               54.4%            54.4%
Clock skew, SS            113.8 ps         116.3 ps
========================  ===============  ===============

The denser grid takes 5% of M3's and 7% of M5's global-route capacity and
leaves the global route without overflow and timing within 2 ps. The
floorplan check (``make check-floorplan-mapbank``) passes on this
placement (53.0%, two chains of 4,214), and so does ``signoff run
--early`` on it (placement, exceptions, constrained, sdc).

3. What has not run
===================

Detailed route, ECO, views and the partition's sign-off run with this grid
have not run, so its IR figure is still the estimate of run mapbank_ir_1.
