.. ===========================================================================
.. checks_4.rst : flat timing with joined parasitics on the committed top
.. ===========================================================================

=====================================================================
Run checks_4: flat timing with the partitions' wires joined at each pin
=====================================================================

1. Cause
========

Flat timing read the top's SPEF and then the partition's SPEF once under
each instance path (``read_spef -path``). OpenSTA keeps one parasitic
network for each flat net, so a net that crosses a partition pin kept only
the top's half. The partition's half, from its driver to the pin, was lost.
A partition session at SS on the routed partition (probe view_arc_1, script
and log in the probe folder of the build, not in the repository) shows the
size of that half on ``lkr_entry[0]``, the worst path of run checks_3::

    partition session, early     274.42 ^ u_bank.lkr_entry[0]$_DFF_P_/CLK
                                 373.01 v _060219_/Y (INVx2_ASAP7_75t_SL)
                                 465.78 v lkr_entry[0] (out)        92.77 ps of wire
    partition SPEF               *D_NET lkr_entry[0] 0.031126 pF    31.1 fF
    flat session of checks_3     13.70 fF on _060219_/Y, 18.87 ps to the station

Commit 9a7c27d adds ``flow/checks/merge_spef.py``, which writes one SPEF
for the flat session. Every partition net that ends on a pin is joined to
the top's net at the pin's node, and the other nets are copied under each
instance. On these databases 3,712 partition nets are joined to 3,693 top
nets (some top nets reach several partitions). ``make test-merge-spef``
joins a small case and fails on six doctored inputs; it runs in CI.

A first version numbered the joined halves' nodes alike for every instance,
which shorted the halves of a top net that reaches two partitions. On the
inputs of run checks_3 it gave station-to-station hold paths of -53.8 ps
through a clock leaf that feeds two partitions; the test now checks that
each instance's half keeps its own nodes.

2. Run
======

From a clean worktree of commit 9a7c27d, on the top of run top_finish_2
(the committed finish stage) and the partition of run mapbank_route_5,
each given as a hard link that no make rule rebuilds::

    make -j2 check-flat-timing CHECKS_THREADS=4 CHECKS_TOP_ODB=build/lead/top_final.odb \
        CHECKS_PART_ODB=build/lead/mapbank_final.odb
    make check-project check-clock-slew test-checks-flat-timing scan-sim-top (the same databases)

Extraction, the two joins (1.1 GB of SPEF each; one took 68 s in a
trial) and the four flat sessions took 41 minutes beside the sign-off run and a clock
tree stage. ``test-checks-flat-timing`` passed its eight cases on the new
run folder, and ``scan-sim-top`` shifted 17 of 17 chains through the top's
final netlist with the threshold swaps of run top_finish_2.

3. Flat timing (flat_timing.rpt)
================================

The table compares the worst slack of checks_3 (top of run top_finish_1,
parasitics read per instance) with this run (top of run top_finish_2,
joined parasitics). The two tops differ only in threshold swaps.

=====  ======  =====  ===========================  ===========================
Mode   Corner  Check  checks_3 WNS / failing       checks_4 WNS / failing
=====  ======  =====  ===========================  ===========================
func   SS      setup  +0.2 ps / 0                  +0.2 ps / 0
func   SS      hold   -65.9 ps / 325               -36.3 ps / 297
func   FF      hold   -34.5 ps / 121               -14.1 ps / 97
shift  SS      hold   -65.9 ps / 61                -39.7 ps / 45
shift  FF      hold   -34.5 ps / 69                -16.1 ps / 52
=====  ======  =====  ===========================  ===========================

::

    Worst hold endpoints, func SS
          -36.3  clk   pilot_data[27] -> pilot_data_in[27]$_DFF_P_/D
          -35.3  clk   pilot_data[13] -> pilot_data_in[13]$_DFF_P_/D
          -34.7  clk   pilot_data[12] -> pilot_data_in[12]$_DFF_P_/D
    Worst hold endpoints, func FF
          -14.1  clk   pilot_data[13] -> pilot_data_in[13]$_DFF_P_/D
          -13.8  clk   u_part3/u_bank.upd_done$_SDFF_PN0_/QN -> g_station[3].u_bank_station.update_done$_SDFF_PN0_/D
          -12.6  clk   u_part3/u_bank.lkr_entry[57]$_DFF_P_/QN -> g_station[3].u_bank_station.return_entry[57]$_DFF_P_/D

On the inputs of checks_3, the joined parasitics alone took the old worst
path (``lkr_entry[0]`` to ``return_entry[0]``) from -65.9 to -3.2 ps: its
inverter now drives 34.5 fF, and the wire to the station takes 82 ps.

Two kinds of hold miss remain, both from the clock balance between the
levels:

* Inputs (``pilot_data``, ``llr_ready``). Their input delay counts from
  the mean clock arrival of the registers. In the flat session that mean
  takes in the partitions' registers, clocked up to 100 ps before the
  top's (section 4), so every input arrives earlier than in the top's own
  session, where the same paths meet hold at SS (``pilot_data_in[13]``
  +5.7 ps on the inputs of checks_3).
* Partition outputs into the lane stations, -13 to -21 ps at SS. The view
  times a partition output as its driver with the pin's whole wire as one
  lumped load (the view's pin capacitance, 33.9 fF on ``lkr_entry[0]``),
  late-derated, so the top reads the early arc about 30 ps long on that
  pin (on the inputs of checks_3, a session of the top with the views
  reads +33.0 ps on it, the joined flat session -3.2 ps).

4. Project targets (project.rpt)
================================

The report ends ``PROJECT CHECK FAILED: 9 of 42 targets met`` (8 in
checks_3; the SLVT share of the top is 8.3%). The boundary clock rows are
unchanged, since a partition's clock wire is 0.3 fF::

    boundary clock, func SS   insertion top 702..720, partition 630..694, worst 99.7 (u_part3)   within 47 ps of the mean   FAIL
    boundary clock, func FF   insertion top 443..461, partition 423..468, worst 70.0 (u_part3)   within 47 ps of the mean   FAIL

Every port budget row fails in func, as in checks_3. The clock tree change
of commit e8a5c56 addresses the boundary rows (runs/top_grt_4.rst).

5. Not checked
==============

The merged SPEF has been read only from routed databases; a flat run on
placed databases (estimated parasitics) has not been made with it.
