.. ===========================================================================
.. integration.rst : integration datasheet of Heerlen-SDM
.. ===========================================================================

====================================
Heerlen-SDM integration datasheet
====================================

1. Description
==============

Heerlen-SDM is handed to chip integration as one hard macro, the top level
``sdm_top`` (658.26 um square), which holds eight placed copies of one
hardened partition, ``sdm_mapbank`` (153.0 x 252.0 um, instances
``u_part0`` to ``u_part7``). Both levels are routed in ASAP7. The ports,
handshakes and registers are specified in doc/interface.rst and the
function in doc/specification.rst.

The design is not signed off. The open items are listed with their
figures in section 11, and every figure names the run that measured it.

The repository state of this hand-off is commit 1367214 on main. The views
are built by ``make handoff`` from the databases of the runs in the
following table, each recorded in runs/ under its name.

=========================  ===================  =========  =====================================
Item                       Run                  Commit     Note
=========================  ===================  =========  =====================================
Partition layout and GDS   mapbank_route_5      f682a28    M5 straps at 2.7 um (commit 19982e5)
Partition timing views     views_derate_1       54c9945    on the layout of mapbank_route_5
Partition sign-off         signoff_mapbank_3    7a1ab8c    SIGNOFF PASS
Top layout and GDS         top_finish_4         e8b5978    through top_route_5, top_eco_7 and
                                                           top_fix_1
Top sign-off               signoff_top_7        3a13e84    SIGNOFF FAIL, section 11
Flat timing and targets    checks_8             3a13e84    both levels extracted
Clock slew, scan shift     checks_9             f262755    the sessions of checks_8 again
=========================  ===================  =========  =====================================

The flow on main has changed since these layouts were made. Commits
fa20ee1 to 3b4fdd9 rebuild both clock trees, add clock slew limits to both
SDCs and change the top's fix stage, and the layouts are being rebuilt with
them. A ``make`` on main therefore does not rebuild the layout described
here, and later runs will replace the figures of this document.

2. Hand-off views
=================

2.1 Contents
------------

``make handoff`` copies or writes every view into ``build/handoff/``, one
folder a level, and ``build/handoff/FILES.txt`` lists each file with its
size, its source and the script that wrote it. Every input is a final
database or report of the build folder, and each can be named on the
command line (``HANDOFF_PART_ODB``, ``HANDOFF_TOP_ODB``, ``HANDOFF_FLAT`` and
the others in flow/handoff.mk). A missing input stops the hand-off, and
nothing is rebuilt. The views are listed in the following table.

=====================================  ==================================================
File                                   Use
=====================================  ==================================================
``sdm_mapbank.gds``, ``sdm_top.gds``   layout, the top's with the partition merged in
``*_gds_check.txt``                    every master of the database has a cell in the GDS
``sdm_mapbank.lef``                    abstract of the partition for placement and routing
``sdm_mapbank_<corner>.lib``           partition timing view at SS, TT and FF
``sdm_mapbank_<corner>_early.lib``     the same view for min delays only
``sdm_mapbank_clock_insertion.txt``    insertion delay that the top's tree balances to
``<level>.v``                          netlist as routed, without supply pins
``<level>_power.v``                    the same netlist with ``VDD`` and ``VSS``
``<level>.spef``                       extracted parasitics of the level
``<level>_func.sdc``, ``_shift.sdc``   constraints of each mode as read on the database
``sdm_mapbank_port_budgets.txt``       partition budgets against each copy's delays
``sdm_top/timing/flat_*.rpt``          flat timing of both levels
``<level>_scan_chains.txt``            scan chains traced through the netlist
``<level>_ir.txt``                     supply feed points and static IR drop
=====================================  ==================================================

2.2 GDS
-------

The top's stream holds the partition's stream as cell ``sdm_mapbank``, and
the GDS check confirms that this cell has the same outline, instances and
shapes as the partition's own GDS. The kit has no layout of the SRAM
``fakeram_256x64``, so its cell is undefined in both streams, and the
SRAM's own layout must be merged in at integration. The GDS check fails on
any other missing or empty cell. Sign-off traced LVS to the SRAM's LEF
pins, and its DRC deck ran on a sample of 872 of the die's 4,356 windows
(run signoff_top_7).

2.3 Abstract
------------

``sdm_mapbank.lef`` is a ``CLASS BLOCK`` of 153 by 252 um with 485 signal
pins on M5, the supply pins ``VDD`` and ``VSS`` on M6, and obstructions over
the routed area. The same abstract serves every orientation of section
6.3. The top's own abstract is not part of the hand-off. Its outline,
pins and supply are given in section 6.

2.4 Liberty
-----------

Each corner has a timing view of the partition written from the routed
layout, which the top reads as the cell ``sdm_mapbank``. The views carry no
port driver and no load, so the top's own drivers and loads apply. Each
output has
one clk-to-output arc, built from the latest arrival at the pin. The early
copy ``sdm_mapbank_<corner>_early.lib`` moves each of those arcs earlier by
the pin's latest less its earliest arrival, by 15.0 to 36.6 ps at SS and
8.4 to 21.0 ps at FF (runs views_early_2 and views_derate_1). It must be
read for min delays only, beside the view, as in the following example for
the slow corner::

    read_liberty -corner slow     sdm_mapbank_slow.lib
    read_liberty -corner slow -min sdm_mapbank_slow_early.lib

A top read with the view alone takes the latest arc for hold too, and reads
hold as met where flat timing fails (runs/views_early.rst, section 3).

The inputs' setup and hold checks include the partition's own derates, so
the integrator's derates apply only to paths outside the partition. On run
views_derate_1 this raised the hold checks by 18.1 to 28.4 ps at SS and
11.3 to 16.3 ps at FF, and the setup checks by 13.2 to 27.8 ps at SS and
7.9 to 15.9 ps at FF.

The committed views were written with a step on ``clk``, where the top's
tree of run top_grt_4 delivered an edge of about 23 ps at SS. Their clk-to-output arcs are
therefore about 10 ps early at SS (runs/views_early.rst, section 3), and a
15 to 30 ps edge raises the hold requirement of ``lke_entry[7]`` by 3.7 to
6.1 ps at FF (probe clk_slew_1). The views stage of main reads the
partition SDC's 30 ps edge on ``clk``.

The view's ``max_clock_tree_path`` is the latest register, 353.8 ps rise
and 371.2 ps fall at SS on the layout of run mapbank_route_5, and a clock
tree builder that balances to it starts every copy about 66 ps early at SS
(runs/top_grt_4.rst). The tree must be balanced to the insertion delay of
section 4.2 instead.

2.5 Netlists
------------

Both netlists of each level are written from the final database with scan
flops stitched. Taps, fillers, end caps and antenna cells have no function
and no Liberty cell, so both netlists leave them out. The top's netlist
instantiates ``sdm_mapbank`` as a module, so gate-level work reads both
levels' netlists together. ``<level>_power.v`` adds the ``VDD`` and
``VSS`` pins for power-aware simulation and LVS.

2.6 SPEF
--------

The kit has one extraction rule set, so one SPEF a level serves SS, TT and
FF. The top's SPEF stops at the partition pins. For flat timing each
copy's half of every boundary net must be joined to the top's, which
``flow/checks/merge_spef.py`` does, because OpenSTA keeps one network for
each flat net and ``read_spef -path`` dropped the partition's wire behind
each pin (up to 31 fF, runs/checks_4.rst).

2.7 SDC
-------

The source constraints are ``flow/sdc/sdm_top.sdc`` and
``flow/sdc/sdm_mapbank.sdc``, with ``sdm_mapbank_shift.sdc`` added in mode
``shift``. Each selects its mode by ``SIGNOFF_MODE`` (``func`` or ``shift``).
The hand-off's SDC files are those constraints as read on the final
database with propagated clocks and written again by ``write_sdc``. Every
port delay counts from the mean clock arrival at the level's port
registers, and is written with ``-reference_pin`` on the register nearest
that mean at every corner. The written files therefore hold for the
handed-off netlist only, and a new netlist needs the source SDC.

In ``shift``, ``scan_en`` and ``test_mode`` are timed at their port budgets
and are not held at 1 by case analysis, because OpenSTA passes no rising
edge through a clock gate whose SE is held at 1. ``make handoff`` reads each
written file back on its database and stops on a register without a rising
clock arrival.

The partition's timing views (section 2.4) are written in ``func``, where
``scan_en`` and ``test_mode`` are held at 0, so they have no check on those
two pins. A top timed with the views therefore does not judge the paths
from its test controls to the partition pins in ``shift``; flat timing
(section 2.9) and the port budget table (section 2.8) do. ``scan_in`` has
setup and hold checks in the views and ``scan_out`` a clock arc.

2.8 Port budgets
----------------

``sdm_mapbank_port_budgets.txt`` gives in its section 1 the share of the
period that each pin group of the partition leaves outside, with the delay
that the SDC sets, in both modes. Its section 2 gives the worst top-side
delay of each pin group at each of the eight copies from flat timing, the
latest against the budget and the earliest against 0 ps, at SS and FF in
both modes. A delay outside its budget is marked ``*``.

2.9 Flat timing
---------------

``flat_timing.rpt`` summarizes setup and hold of the four flat sessions
(``func`` and ``shift`` at SS and FF), with both levels as netlists, the
joined SPEF, propagated clocks and 5% OCV. TT is not timed flat.
``flat_<mode>_<corner>.rpt`` holds each session's worst endpoints and worst
setup and hold paths.

2.10 Scan chain table
---------------------

``<level>_scan_chains.txt`` traces each chain from its ``scan_in`` port
through the netlist to its ``scan_out`` port and gives its length, clock,
the partition chain that it passes through, and whether it delivers the
complement of what it was given. Chain 0 of the top delivers the
complement (run checks_3).

2.11 IR file
------------

``<level>_ir.txt`` lists the feed points at which the level's sign-off run
held each supply ideal, in the level's own coordinates, with the static
drop that the run measured on the same database.

3. Corners
==========

The block is timed at three corners with 5% on-chip variation (derates
0.95 early and 1.05 late) on cells and nets, and a further 10% on the
SRAMs, whose Liberty is typical only. Figures that include an SRAM, and
every figure of the top that rests on the partition's views, are therefore
estimates. The corners are listed in the following table.

======  =======================  ==============  =========================================
Corner  Partition view           Conditions      Use
======  =======================  ==============  =========================================
SS      ``sdm_mapbank_slow``     0.63 V, 100 C   setup, hold, slew, clock tree
TT      ``sdm_mapbank_typical``  0.70 V, 25 C    power and static IR drop on the workload
FF      ``sdm_mapbank_fast``     0.77 V, 0 C     hold
======  =======================  ==============  =========================================

4. Clocks
=========

4.1 Clocks and modes
--------------------

The block has two clocks, which have no phase relation and must not be
timed together. The SDCs bound each crossing to one core period for
skew and leave its hold unchecked, since every crossing passes a two-stage
synchronizer. The clocks are listed in the following table.

========  ==============  ===============  ========================================
Clock     ``func``        ``shift``        Reaches
========  ==============  ===============  ========================================
``clk``   943 ps          10 ns            the spine and every partition copy
``pclk``  4 ns            10 ns            the APB slave only
========  ==============  ===============  ========================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in
both modes. Both SDCs limit the slew to 60 ps on every pin of each clock
tree, and the top's SDC limits it to 320 ps on every pin.

4.2 Insertion and skew at the partition boundary
------------------------------------------------

A partition spends at most 40% of the period (377 ps) between a pin and
its port register, and the top has 60% (566 ps) from its station to the
pin. Both levels count their budgets from the mean clock arrival at their
own port registers, so any offset between the two means is taken from the
budgets. The project holds the port registers on both sides of each
boundary within the larger of 5% of the period and 30 ps of their mean,
which is 47 ps at 943 ps.

The views stage writes the partition's insertion delay beside each corner's
Liberty, as ``sdm_mapbank_<corner>.insertion``, and the hand-off collects
the three in ``sdm_mapbank_clock_insertion.txt``. On the committed views
(run views_derate_1) it is the mean clock arrival of all registers, as
given in the following table.

======  ===========  ================
Corner  Insertion    Run
======  ===========  ================
SS      296.0 ps     views_derate_1
TT      228.8 ps     views_derate_1
FF      191.1 ps     views_derate_1
======  ===========  ================

The views stage on main takes the mean of the port registers instead,
since only they face the top's stations, and writes their count and spread
beside it as ``sdm_mapbank_<corner>.port_registers``. On the layout of run
mapbank_route_5 with a 30 ps edge on ``clk`` that is 313.6 ps at SS over
460 port registers, which lie from 25.5 ps before to 19.1 ps after the
mean (commit 5cbe965, no run record). The hand-off copies the
``.insertion`` files only.

The partition's SDC gives ``clk`` a 30 ps edge at every corner, since the
top drives each copy's pin from a buffer beside it. A slower edge only
raises the hold checks of the views. On the committed layout the clock
port buffers of ``u_part0`` and ``u_part1`` see 104.2 and 66.4 ps at SS,
and the other six copies 17 to 31 ps (run checks_9).

The top's tree of the committed layout balanced each copy's ``clk`` pin
plus the partition's register mean against the top's own registers. At
global route the partitions' registers were 31.1 ps before the top's at SS
and 4.5 ps after at FF (run top_grt_4). On the routed layout the flat
sessions put the top's stations and the partitions' port registers as in
the following table, with the worst copy against the 47 ps window (run
checks_8).

======  ==============  ==================  ==================  =========
Corner  Top stations    Partition side      Worst from mean     Copy
======  ==============  ==================  ==================  =========
SS      635 to 656 ps   631 to 693 ps       71.2 ps             u_part3
FF      403 to 422 ps   425 to 468 ps       52.9 ps             u_part3
======  ==============  ==================  ==================  =========

The top's clock tree on main (``flow/top/clock_tree.tcl``) is built as
follows, and has no recorded run yet:

* A trunk of tree buffers runs from a buffer at the ``clk`` port on the
  south edge up the feed channel to the spine's centre.
* The register tree is built below the trunk's end with the partitions'
  pins off the net. Each clock gate is then moved up the tree to the
  buffer whose arrival plus the gate's own delay comes nearest the
  register mean at SS, in passes until no gate moves.
* An H-tree branch of BUFx16f stages, at most 100 um apart, runs from the
  trunk's end to a point on each spine edge, to the middle of each pair of
  copies, and to a buffer beside each ``clk`` pin, so every copy sees the
  same length and loads.
* Stages of BUFx12 are added at the root of whichever side is early, the
  register tree or the branch, until the copies' port registers (pin
  arrival plus the derated ``.insertion``) meet the top's register mean at
  SS. The stage then reports each copy's offset and edge at SS and FF.

4.3 Clock slew
--------------

The project's own check reads the slew at every pin of both trees on the
flat sessions and holds it to each level's SDC limit of 60 ps. On the
committed layout 302 pins are over the limit (run checks_9). The top's
leaf buffer inputs reach 141.4 ps at SS and 142.7 ps at FF, the outputs of
the partitions' SRAM clock gates 68.5 to 70.6 ps at SS, and the clock port
buffer of ``u_part0`` 104.2 ps.

5. Resets
=========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous and active low at the pins, and each is taken into its domain
by a two-stage synchronizer that synchronizes assertion as well as release,
so every port changes only on an edge of its own clock. The top forwards
the core reset to each partition through one register in the spine, and
the partition registers it at its ``rst_n`` pin, which is timed like data.
The SDC bounds each reset's path to its synchronizer by one period of its
clock and does not check its hold. The minimum low times are given in the
following table, with both clocks running.

===========  =================  ============================================
Reset        Minimum low time   Cleared
===========  =================  ============================================
``rst_n``    8 ``clk`` cycles   spine and partitions, map initialized again
``presetn``  4 ``pclk`` cycles  APB slave, core keeps running
===========  =================  ============================================

After ``rst_n`` rises the banks initialize their map for 4,096 ``clk``
cycles, and ``cell_ready`` stays low until they are done. Software can
poll ``STATUS.CORE_READY``. The effect of each reset alone is given in the
specification, section 2.3.

6. Physical interface
=====================

6.1 Partition
-------------

The partition is 153.0 um wide and 252.0 um tall. Its 485 signal pins lie
on the north edge on M5, 0.144 um apart, from x = 66.8 to 150.9 um, grouped
by interface from west to east (specification, section 12.1). M5's tracks
map onto themselves when the outline is mirrored, so every mirrored copy
keeps its pins on track. Signals route on M2 to M6 inside the partition.
The supply pins are the M6 straps (0.288 um, 5.4 um pitch) over the whole
partition, SRAMs included.

6.2 Top
-------

The die is 658.26 um square. Four partitions and three 12 um channels make
a row, two rows stand around a spine 144.26 um tall, and the channels
between copies hold only repair buffers. The top routes signals on M2 to
M7, and only M7 crosses a partition. The top's pins are on the edges and
layers of the following table (layout of run top_finish_4).

===========  ===============================================  ==============
Edge         Ports                                            Layer
===========  ===============================================  ==============
west         ``cell_*``, ``pilot_*``, within the spine         M4
east         ``llr_*``, within the spine                       M4
south        APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``,   M5, eight
             ``scan_*``, ``test_mode``, in the channel         ``scan_in``
             between ``u_part1`` and ``u_part2``               pins on M7
===========  ===============================================  ==============

6.3 Orientations
----------------

The copies take the four orientations that mirror the outline, and none
is rotated by 90 degrees, so that every pin edge faces the spine and the
pins lean toward the die's vertical centre line. The orientations are
listed in the following table.

==========================  ===========  ==============  ========================
Instances                   Orientation  Row             Pin edge
==========================  ===========  ==============  ========================
``u_part0``, ``u_part1``    N (R0)       south           north, toward the east
``u_part2``, ``u_part3``    FN (MY)      south           north, toward the west
``u_part4``, ``u_part5``    FS (MX)      north           south, toward the east
``u_part6``, ``u_part7``    S (R180)     north           south, toward the west
==========================  ===========  ==============  ========================

7. Power
========

7.1 Connection
--------------

The top is fed from a bump array of 50 um pitch for each rail. VDD bumps
stand at (25 + 50i, 25 + 50j) um and VSS bumps 25 um off in x and in y.
Each bump is a 16 um pad, and its feed points are the M9 straps of its rail
under the pad. The top's mesh is one strap pair per 10 um on M8 and M9
(1.6 um wide), joined to the rails by 0.544 um M7 straps.

Over each partition the top lays M7 straps of each rail that cross every
M6 strap of that rail, and every crossing is a via stack from the
partition's supply pins to the mesh. These straps take 11% of M7 over the
partitions. ``signoff/sdm_top_power.toml`` holds the top's feed points
(1,014 on VDD and 975 on VSS) and ``signoff/sdm_mapbank_power.toml`` the
partition's (705 a rail on M6, in its own coordinates). Both are written
from the top's power grid by ``make power-sources``.

7.2 IR drop budget
------------------

The drops of the two levels add, so the specification's 3% a rail is
shared out as 0.5% inside a partition and 2.5% on the top's grid. Each is
the static drop at TT on the activity of the sustained workload. The SRAMs'
power comes from their typical Liberty only, so these are estimates. The
measured drops are given in the following table.

=========  ======  ===========  ===========  ==========  ===================
Level      Limit   VDD          VSS          Power       Run
=========  ======  ===========  ===========  ==========  ===================
Partition  0.5%    0.28%        0.26%        30.13 mW    signoff_mapbank_3
Top        2.5%    1.01%        0.98%        263.1 mW    signoff_top_7
Sum        3%      1.29%        1.24%
=========  ======  ===========  ===========  ==========  ===================

8. Test
=======

Full scan uses SDFH flip-flops stitched by location. Each partition has
two chains of 4,214 flops on ``clk``. The top has 17 chains. Chains 0 to 15
run on ``clk``. Chain ``2n`` or ``2n+1`` enters its partition chain of
``u_partn`` straight from its ``scan_in`` port and then passes 581 or 582
of the spine's flops, 4,795 or 4,796 flops in all (run checks_3). Chain 16
holds the 244 ``pclk`` flops. Chains never mix clocks and never end on a
synchronizer's first stage. Every chain of both final netlists shifts in
simulation (run checks_9).

The test controls take the values of the following table in each mode.

=============  ========  =========  ===============================================
Port           ``func``  ``shift``  Effect
=============  ========  =========  ===============================================
``scan_en``    0         1          scan flops take SI, clock gates pass the clock
``test_mode``  0         1          clock gates pass the clock
=============  ========  =========  ===============================================

Each clock gate's test enable is ``scan_en`` or ``test_mode``. Each
``scan_out`` leaves through an AND gate with ``scan_en`` beside its pin, so
the scan outputs stay low in ``func``. In ``shift`` both clocks run at
100 MHz. In ``func`` the setup of ``scan_in[0]`` to ``scan_in[15]`` is not
timed, since they reach only the partitions' ``scan_in`` pins, which the
partition's function leaves unread. Their hold is timed in both modes.

9. Port budgets of the top
==========================

Every input and output delay of the top counts from the mean clock arrival
at its port registers, with a minimum of 0 ps. The SDC drives each input
with a BUFx4 and loads each output with 5 fF. The maximum delays are given
in the following table.

=====================  ===================================  ======  ==========  ===========
Interface              Ports                                Clock   ``func``    ``shift``
=====================  ===================================  ======  ==========  ===========
Cell input             ``cell_valid``, ``cell_data`` in,    clk     424 ps      3,000 ps
                       ``cell_ready`` out
Pilot input            ``pilot_valid``, ``pilot_data`` in   clk     377 ps      3,000 ps
Likelihoods            ``llr_ready`` in, ``llr_valid``,     clk     613 ps      3,000 ps
                       ``llr_data`` out
APB                    every APB port                       pclk    2,000 ps    3,000 ps
Chains 0 to 15         ``scan_in``, ``scan_out``            clk     283 ps      3,000 ps
Chain 16               ``scan_in[16]``, ``scan_out[16]``    pclk    1,200 ps    3,000 ps
Test controls          ``scan_en``, ``test_mode``           both    283 ps and  3,000 ps
                                                                    1,200 ps
=====================  ===================================  ======  ==========  ===========

In ``shift`` every port takes 30% of the 10 ns period. The likelihood
budget leaves the block about 300 ps, because the decoder samples
``llr_data`` in a stage two partitions away. On the committed layout every
path from or to a top port meets these budgets at SS and FF in both modes.
The only paths of the top that fail, in sign-off (run signoff_top_7) and
in flat timing (run checks_8), lie inside the block.

The partition's own budgets are 60% of the period outside on every data
pin (565.8 ps in ``func``), 30% on the test pins in ``func`` and 60% on
them in ``shift`` (6,000 ps), since the top's test ports take 30% and its
route to the south edge comes on top.

10. Software
============

Configuration registers can be written at any time, but a change takes
effect on cells already in flight, so they should be written before
traffic starts. A setting changed while cells are in flight may apply to
some likelihoods of a cell and not to others. A map entry written with
``MAP_CMD`` = 2 is seen by the next lookup once the APB transfer has
completed.

11. Open items
==============

The design is not signed off. The partition passes the sign-off command,
the top fails it, and the project's own scripts fail at both levels. Each
open item is given in the following table with its figure and the run that
measured it. The rows of tb/pending carry the same figures.

===================================  ===============================================  ==================
Item                                 Figure and cause                                 Run
===================================  ===============================================  ==================
Top setup at SS                      -1.7 ps on 2 smoother paths into                 signoff_top_7,
                                     ``u_smoother.step_q[27]`` and ``[26]``, whose    checks_9
                                     cells are all SLVT already
Top slew                             4 pins over 320 ps at SS, worst 354.0 ps at      signoff_top_7
                                     ``feed_pwdata_2023123/A``, the far ends of long
                                     spine wires that the repair did not see, since
                                     the Liberty files limit only the drivers
Flat hold at FF                      -3.2 ps over 20 ``lke_entry`` inputs of          checks_9
                                     ``u_part0`` in both modes, where the top read
                                     +1.6 ps with views that had a step on ``clk``
Boundary clocks                      71.2 ps at SS and 52.9 ps at FF from the mean,   checks_8
                                     against 47 ps, since the committed tree
                                     reached the eight ``clk`` pins 50 ps apart
                                     (run top_finish_4) and balanced them to the
                                     mean of all the partition's registers
Partition port budgets               every copy fails in both modes, the earliest     checks_8
                                     delay down to -52.7 ps (``dsp_cell[42]`` of
                                     ``u_part0`` at FF) and the latest 614.2 ps
                                     against 565.8 ps (``lkq_valid`` of
                                     ``u_part0``), whose port registers are
                                     clocked 52 to 58 ps after the top's stations
Clock slew                           302 pins over 60 ps, section 4.3                 checks_9
SRAM clocks in the partition         two of sixteen 52.9 and 53.3 ps after the        mapbank_route_5
                                     register mean at SS, against the flow's 50 ps,
                                     timed with those arrivals
Hold slack of the sign-off command   times the top by the views without the early     signoff_top_7
                                     copies, so flat timing alone measures the
                                     partitions' earliest paths at the top
Cell counts                          59,179 and 41,125 synthesized against ceilings   llr_units,
                                     of 48,000 and 32,000, inside the sign-off size   top_place_5
                                     bar of 1.5 times the ceilings
===================================  ===============================================  ==================

The partition's sign-off run (signoff_mapbank_3) read the SDC of commit
7a1ab8c, before the 60 ps clock slew limit and the 30 ps edge on ``clk``
were added. The shift SDCs of this hand-off were written from constraints
that held ``scan_en`` and ``test_mode`` at 1, so the registers behind clock
gates have no clock in them (section 2.7). The partition of run mapbank_k2,
built from a clean checkout on the current SDC, shift constraints and
flow, passes sign-off (signoff_mapbank_8, SIGNOFF PASS with 28 checks). It is not in this hand-off yet, since no top is routed on
its views.
