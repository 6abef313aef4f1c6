.. ===========================================================================
.. top_grt_3.rst : top on the partition of mapbank_route_5, to global route
.. ===========================================================================

=============================================================================
Run top_grt_3: the top on the partition of run mapbank_route_5, to global route
=============================================================================

1. Run
======

The partition's abstract changed with its denser grid (run mapbank_route_5:
the obstruction rectangles moved by up to 0.1 um), so the top was laid out
again from its floorplan on that run's views, in a build folder of its own.

* Synthesis is that of run top_route_3 (results/1_synth.v of 25 December,
  11:45). No RTL file has changed since (RTL freeze at 34ffc39), and commit
  a496037 changed the SDC's scan_in exceptions, which synthesis does not
  read.
* Floorplan to placement: flow of commit 20d5110, 14 threads (run
  top_place_8 in runs/runs.csv).
* Clock tree and global route: flow of commit e6fc57c, 8 threads. The
  clock tree stage gives the output stage's valid and ready registers a
  branch of their own (section 3).

2. Results
==========

The stages' own reports (slow corner for setup, fast for hold; placement
with ideal clocks and placement parasitics, the later stages with propagated
clocks)::

    stage        setup_ps  failing  hold_ps  failing  cells   cell_area_um2
    4_place           9.4        0    -45.2     1086  47537   7442.1
    5_cts           -27.2        1     -2.8        2  55918   8295.5
    6_grt           -50.2        3      9.3        0  56611   8362.3

The three setup misses after global route all start at the llr_ready port:
the output stage's clock gate enable (``u_output_skid.u_out_gate.u_icg``,
-50.2 ps), ``llr_valid`` (-15.7 ps) and ``in_ready`` (-1.6 ps). Every
other path meets 943 ps at SS and every hold check at FF; run top_grt_2
read -70.5 ps (scan_in paths, timed in func before commit a496037) and
hold -36.9 ps at FF on llr_ready.

Global route, ``overflow after grt_timing: 0``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1746647        403518           23.10%             0 /  0 /  0
    M3             3042044        473919           15.58%             0 /  0 /  0
    M4             3393805        604651           17.82%             0 /  0 /  0
    M5             3694431        285801            7.74%             0 /  0 /  0
    M6             2625627        217668            8.29%             0 /  0 /  0
    M7             2380146         52779            2.22%             0 /  0 /  0
    Total         16882700       2038336           12.07%             0 /  0 /  0

Clock arrival after the clock tree stage (``5_cts.clock.txt``; late
arrival of the rising edge, partitions with their views' insertion delay)::

    clock  sinks      corner  count    min_ps   mean_ps    max_ps   skew_ps
    clk    partition  fast        8     496.5     508.0     523.2      26.6
    clk    partition  slow        8     744.5     764.8     780.6      36.1
    clk    register   fast     9309     477.3     505.4     564.3      87.0
    clk    register   slow     9309     750.9     797.3     865.2     114.3
    pclk   register   fast      248     162.5     164.0     168.2       5.7
    pclk   register   slow      248     250.9     252.9     258.6       7.7

3. The output stage's clock
===========================

Run probe_clk_1 read the late clock arrival of every register at both
corners on top_grt_2's global route (runs/top_route_3.rst, section 4, has
the same database). It corrects that section's reading: with the
derates left out, the output stage's two ungated registers are not early
at SS but late at both corners, and the latest registers of the design::

    register                   SS from mean   FF from mean
    u_output_skid.in_ready        +73.4 ps       +60.8 ps
    u_output_skid.llr_valid       +58.0 ps       +46.5 ps
    u_output_skid.llr_data         -4 to -2 ps     -3 to 0 ps
    (9,309 registers of clk: mean 829.1 ps at SS, 526.8 ps at FF)

Gated (4,960) and ungated (4,349) registers have the same mean at both
corners, and the arrival of no register departs from the mean at FF by
more than 15 ps beyond what its departure at SS predicts. The miss of
section 4 of runs/top_route_3.rst is therefore the two registers' own
lateness plus the 5% derates, which count in opposite directions on the
reference's and the registers' clock paths below the clock port.

The clock tree stage now clocks the two registers through a chain of
BUFx12 cells from the clock pin of the output stage's clock gates, with as
many stages as bring them nearest the mean at SS (``flow/top/output_branch.tcl``).
On run top_route_3's tree (run probe_branch_1) three stages put them 7 ps
before the mean at SS and 5 ps after it at FF. In this run's clock tree
stage five stages put them at 794.9 ps against a mean of 801.5 ps at SS and
510.5 ps against 507.8 ps at FF; hold repair then left -2.8 ps at in_ready
(setup +15.4 ps), where run top_grt_2 left -15.9 ps.

After global route the register mean moved later (819.2 ps at SS, from
797.3 ps), while the chain of cells did not, which brought back the setup
misses on llr_valid and in_ready. The clock gate's enable misses for
another reason: the gate is clocked by the gate and its three levels of
buffers (114 ps at SS) ahead of its registers, and its RVT setup time is
67 ps.

4. Follow-up in the flow
========================

Commit 28ff1b9 gives each output-stage clock gate one level of BUFx24 over
its registers (158 per gate, within about 7 x 20 um) and moves the gate down
the output branch to the stage that brings its registers to the mean; the
ECO stage does this on a tree built before it, and adds branch stages when
the control registers arrive early on routed parasitics. On this run's
databases (runs probe_gates_1 and probe_gates_2; placement parasitics at the
clock tree stage, global-route parasitics after global route, with the new
nets unestimated):

* clock tree stage: the gate enable goes from -35.6 ps to +43.7 ps at SS;
  the gated registers sit 6.3 ps after the mean at SS and 7.6 ps at FF;
  the new leaf buffers' slew is 27 to 32 ps.
* global route: the enable reads +46.3 ps; one stage added at the end of
  the branch brings the control registers from 35.9 ps to 14.4 ps before
  the mean at SS; their setup then reads -9.4 ps (in_ready) and -23.5 ps
  (llr_valid) with the hold buffers that global route's repair had put on
  llr_ready, which the ECO's setup repair may take out again.

* clock tree stage run in full (run top_cts_test_1, 1 thread, on this
  run's placement in a folder of its own): the gates move to the branch's
  second stage; control registers 795.7 ps and gated registers 805.4 ps
  against a mean of 802.5 ps at SS (507.7 and 514.2 ps against 508.5 ps
  at FF); the stage ends with setup +3.5 ps at SS and hold +2.3 ps at FF
  and no failing endpoint, where this run's clock tree stage read -27.2
  and -2.8 ps.

The detailed route of this run (run top_route_4) started from this run's
global route, before commit 28ff1b9; the ECO stage applies the change.

5. Congestion map
=================

``runs/top_congestion.png`` (``flow/top/congestion_png.py`` on this run's
global route, 1.5 um a pixel) shows each gcell's usage against its derated
capacity: ``0 gcells over capacity`` of 1154 x 1154. The crossbar at the
die's centre is still the fullest area, as in ``runs/top_congestion_2.png``
of run top_grt_2.
