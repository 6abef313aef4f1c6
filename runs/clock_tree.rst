.. ===========================================================================
.. clock_tree.rst : boundary clocks, clock edges and the trees of both levels
.. ===========================================================================

=====================================================================
Clock trees of both levels: boundary clocks and clock edges
=====================================================================

1. Cause
========

On the committed layout (top_finish_4 with mapbank_route_5), flat timing
put each copy's port registers and the top's stations facing them up to
71.2 ps apart from their common mean at SS and 52.9 ps at FF, against the
47 ps window (run checks_8), and every copy failed its port budgets. The
project check reported::

    boundary clock, func SS   insertion top 635..656, partition 631..693, worst 71.2 (u_part3)   FAIL
    boundary clock, func FF   insertion top 403..422, partition 425..468, worst 52.9 (u_part3)   FAIL

A probe of that layout's tree (top_i, final) gave the causes.

* The tree builder took the partitions' ``clk`` pins as macro sinks with
  296 ps of insertion and started them that much ahead of the registers.
  It padded the register branch with seven delay buffers to match, and
  the copies' pins still came out 342 to 392 ps at SS, 50 ps apart, so the
  copies' port registers lay 631 to 693 ps against the stations' 635 to
  656 ps.
* Each clock gate hung on a leaf of the register tree, one ICGx1 in RVT
  (79 ps) and two or three levels of its own below. The gated groups lay
  from 51.5 ps before to 40.2 ps after the register mean at SS, each
  within 2 ps inside.
* The view's insertion was the mean of all the partition's registers
  (296.0 ps at SS), where only the 460 port registers face the top.

No SDC limited the clock edge, so the check printed a pass with nothing
to judge; once both SDCs held 60 ps, run checks_9 read 302 clock pins over
it, the top's leaf buffers up to 141.4 ps, the partitions' SRAM clock gate
outputs at 68.5 to 70.6 ps, and ``u_part0``'s clock port buffer at
104.2 ps behind the top's tree.

2. Changes
==========

Partition (commits fa20ee1, 8e1005c, e4d6ee2, 78d0307, 5cbe965):

* The SDC holds every pin of the tree to 60 ps and budgets a 30 ps edge at
  ``clk``, which the views are written with.
* Clock branches move up the tree until no branch moves (six passes), within
  50 um, the SRAM branch within 250 um; its root buffer is sized so that the
  SRAMs' mean meets the register mean.
* The SRAM gates are ICGx8DC. Tree buffers with an edge over 45 ps at a load
  are sized up, twice.
* The views' insertion is the mean of the 460 port registers without
  derates, written with their spread.

Top (commits 3b4fdd9 to 799d856):

* A trunk of BUFx16f from a buffer at the port up the feed channel to the
  spine's centre.
* The partitions' pins leave the trunk's end on an H-tree of their own,
  with a buffer 6 um from each pin.
* Every gate is ICGx5 in LVT, its subtree one level of BUFx24, and it moves
  up the register tree within 150 um to the buffer that brings its
  registers nearest the mean; buffers that take gates are sized up against
  a 45 ps guard.
* Stages of BUFx12 on the register side bring the copies' port registers to
  the top's register mean at SS. The output stage has a run of its own.
* The stage stops if a partition's pin gets an edge over the partition's
  30 ps (seen to fail on a budget set to 5 ps, probe edge_check_1).

3. Runs
=======

The partition's clock tree stage took four attempts (runs mapbank_cts_7 to
mapbank_cts_9 and mapbank_j). Retapping until no branch moves put four gates
of ``u_wbuf`` on one buffer of the tree's second level, whose edge read
63.7 ps at global route; limiting every branch to 50 um left the SRAMs
75 to 110 ps late; a single slew guard at 50 ps still left 61.1 ps at
global route. With the guard twice at 45 ps the clock tree and global
route stages pass their checks::

    clock slew guard: clkbuf_2_1_0_net1725 to BUFx16f_ASAP7_75t_L, 54.9 ps at its loads
    STAGE cts PASSED
    STAGE grt PASSED        setup +5.1 ps, hold +10.0 ps at FF, overflow 0

The top's tree was tried on top_i's placement (runs top_tree_1 and
top_tree_2, probe_tree_1) and then on a new placement with repair by wire
length (top_k, runs top_tree_3 to top_tree_5). The balance of the copies
read at the clock tree stage of top_tree_5::

    balance, stage 5: partitions 759.9 ps, registers 760.0 ps, offset -0.2 ps
    partition clocks at slow: register mean 760.7 ps; u_part0 -0.7 ... u_part4 +0.3 ... u_part3 -1.8
    partition clocks at fast: register mean 483.7 ps; u_part0 +22.3 ... u_part4 +23.1 ... u_part3 +21.2

4. Results
==========

The following table compares the boundary clocks of the committed layout
with the clock tree stage of top_tree_5, from flat sessions with estimated
top parasitics and the extracted partition of mapbank_route_5 (run
checks_10). The window is 47 ps around the mean of each copy's port
registers and the stations facing them.

=====================  ==============  ==============  ================
Figure                 checks_8 SS/FF  checks_10 SS    checks_10 FF
=====================  ==============  ==============  ================
Copies' port regs      631 to 693 ps   722.9 to 724.9  477.2 to 479.0
Stations' mean         635 to 656 ps   710.9 to 726.6  450.2 to 467.8
Worst copy             71.2 / 52.9     65.3 (u_part3)  48.7 (u_part3)
Copies within 47 ps    4 / 6 of 8      3 of 8          7 of 8
Top register skew      122.9 / 90.4    134.5           105.4
Hold buffers at CTS    5,353           4,508           
=====================  ==============  ==============  ================

The copies now meet their stations' mean to within 13.6 ps at SS, where
they were up to 52 ps off. What remains is the spread of the top's
stations, from about 50 ps before their mean (ungated registers at the
leaves of the register tree) to 65 ps after it (gated groups that found no
buffer early enough). At FF the copies sit 21 to 24 ps after the register
mean, where SS is balanced: the partition's side is relatively slower at
FF than the top's padded register branch.

5. Flattened gate subtrees
==========================

Run top_tree_6 builds the same tree with each gate's subtree made one level
of BUFx24 before the gates move (commit 799d856), from top_k's placement,
stopped after the tree (its database ``5_cts_tree.odb``). The top's
register skew falls from 134.5 to 113.8 ps at SS and from 105.4 to 96.3 ps
at FF. Flat timing of that tree (run checks_11, func SS) gives the
following boundary clocks, in ps from each copy's common mean.

========  ==============  =================  =========
Copy      Stations        Port registers     Worst
========  ==============  =================  =========
u_part0   -44.8 to +45.0  -19.6 to +25.0     45.0
u_part1   -46.5 to +51.4  -19.4 to +25.2     51.4
u_part2   -50.8 to +24.8  -19.7 to +24.9     50.8
u_part3   -56.1 to +48.2  -24.6 to +20.0     56.1
u_part4   -41.3 to +42.6  -19.8 to +24.8     42.6
u_part5   -50.0 to +33.7  -23.1 to +21.5     50.0
u_part6   -38.5 to +27.7  -17.0 to +27.6     38.5
u_part7   -41.0 to +22.9  -19.9 to +24.7     41.0
========  ==============  =================  =========

The worst copy comes down from 65.3 to 56.1 ps, and four of eight copies
are within the window. The earliest stations are ungated registers at the
register tree's leaves, the latest gated groups.

6. Clock edges
==============

The same session read the clock edge at every pin of the top's tree
(``clock_slew.txt``, func SS, placement estimates). The trunk's stages
stay under 60 ps, the partition branch too but for six stage inputs at
63.2 to 66.4 ps, and each copy's ``clk`` pin gets a 12.4 to 13.0 ps edge.
180 of the top's 12,799 clock pins are over 60 ps:

=====  =============================================  ============
Pins   Where                                          Worst (ps)
=====  =============================================  ============
114    inputs of the tree builder's leaf buffers      189.5
41     inputs of moved clock gates (long wires)       190.5
9      BUFx24 below an ICGx5 after flattening         218.2
6      stages of the partition branch                 66.4
10     the pclk root, port and other single pins      107.4
=====  =============================================  ============

The tree builder does not hold its own leaf nets to 60 ps, a moved gate
drives its flattened level of BUFx24 from an ICGx5, and the pclk port
reaches its root without a repeater. The partitions in this session are
those of mapbank_route_5, whose SRAM gates were still ICGx5 (70.6 ps).

7. Stronger gates and a pclk trunk
==================================

Run top_tree_7 (commits 23b98fd and 3c6b47d) makes the gates ICGx8DC,
limits their moves to 80 um again, steps the partition branch every
80 um and gives pclk a trunk like clk. Flat timing of that tree (run
checks_12, func SS, as checks_11) gives a worst copy of 60.3 ps
(``u_part3``) and four of eight copies within the window, two more at
47.5 and 47.6 ps. The copies' clk pins get 10.6 ps edges. The clock edges
got worse: 294 of the top's 12,965 clock pins are over 60 ps, 234 of them
inputs of the tree builder's leaf buffers (up to 150.6 ps), 39 inputs of
moved gates (ICGx8DC has a larger clock pin), and 8 BUFx24 inputs below the
gates (up to 196.5 ps), whose wires from the gate to the middle of each
group of registers are long.

=========  ==============  ============  ====================
Run        Worst copy, SS  Within 47 ps  Top pins over 60 ps
=========  ==============  ============  ====================
checks_8   71.2            4 of 8        172 (checks_9)
checks_10  65.3            3 of 8        not read
checks_11  56.1            4 of 8        180
checks_12  60.3            4 of 8        294
=========  ==============  ============  ====================

8. Partition
============

The partition of run mapbank_j (clock stages of section 2) routed with no
marker in 78 minutes at 10 threads, and its ECO in 58 minutes. Its ECO and
finish stages read setup +11.4 ps at SS and hold +6.6 ps at FF, with a
register skew of 96.2 ps at SS (104.0 at the clock tree stage of
mapbank_route_5) and 18.7% SLVT. Its finish stage's checks pass, the SRAM
clocks within 50 ps of the register mean and every clock pin within 60 ps
among them. The sign-off command's parasitics, slack, electrical and
clocks checks pass on it with the new SDC (run signoff_mapbank_4,
``--only``): 13 of 13 electrical items with the 60 ps clock-path limit,
port skew 25.8 ps and clock-pin slew 38.7 ps at TT.

9. Clock slew guard
===================

Top_tree_7's edges were read again from its flat SPEF (checks_12). The
234 leaf-buffer inputs over 60 ps hang on the tree builder's last H-tree
level, BUFx12 drivers of 25 to 39 fF whose nets span 70 um or more, such
as ``clknet_5_2_0_clk_trunk_5_clk`` (38.8 fF, ten leaf buffers, one wire
segment of 1.5 kohm). The tree builder sizes its levels for the Liberty
limit, not for the SDC's 60 ps. The BUFx24 inputs below the gates (up to
196.5 ps) sat on 28.7 to 30.0 fF nets of which 20 to 25 fF were wire: the
gates stood far from their registers.

Changes (commits dbf841b to 0fde236):

* Each flattened gate stands at the middle of its buffers.
* A guard walks the trees of clk and pclk from the ports, and sizes up
  (BUFx12, BUFx16f, BUFx24) every buffer whose loads see more than 45 ps
  at SS on the placement estimate. A buffer at the largest size is split:
  a copy on the same input takes the half of its loads along the longer
  side of their box. A buffer with one load gets a repeater halfway. Up to
  ten rounds; what is left is listed in the log.
* The guard runs after the gate taps on the whole register tree, trunk
  included, and again on the output stage before its pad stages.

Trials of the guard alone on top_tree_7's database (probes, placement
estimate, 45 ps guard):

=============  =====================================  ==========================
Probe          Split copies                           Left after the last round
=============  =====================================  ==========================
guard_test_2   at the middle of each half, 10 rounds  9 buffers, up to 176.8 ps
guard_test_3   a quarter of the way to their half     3 single-load wires, 82.0 ps
guard_test_4   as guard_test_3, repeaters on single   0
               loads (committed)
=============  =====================================  ==========================

Copies at the middle of their halves lengthened their input nets, and the
splits went up the tree level by level; a quarter of the way keeps the
input nets short.

10. Balance at SS and FF, and gate taps
=======================================

Top_tree_8 (commit 0fde236, views of mapbank_j, run top_l's clock tree
stage) balanced the copies at SS alone and stopped at +11.5 ps at SS and
+19.5 ps at FF. The balance now takes the mean of the two offsets
(commit 811ef6a): top_tree_9 stopped at -11.9 ps at SS and +5.3 ps at FF.

Flat timing of top_tree_8 (checks_13, func SS) put two dispatch gates'
registers 87 ps after the mean: once at the middle of their buffers, the
gates were out of the 80 um reach of their taps and of every buffer above
them, so they kept their taps. Letting every gate choose among all
buffers of clk's ungated tree within 80 um (top_tree_10) did not settle:
80 of 112 gates still moved in the eighth pass, and the stage was stopped.
Top_tree_11 (commit 8db46f7) lets only a gate whose tap is out of reach
choose among nearby buffers (two gates), and each gate move at most twice;
it settled in six passes.

Flat timing of top_tree_11 (checks_14, placement estimate at the top,
mapbank_j extracted, clocks propagated), worst distance of a boundary
register from its copy's mean:

========  ==========  ==========
Copy      func SS     func FF
========  ==========  ==========
u_part0   36.8        19.2
u_part1   27.6        19.4
u_part2   34.8        22.5
u_part3   38.6        24.8
u_part4   62.1        39.7
u_part5   31.3        23.6
u_part6   41.0        29.3
u_part7   39.8        23.6
========  ==========  ==========

Seven of eight copies are within 47 ps at SS, and all eight at FF. In
``u_part4`` the 288 ``g_result[].stored`` registers of one station, behind
four result gates, come 43 to 62 ps after the mean. No clock pin of
either level is over 60 ps at SS or FF: the top's worst is 44.4 ps and
the partition's 46.0 ps. Setup and hold in these sessions are not
judged, since the top is not yet repaired at this point of the stage.

Top_tree_11's own clock tree stage then ran on to global route (run
top_l, commit 8db46f7 for the tree and 0c9a26c for global route): 4,794
hold buffers at the clock tree stage; at global route no overflow, setup
-14.9 ps at SS on 2 paths and hold +3.3 ps at FF, the register arrivals
798 to 965 ps at SS (skew 166.4 ps). The worst setup path runs from the
input ``llr_ready`` (613 ps of external delay after the clock's 873 ps) to
``u_output_skid.llr_valid``, whose clock comes at 703 ps on the output
stage's own run. Top_l was stopped before its detailed route, which would
have run beside the partition's ECO (memory).

After top_tree_11, 29 of 112 gates still had their registers more than
30 ps from the mean, since the buffers above a tap step in levels of 20 to
25 ps and the first passes choose only among them. A last pass lets those
gates take any buffer of clk's ungated tree within 80 um, once each
(commit acb3713). A 15 ps window with no limit on moves did not settle
(top_tree_12: about 50 of 54 gates moved in each of three passes).
Top_tree_13 (tree-only probe on top_l's placement) moved 28, 2 and 0 gates
in its three passes. Flat timing of it (checks_15, as checks_14):

========  ==========  ==========
Copy      func SS     func FF
========  ==========  ==========
u_part0   26.9        19.3
u_part1   27.6        19.9
u_part2   35.2        25.0
u_part3   44.7        27.2
u_part4   34.4        22.6
u_part5   33.3        24.1
u_part6   38.0        28.8
u_part7   37.3        25.1
========  ==========  ==========

All eight copies are within 47 ps at SS and at FF, and no clock pin of
either level is over 60 ps at either corner (top 45.0 ps at SS). These
are placement estimates at the top with the partition of run mapbank_j;
nothing here is routed at the top.

The same code on a placement of its own (the clean build of the top,
run clean_s13_top at commit 96551f9) does less well. Flat timing of its
tree (checks_16, func SS, as checks_15) puts 6 of 8 copies within 47 ps,
``u_part3`` at 52.1 ps and ``u_part7`` at 66.5 ps, and 11 clock pins over
60 ps, up to 92.8 ps. All 11 are on the net of the output stage's skid
gate: the guard splits a buffer by adding a copy on its input net, and
when that net is a gate's output no step sizes or splits it, so the
copies of the gate's own buffers loaded it further. Its clock tree stage
ends with setup at -123.0 ps at SS on the input ``llr_ready`` into the
output stage, whose control registers are clocked at 748.6 ps against the
863.7 ps mean.

11. Output stage, wide gates and far gates
==========================================

Three causes were read on the clean build's placement (clean_s13_top) with
tree-only probes, each the clock tree stage's script cut where it writes
5_cts_tree.

* The output branch took its stage count from a two-stage branch, whose
  last stage drives the wire to the registers (45.8 ps). Added stages
  stand beside the registers and take about 23 ps each, so nine stages
  left the control registers 115 to 160 ps before the mean. The branch now
  adds stages at its end until the registers are nearest the mean
  (top_tree_14: 869.1 ps against 864.6 ps at SS).
* The skid gate's 156 registers span 123 x 21 um. The gate (ICGx8DC, at
  most 92 fF on its output) drove four BUFx24 and the guard's six copies
  over that span. A gate whose buffers span more than 60 um now drives
  them through stems a quarter of the way from the middle of its buffers
  towards each run, and the guard lists any gate net over 45 ps. Stems at
  the middle of their runs still read 54.0 ps (top_tree_14). Near the gate
  their inputs read 27.1 ps at most in flat timing (checks_19), where the
  gate's loads read up to 92.8 ps in checks_16.
* The placer put ``u_output_skid.llr_valid`` and ``in_ready`` 140 to 170 um
  west of the ``llr_ready`` port, between it and the stations, and the
  port's path missed setup by 85 ps at SS after the tree with the
  registers at the mean (top_tree_15). The repair stage now moves them and
  the 5 cells between the port and them 15 um inside the port.

The output gates take their taps, the guard sizes and splits their trees,
and the gates take their taps again. With the taps taken only before the
guard, the out gate's registers ended 41 ps after the mean (top_tree_14).
The guard skips the trunk's end buffer, which the partition branch's
balance counts on: run before the taps, with the gates still on the
output run, it split the run up to that buffer (top_tree_15).

On the new placement (commit 9ce1658) the clean build's clock tree stage
ends with the control registers at 841.7 ps, the out gate's registers at
857.9 ps and the skid gate's at 861.8 ps against the 849.4 ps mean at SS,
and with setup at +3.7 ps at SS after repair, where the same stage had
-123.0 ps on 96551f9. Hold at FF is -12.5 ps on ``llr_ready`` into
``llr_valid``, which the hold repair left (RSZ-0064).

Flat timing of the trees (func SS, placement estimate at the top,
partition of mapbank_j extracted) gave the boundary window below.

==============  ==========  ========================  =================
Run             Flat run    Worst copy (ps)           Clock pins > 60 ps
==============  ==========  ========================  =================
top_tree_15     checks_17   66.4 (u_part7)            0
top_tree_17     checks_18   70.0 (u_part3)            0
top_tree_19     checks_19   49.1 (u_part1)            0
==============  ==========  ========================  =================

The late registers of checks_17 were those of station 7's dispatch gate,
67 ps after the mean. Its buffers stood 160 um east of the tree's third
level, 4 levels of about 43 ps below it, and no buffer within the 80 um
reach was early enough. After the far passes, such a gate now takes a run
of branch buffers from the ungated buffer whose estimated arrival (30 ps a
stage) comes nearest its tap without passing it. A late run is built again
on its measured stage delay, and pad stages bring early ones to the mean.
Top_tree_17 chose on either side of the tap and left 4 of 25 fed gates 50
to 57 ps from the mean; top_tree_19 fed 24 gates and left none outside
30 ps. In checks_19, 7 of 8 copies are within 47 ps at SS; ``u_part1`` is
at 49.1 ps, from one result register at the top. The top's side sits about
20 ps after the partitions' side on five copies. At FF all 8 copies are
within 30 ps (worst 29.8 ps). A 20 ps gate window fed 34 gates but let the
ungated registers spread from 747 ps, and left 2 copies outside (top_tree_20,
checks_20: 53.7 and 49.5 ps), so the window stays at 30 ps.

The clean build on 9ce1658 (clean_s14_top, a tree without the gate runs)
went on to global route in 71 min with no overflow: setup -9.9 ps at SS on
3 station paths, hold -10.6 ps at FF on ``llr_ready`` into ``llr_valid``.
There the partitions' clock pins came 43 ps before the register mean at
SS (840.8 against 884.2 ps), where they were 21 ps before it after the
clock tree stage, so the balance made on placement estimates does not
hold on the routed wires.

The pclk registers spread 135 ps at SS on the clean build because one
register, ``u_apb.pslverr``, stands at its port on the south edge, 180 um
from pclk's tree, behind four repeaters (456 ps against the 325 ps mean).
Its paths have over 900 ps of slack at pclk's 4 ns period, so it is left.

12. Not done
============

* No top layout with these trees is routed, so the window and the clock
  edges are read on placement estimates at the top only.
* One copy stays outside the window at SS on the clean placement
  (``u_part1``, 49.1 ps, checks_19), and the copies' balance moves by
  about 22 ps at SS from the clock tree stage to global route
  (clean_s14_top).
* Hold at FF on ``llr_ready`` into the output stage's control registers is
  missed by 10.6 ps at global route, since the hold repair stops at the
  setup margin of that input (clean_s14_top).
* The top's register arrivals spread 118.5 ps at SS after the clean
  build's clock tree stage and 127.4 ps at global route.
