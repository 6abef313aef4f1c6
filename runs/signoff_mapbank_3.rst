.. ===========================================================================
.. signoff_mapbank_3.rst : partition sign-off on run mapbank_route_5
.. ===========================================================================

=====================================================================
Run signoff_mapbank_3: the partition signs off
=====================================================================

1. Run
======

``signoff run signoff/sdm_mapbank.toml -j 4 --record`` ran from a clean
worktree of commit 7a1ab8c whose ``build/mapbank`` held run
mapbank_route_5 (final database, GDS, synthesized netlist), with the two
IR rows of tb/pending removed; the commit with this record removes them
too. It started at 12:58 and ended at 14:12 (4,400 s, peak
10.4 GB), while the top's ECO ran beside it until 13:32.

2. Verdict
==========

The command's last line::

    SIGNOFF PASS sdm_mapbank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected lines::

    PASS  lvs          7 of 7 items passed, 476 s
    PASS  macros       7 of 7 items passed, 1135 s
    PASS  slack        36 of 36 items passed, 2077 s
    PASS  electrical   13 of 13 items passed, 2075 s
    PASS  clocks       10 of 10 items passed, 2487 s
    PASS  ir           2 of 2 items passed, 3388 s
    PASS  gatesim      22 of 22 items passed, 3604 s
    PASS  drc          3 of 3 items passed, 4267 s
    PASS  mutants      2 of 2 items passed, 4387 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

From report.json::

    ir drop/VDD   0.28171 % (at most 0.5), 1.97 mV at clkbuf_3_1_0_net1725 (46.224, 144.45)
    ir drop/VSS   0.256 % (at most 0.5), 1.79 mV at clkbuf_leaf_292_net1725 (126.846, 167.94)
    power total   30.13 mW on the run test=workload,case=workload, mode func, corner TT

    setup slack   +5.859 ps func SS, +129.7 ps func TT, +165.1 ps func FF
    hold slack    +5.718 ps func FF, +14.5 ps func TT, +26.1 ps func SS (shift alike)
    wire length   450,873 um (M2 97,378, M3 214,231, M4 45,944, M5 73,375, M6 19,945)

Against run signoff_mapbank_2 (M5 straps at 5.4 um, run mapbank_route_4):
IR drop 0.72% and 0.59% there, 0.28% and 0.26% here, which is what run
mapbank_ir_1 had estimated for this pitch; power 30.09 mW there and
30.13 mW here; setup +2.3 ps there and +5.9 ps here.

The notes that the command printed say what it left out: the SRAM macro
(fakeram_256x64) is a black box in LVS and DRC, traced at its LEF pins; its
power comes only from Liberty; ASAP7 has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins with no device extracted; rtl
compares the netlists with scan_en = 0 and test_mode = 0, and not the
scan_out outputs.
