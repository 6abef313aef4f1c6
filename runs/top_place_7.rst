.. ===========================================================================
.. top_place_7.rst : top with chains from the partitions, M7 feeds and a spread crossbar
.. ===========================================================================

=====================================================================
Run top_place_7: new scan order, partition feeds on M7, density 0.35
=====================================================================

1. Run
======

The top's floorplan, power grid, placement and clock tree stages of commit
33ee855 ran at 4 threads in a build folder of their own, on the partition's
views of run mapbank_route_3. Three things changed against run top_place_6:

* Scan: each clk chain enters its partition straight from its scan_in port,
  as the RTL connects them, and runs from the partition's scan_out through
  the top's registers to the AND gate at its scan_out port
  (``flow/top/scan.tcl``).
* Power: M7 straps of each rail cross the partitions at a 10 um pitch and
  join every M6 strap of their rail (``flow/top/pdn.tcl``).
* Placement: a target density of 0.35 in routability mode, against 0.60
  (``flow/top/global_place.tcl``).

2. Results
==========

Scan chains, from the stage's report::

    chain  clock      registers  route
    0      clk              581  u_part0/scan_out[0] to scan_out[0]
    ...
    15     clk              582  u_part7/scan_out[1] to scan_out[15]
    16     pclk             244  scan_out[16]

``signoff run signoff/sdm_top.toml -D odb=<this run's 4_place.odb> --only
equiv,rtl,structure`` passed all three checks. On run top_place_6, equiv and
rtl had failed at every partition's scan_in pin.

The power grid put 705 M6 to M7 via stacks on each rail of every
partition, where the former grid put about 150. ``signoff run --only
ir,power`` on the partition of run mapbank_route_3, with feed points at
these stacks, read the following (30.1 mW at TT)::

    fail drop/VDD: 0.72171 % (at most 0.5), 5.05 mV at clkbuf_3_1_0_net1725 (46.224, 144.45)
    fail drop/VSS: 0.59086 % (at most 0.5), 4.14 mV at wire1732 (26.028, 156.06)

Run signoff_mapbank_1 had read 2.79% and 2.83% on the former feed points.
What remains lies in the partition's own grid (M5 straps of 0.12 um).

Placement timing at SS with ideal clocks, against run top_place_6:

========================  ==============  ==============
Figure                    top_place_6     top_place_7
========================  ==============  ==============
Global placement WNS      -168.0 ps       -387.2 ps
After repair              n/a             +10.3 ps
After detailed placement  +6.5 ps         -16.1 ps (9)
Cells                     47,543          46,694
Spine utilization         n/a             6.6%
========================  ==============  ==============

The clock tree stage started its repair from -259.7 ps on 991 endpoints
(top_place_6's tree: -137.4 ps on 610) and had not left its first
iteration after 40 minutes, when it was stopped to free memory for the
partition's ECO. The run did not reach global route, so its congestion
was not seen.

3. Reading
==========

Spreading the crossbar costs setup time on the hops between the partition
pins and the crossbar. The density of 0.35 is not yet justified by a
congestion figure; the next try at the top's placement should judge a
value between the two at global route.
