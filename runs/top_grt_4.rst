.. ===========================================================================
.. top_grt_4.rst : top clock tree balanced to the partitions' register mean
.. ===========================================================================

=====================================================================
Run top_grt_4: the top's clock tree balanced to the registers' mean
=====================================================================

1. Cause
========

The tree builder balances a partition's clock pin to the insertion delay
that it reads from the view, the mean of rise and fall of
``max_clock_tree_path``. On the views of run mapbank_route_5 that arc is
the partition's latest register (353.8 ps rise, 371.2 ps fall at SS),
while its registers' mean is 296.0 ps at SS and 191.1 ps at FF. The tree
therefore started each partition about 66 ps too early at SS, and the top
then added delay chains of ten or more BUFx12 to its own register
branches to match. With the registers' mean as the partitions' insertion,
the tree stage of run top_finish_2's build put the partitions' registers
93 ps before the top's at SS and 33 ps before at FF.

Commit e8a5c56 makes the views stage write the mean beside each view
(``sdm_mapbank_slow.insertion``), and the clock tree stage reads a copy of
the slow view whose clock tree arcs hold it. The clock reports of every
stage add the mean as well.

2. Run
======

In a build folder of its own, from the placement of run top_finish_2's
build (flow of commit 20d5110), with the partition's views of run
mapbank_route_5 written again by the views stage of commit e8a5c56. The
Liberty views and the abstract are byte for byte the old ones, and the
insertion files are new.
The clock tree and global route stages ran with the flow of commit e8a5c56
at 8 threads. A first start at 6 threads was lost 70 minutes in, when its
log pipe was closed, and was started again.

3. Results
==========

The stages' own reports (slow corner for setup, fast for hold, propagated
clocks), against the same stages of the build of run top_finish_2 (flow
of commit e6fc57c, before the output stage's clock branch of commit
28ff1b9, which run top_cts_test_1 measured at +3.5 ps and +2.3 ps)::

    stage    build         setup_ps  failing  hold_ps  failing  cells  hold buffers
    5_cts    top_finish_2    -27.2        1     -2.8        2  55918      6099
    5_cts    top_grt_4        +2.1        0     +4.4        0  55106      5353
    6_grt    top_finish_2    -50.2        3     +9.3        0  56611
    6_grt    top_grt_4        +2.1        0     +3.7        0  55621       382

Clock arrival, partitions with their registers' mean (``6_grt.clock.txt``;
for the older build the view's arc is replaced by the mean by hand)::

    corner  partitions  registers  partitions' lead   older build's lead
    SS         717.9       749.0        31.1 ps            103.1 ps
    FF         482.4       477.9        -4.5 ps             39.3 ps

Global route, ``overflow after grt_timing: 0``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1746638        407609           23.34%             0 /  0 /  0
    M3             3042044        474174           15.59%             0 /  0 /  0
    M4             3393805        606172           17.86%             0 /  0 /  0
    M5             3694431        282403            7.64%             0 /  0 /  0
    M6             2625627        211124            8.04%             0 /  0 /  0
    M7             2380146         54349            2.28%             0 /  0 /  0

The demand is within 0.3 points of run top_grt_3 on every layer, so its
congestion map (runs/top_congestion.png) was not drawn again.

4. Flat check on the clock tree stage
======================================

The project's flat timing ran on this build's clock tree database with the
partition of run mapbank_route_5, clocks propagated and the top's
parasitics estimated from placement, through the join of commit b81bbab
(``CHECKS_CLOCKS=propagated``). The two FF sessions ended; func FF read
hold -60.5 ps over 576 endpoints, among them paths wholly inside the top
that the stage's own report meets (``u_dispatch.dsp_pair[47]`` to
``dsp_cell[47]``, -58.7 ps). The checks' estimate reads no SDC, so it
knows no clock net and gives the tree the signal wires' resistance, where
the flow estimates clock wires on M5. Its clock arrivals, and so this
run's hold figures, do not stand for the layout, and the SS sessions were
stopped. The flat check of this build waits for its extracted database.

5. Not done
===========

The detailed route was started at 14 threads after this record; the ECO,
finish and sign-off of this build have not been made.
