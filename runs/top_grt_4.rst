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

The project's flat timing (run checks_5) ran on this build's clock tree
database with the partition of run mapbank_route_5, clocks propagated and
the top's parasitics estimated from placement
(``CHECKS_CLOCKS=propagated``). These
are not sign-off figures, and the top's wires are not yet routed.

A first run, with the join of commit b81bbab, read hold -60.5 ps over 576
endpoints at FF, among them paths wholly inside the top that the stage's
own report meets (``u_dispatch.dsp_pair[47]`` to ``dsp_cell[47]``, -58.7
ps). The checks' estimate read no SDC, so it knew no clock net: the tree
got the signal wires' resistance (9.0 kohm on ``clknet_leaf_29_clk``)
where the flow estimates clock wires on M5. The run was stopped before its
SS sessions. Commit 7a67379 reads the level's SDC and propagates its
clocks before the estimate (3.5 kohm on the same net); with a missing SDC
the session stops with STA-0340. The run on that commit::

    mode   corner  check      WNS ps      TNS ps  failing
    func   SS      setup         2.1         0.0        0
    func   SS      hold        -15.5      -174.6       29
    func   FF      setup       115.6         0.0        0
    func   FF      hold         -7.4      -109.6       29
    shift  SS      hold        -15.5      -174.6       29
    shift  FF      hold         -7.4      -109.6       29

    boundary clock, func SS   insertion top 672..697, partition 679..715, worst 65.3 (u_part3)   within 47 ps of the mean   FAIL
    boundary clock, func FF   insertion top 429..444, partition 457..478, worst 46.2 (u_part0)   within 47 ps of the mean   PASS

The 29 hold misses all run from a partition's ``lkr_entry`` registers to
the lane stations (worst ``u_part5``, bit 62), the view error of
runs/checks_4.rst, section 3. The inputs, which missed by up to 36.3 ps
on the committed layout, now meet hold. The project check meets 12 of 42
targets (9 on the committed layout).

5. Not done
===========

A detailed route of this build at 14 threads was stopped 40 minutes in,
during its optimization iteration 1; iteration 0 had taken 36 minutes,
against 34 on run top_route_4. The detailed route, ECO, finish, extracted flat
check and sign-off of this build are still to be made.
