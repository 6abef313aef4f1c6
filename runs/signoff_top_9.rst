.. ===========================================================================
.. signoff_top_9.rst : the top's full sign-off run on run top_finish_5
.. ===========================================================================

=====================================================================
Run signoff_top_9: the top's full sign-off run on run top_finish_5
=====================================================================

``signoff run signoff/sdm_top.toml --out build/signoff/sdm_top -j 11
--record`` ran from a worktree of commit 39326d3 whose ``tb/pending`` held
no ``sdm_top`` row, so that every miss shows, on the top of run
top_finish_5 and the partition of run mapbank_k2. It took 1 h 33 min, beside
the project's scripts (checks_10, two jobs of two threads). The reasons
are in runs/shift_timing.rst, section 8. The check lines of its log
follow, with the notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  bench        15 of 15 items passed, 103 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 108 s
    FAIL  crossings    9 of 10 items passed, 114 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.meta (pclk), rst_n (asynchronous) to u_core_reset.meta (clk). Mend the design, or list them (drafts in build/signoff/sdm_top/crossings/unlisted.toml)
    PASS  placement    4 of 4 items passed, 119 s
    PASS  coverage     5 of 5 items passed, 133 s
    PASS  grid         7 of 7 items passed, 370 s
    PASS  macros       7 of 7 items passed, 575 s
    PASS  gatesim      22 of 22 items passed, 909 s
    PASS  parasitics   3 of 3 items passed, 971 s
    FAIL  electrical   7 of 13 items passed, 971 s
            fail slew/func/SS: 1 pins over; worst g_station[4].u_lane_station.u_dispatch_gate.u_icg/SE 0.3283 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst g_station[4].u_lane_station.u_dispatch_gate.u_icg/SE 0.3252 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst g_station[4].u_lane_station.u_dispatch_gate.u_icg/SE 0.3256 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst g_station[4].u_lane_station.u_dispatch_gate.u_icg/SE 0.3283 ns (at most 0.32)
            fail slew/shift/TT: 1 pins over; worst g_station[4].u_lane_station.u_dispatch_gate.u_icg/SE 0.3252 ns (at most 0.32)
            fail slew/shift/FF: 1 pins over; worst g_station[4].u_lane_station.u_dispatch_gate.u_icg/SE 0.3256 ns (at most 0.32)
    PASS  corners      11 of 11 items passed, 974 s
    FAIL  slack        27 of 30 items passed, 975 s
            fail setup/func/SS: -0.0008 ns (at least 0), llr_ready to u_output_skid.in_ready$_SDFF_PN1_/D; 1 of 21310 endpoints miss, by 0.0008 ns in all
            fail hold/func/FF: -0.006443 ns (at least 0), llr_ready to u_output_skid.llr_valid$_SDFF_PN0_/D; 3 of 21320 endpoints miss, by 0.01107 ns in all
            fail hold/shift/FF: -0.006443 ns (at least 0), llr_ready to u_output_skid.llr_valid$_SDFF_PN0_/D; 3 of 30985 endpoints miss, by 0.01107 ns in all
    PASS  rtl          7 of 7 items passed, 1061 s
    PASS  power        4 of 4 items passed, 1105 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  exceptions   3 of 3 items passed, 1482 s
    PASS  constrained  19 of 19 items passed, 1482 s
    FAIL  clocks       14 of 16 items passed, 1483 s
            fail slew/func/TT: 77.719 ps (at most 60), g_station[0].u_lane_station.g_result[1].stored[51]$_DFF_P_/CLK; 15 of 9557 pins over
            fail slew/shift/TT: 77.719 ps (at most 60), g_station[0].u_lane_station.g_result[1].stored[51]$_DFF_P_/CLK; 15 of 9557 pins over
    PASS  sdc          21 of 21 items passed, 1484 s
    PASS  lvs          7 of 7 items passed, 1790 s
    PASS  ir           2 of 2 items passed, 2002 s
    PASS  routing      5 of 5 items passed, 2753 s
    FAIL  drc          3 of 4 items passed, 4846 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (332.27, 308.78) in sdm_top; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_cells_per_cycle=2 bench_cell_wait_cycles=0 bench_cycles=9907 bench_llr_hold_cycles=18977 bench_cell_to_llr_min_cycles=41 bench_cell_to_llr_max_cycles=44 synth_cells=41125 die_area_um2=4.3331e+05 core_area_um2=4.2004e+05 cell_area_um2=8548.1 wire_length_um=1.1878e+06 power_mw=266.87 period_ns=0.943 setup_slack_ns=-0.0008 hold_slack_ns=-0.006443 timed_endpoints=52678 exceptions=10 excepted_endpoints=20396 max_delays_ns=14.943
    SIGNOFF FAIL sdm_top (not signed off): 24 passed; failed: crossings, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
