.. ===========================================================================
.. checks_3.rst : the project's own checks on the signed-off partition and
..                the top of run top_finish_1
.. ===========================================================================

=====================================================================
Run checks_3: flat timing and project targets on the current levels
=====================================================================

1. Run
======

From a clean worktree of commit f9e0499 (the worktree of sign-off run
signoff_top_3), on the top of run top_finish_1 and the partition of run
mapbank_route_5, each database given on the command line as a hard link
that no make rule rebuilds::

    make check-flat-timing CHECKS_THREADS=4 CHECKS_TOP_ODB=build/lead/top_final.odb \
        CHECKS_PART_ODB=build/lead/mapbank_final.odb
    make check-project check-clock-slew scan-sim-mapbank scan-sim-top (the same databases)

Both levels' parasitics were extracted from their routed databases, and
clocks propagated. The extraction and the four flat sessions took 50
minutes, beside the sign-off run. An earlier start of the same targets in
another worktree, with the flow's own database paths, began to synthesize
the top again, since a fresh checkout's files are newer than the build's
and those paths have make rules. It was stopped within a minute; it had
rewritten the synthesis stage's intermediate files in the top's build
folder (the RTLIL, clock_period.txt and mem.json) but not its netlist.

2. Flat timing (flat_timing.rpt)
================================

::

    mode   corner  check      WNS ps      TNS ps  failing
    func   SS      setup         0.2         0.0        0
    func   SS      hold        -65.9     -2575.3      325
    func   FF      setup       152.5         0.0        0
    func   FF      hold        -34.5      -603.7      121
    shift  SS      setup      5949.5         0.0        0
    shift  SS      hold        -65.9     -1337.1       61
    shift  FF      setup      6385.4         0.0        0
    shift  FF      hold        -34.5      -568.8       69

    Worst hold endpoints, func SS
          -65.9  clk   u_part3/u_bank.lkr_entry[0]$_DFF_P_/QN -> g_station[3].u_bank_station.return_entry[0]$_DFF_P_/D
          -63.3  clk   u_part3/u_bank.lkr_entry[5]$_DFF_P_/QN -> g_station[3].u_bank_station.return_entry[5]$_DFF_P_/D
          -49.4  clk   pilot_data[13] -> pilot_data_in[13]$_DFF_P_/D
          -45.3  clk   u_part5/u_bank.lkr_entry[5]$_DFF_P_/QN -> g_station[5].u_bank_station.return_entry[5]$_DFF_P_/D
          -44.1  clk   u_part4/u_bank.lkr_entry[0]$_DFF_P_/QN -> g_station[4].u_bank_station.return_entry[0]$_DFF_P_/D

Setup is met everywhere and agrees with the top's own figure (+0.2 ps at
SS, run top_finish_1). The third hold path, from the input port
``pilot_data[13]``, lies wholly at the top; sign-off reads it as met at SS
and -0.9 ps at FF (run signoff_top_3). Its input delay counts from the
mean clock arrival at the port registers (``at_mean_arrival`` in the top's
SDC), which this session computes with the partitions' netlists in place;
the difference is not yet explained. Hold is not: the worst paths run from a
partition's ``lkr_entry`` registers through one inverter to the lane
station's ``return_entry`` registers at the top. In the worst of them, at
SS, the partition's register is clocked at 577.9 ps and the station's at
761.9 ps; at FF, 390.9 and 489.2 ps. Through the partition's Liberty view,
which the top's flow and the sign-off command time with, the same path
meets hold (sign-off's worst hold at SS is positive; section 3 of
runs/signoff_top_3.rst).

3. Project targets (project.rpt)
================================

::

    partition utilization             54.4%    53.0 +/- 5.0%   PASS
    SLVT share, partition             18.6% of 65534   <= 32%   PASS
    SLVT share, top                   8.2% of 56631    <= 32%   PASS
    SLVT share, 8 partitions and top  17.6%            <= 32%   PASS
    die                               658.260 x 658.260 um   square   PASS
    channels                          11.928 .. 11.976 um (6)   11.85 .. 12.00 um   PASS
    boundary clock, func SS    insertion top 702..720, partition 630..694, worst 99.7 (u_part3)   within 47 ps of the mean    FAIL
    boundary clock, func FF    insertion top 443..461, partition 423..468, worst 70.0 (u_part3)   within 47 ps of the mean    FAIL
    boundary clock, shift SS   insertion top 702..733, partition 631..695, worst 114.9 (u_part3)  within 500 ps of the mean   PASS
    boundary clock, shift FF   insertion top 446..472, partition 424..469, worst 73.1 (u_part3)   within 500 ps of the mean   PASS

The report ends ``PROJECT CHECK FAILED: 8 of 42 targets met``. Every port
budget row fails, at both corners and in both modes, most of them on the
minimum side of the partitions' outputs (``lkr_entry`` among the worst).

The boundary clock rows give the cause of the flat hold misses: the
partitions' port registers are clocked 40 to 100 ps before the top's
stations at SS, and up to 70 ps at FF. The top's clock tree balances each
partition's clock pin with the view's ``max_clock_tree_path`` arc (353.8 ps
at SS, 224.4 ps at FF), the latest sink of the partition, SRAM clocks
included; the partition's own run puts its registers' mean at 305.9 ps at
SS and 195.8 ps at FF (signoff_mapbank_3). The views' clock-to-output arcs
(455 to 470 ps at SS for ``lkr_entry[0]``) are longer than the flat path
from the same clock pin, so the top's hold repair does not see the miss.
Probe flat_clk_2 (the flat session of func SS on the same inputs, cut
after the parasitics and followed by ``report_checks -format
full_clock_expanded`` on the worst path; script and log in the probe
folder of the build, not in the repository) splits it::

    297.05 ^ clkbuf_leaf_16_clk/Y (BUFx12_ASAP7_75t_L)              top tree, early
    319.73 ^ u_part3/clk_port_buffer1726/Y (BUFx16f_ASAP7_75t_L)    partition's clock port
    577.94 ^ u_part3/u_bank.lkr_entry[0]$_DFF_P_/CLK                 launch, early
    761.92 ^ g_station[3].u_bank_station.return_entry[0]$_DFF_P_/CLK capture, late
                              -13.62  clock reconvergence pessimism
                              -65.92  slack (VIOLATED)

The partition's tree takes 281 ps from its clock pin to the register,
within the view's 270 to 354 ps. The gap lies at the top: its own clock
report after the ECO puts the partitions' sinks (pin arrival plus the
view's 353.8 ps) at a mean of 718.9 ps against 757.1 ps for its registers
(run top_eco_6), 38 ps early by its own measure, and the partition's
registers sit about 48 ps before its latest sink (305.9 against 353.8 ps).
Together that is the 40 to 100 ps of the boundary rows. The views'
single clock-to-output arc (455 to 470 ps at SS), which the top times both
setup and hold with, is 40 to 60 ps longer than the early flat path from
the same pin, which is why hold at the top's own stages and at sign-off
reads as met.

4. Scan and clock slew
======================

* check-clock-slew: ``CLOCK SLEW PASSED: nothing to check``; no SDC or
  limits file sets a clock slew limit. The sign-off command's clocks check
  passed on this top (16 of 16 items, run signoff_top_3).
* scan-sim-mapbank on the partition's final netlist::

      PASS  chain 0  clock clk  length 4214  inverted 0  4342 bits checked
      PASS  chain 1  clock clk  length 4214  inverted 0  4342 bits checked
      scan simulation PASSED: 2 of 2 chains

* scan-sim-top on the top's final netlist with the partition's (compile
  499 s, simulation 17.6 s). The chains now enter each partition straight
  from the scan_in ports (the stitch of commit 33ee855); run scan_2 had
  shifted the older stitch of run top_route_1::

      chain  clock  own flops  length inverted  ends at       partitions
      0      clk          581    4795        1  scan_out[0]   u_part0
      1      clk          582    4796        0  scan_out[1]   u_part0
      ...
      15     clk          582    4796        0  scan_out[15]  u_part7
      16     pclk         244     244        0  scan_out[16]  -
      9551 scan flops at sdm_top, 8428 in sdm_mapbank (chains of 4214 and 4214)
      TRACE PASS
      scan simulation PASSED: 17 of 17 chains
