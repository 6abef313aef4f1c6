.. ===========================================================================
.. checks_2.rst : the project's own checks on both routed levels
.. ===========================================================================

=====================================================================
Run checks_2: flat timing and project targets on the routed levels
=====================================================================

1. Run
======

At commit 5d45897, on the routed top of run top_route_1 (no ECO; a hard
link of its final database in build/lead) and the routed partition of run
mapbank_route_4, each target given its database on the command line::

    make check-flat-timing check-project check-clock-slew scan-sim-mapbank scan-sim-top \
        CHECKS_TOP_ODB=build/lead/top_final_keep.odb SCAN_TOP_DB=build/lead/top_final_keep.odb

Both levels' parasitics were extracted from their routed databases, and
clocks propagated. The four flat sessions took 53 minutes in all. The top's
scan shift simulation was still compiling when these results were committed, so it
has no result.

2. Flat timing (flat_timing.rpt)
================================

::

    mode   corner  check      WNS ps      TNS ps  failing
    func   SS      setup      -117.7     -5458.6      370
    func   SS      hold        -68.5     -1234.5      133
    func   FF      setup        79.3         0.0        0
    func   FF      hold        -44.4     -1542.8      237
    shift  SS      setup      5897.4         0.0        0
    shift  SS      hold        -72.7      -987.2       62
    shift  FF      setup      6332.8         0.0        0
    shift  FF      hold        -46.0     -1105.2      112
    
    Worst hold endpoints, func SS
          -68.5  clk   llr_ready -> u_output_skid.llr_valid$_SDFF_PN0_/D
          -63.8  clk   llr_ready -> u_output_skid.in_ready$_SDFF_PN1_/D
          -48.0  clk   u_part5/u_bank.lkr_entry[12]$_DFF_P_/QN -> g_station[5].u_bank_station.return_entry[12]$_DFF_P_/D
          -31.3  clk   u_part1/u_bank.lkr_entry[5]$_DFF_P_/QN -> g_station[1].u_bank_station.return_entry[5]$_DFF_P_/D
          -31.2  clk   u_part5/u_bank.lkr_entry[27]$_DFF_P_/QN -> g_station[5].u_bank_station.return_entry[27]$_DFF_P_/D
    

Setup at SS is the routed top's own miss (run top_route_1). Hold is worse
flat than in the sign-off run, which times each partition by its Liberty
view: -68.5 ps at SS flat against -15.2 ps. The worst are the input
llr_ready into the output skid buffer, and the partitions' lookup return
registers (lkr_entry) into the top's bank stations, by up to 48 ps.

3. Project targets (project.rpt)
================================

::

    partition utilization 54.4% 53.0 +/- 5.0% PASS
    SLVT share, partition 18.6% of 65519 <= 32% PASS
    SLVT share, top 8.0% of 58105 <= 32% PASS
    SLVT share, 8 partitions and top 17.5% <= 32% PASS
    die 658.260 x 658.260 um square PASS
    channels 11.928 .. 11.976 um (6) 11.85 .. 12.00 um PASS
    boundary clock, func SS insertion top 747..776, partition 687..717, worst 78.7 (u_part6) within 47 ps of the mean FAIL
    boundary clock, func FF insertion top 473..489, partition 458..475, worst 42.6 (u_part5) within 47 ps of the mean PASS
    boundary clock, shift SS insertion top 741..768, partition 688..718, worst 73.8 (u_part4) within 500 ps of the mean PASS
    boundary clock, shift FF insertion top 472..493, partition 459..475, worst 44.5 (u_part6) within 500 ps of the mean PASS

The report ends ``PROJECT CHECK FAILED: 9 of 42 targets met``. Besides
the boundary clocks at SS (the top's stations are clocked 52 to 79 ps after
the partitions' port registers, against a window of 47 ps), every port
budget row fails, at both corners and in both modes; the rows give each
copy's worst in and out figures against the budget.

4. Scan and clock slew
======================

* scan-sim-mapbank on the final partition netlist::

      PASS  chain 0  clock clk  length 4214  inverted 0  4342 bits checked
      PASS  chain 1  clock clk  length 4214  inverted 0  4342 bits checked

* check-clock-slew: ``CLOCK SLEW PASSED: nothing to check``; no SDC or
  limits file sets a clock slew limit. The sign-off command's clocks check
  holds clock pins to 60 ps at TT and found one over at the top
  (run signoff_top_1).
* scan-sim-top: no result (still compiling when these results were committed).
