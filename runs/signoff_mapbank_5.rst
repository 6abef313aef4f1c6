.. ===========================================================================
.. signoff_mapbank_5.rst : partition sign-off on run mapbank_j
.. ===========================================================================

=====================================================================
Run signoff_mapbank_5: the rebuilt partition signs off
=====================================================================

1. Run
======

``signoff run signoff/sdm_mapbank.toml --out build/signoff/so_mapbank_5 -j 4``
ran in the checkout at commit 710208b, whose ``build/mapbank`` held run
mapbank_j (final database, GDS and synthesized netlist; the clock stages of
runs/clock_tree.rst section 2 on mapbank_route_5's placement). The SDC is
the one with the 60 ps clock-path limit and the 30 ps ``clk`` edge. It
started at 00:47 and ended at 02:00 (4,415 s), beside the top's clock tree
trials.

2. Verdict
==========

The command's last line::

    SIGNOFF PASS sdm_mapbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Selected lines::

    PASS  lvs          7 of 7 items passed, 449 s
    PASS  electrical   13 of 13 items passed, 1284 s
    PASS  slack        36 of 36 items passed, 1288 s
    PASS  clocks       10 of 10 items passed, 1883 s
    PASS  ir           2 of 2 items passed, 3214 s
    PASS  gatesim      22 of 22 items passed, 3552 s
    PASS  drc          3 of 3 items passed, 4263 s
    PASS  mutants      2 of 2 items passed, 4415 s
    PASS  record       20 of 20 items passed, 0 s

From report.json:

==========================  ==========================  ======================
Figure                      signoff_mapbank_3           signoff_mapbank_5
                            (mapbank_route_5)           (mapbank_j)
==========================  ==========================  ======================
setup slack, func SS        +5.9 ps                     +11.4 ps
hold slack, func FF         +5.7 ps                     +6.6 ps
hold slack, func SS         +26.1 ps                    +25.6 ps
clock skew                  not read                    45.9 ps
port skew                   not read                    25.8 ps
clock-pin slew              not read                    38.7 ps
IR drop, VDD and VSS        0.28 % and 0.26 %           0.28 % and 0.26 %
power, TT                   30.13 mW                    30.22 mW
wire length                 450,873 um                  449,789 um
placed cells                not read                    65,268
utilization                 not read                    54.4 %
==========================  ==========================  ======================

The notes that the command printed leave the same things out as in run
signoff_mapbank_3: the SRAM macro is a black box in LVS and DRC, its power
comes from Liberty only, ASAP7 has no LVS deck, and rtl compares with
scan_en = 0 and test_mode = 0.

3. Clean build
==============

mapbank_j's stages up to placement were taken from mapbank_route_5. To see
whether a clean checkout builds the same layout, the partition was built
again from synthesis in a fresh clone of commit 0fde236 with an empty
build folder (run clean_s13: ``make mapbank-grt`` at 4 threads, then
``make mapbank-views`` at 10 threads and ``make mapbank-gds``). Its final
DEF, its final netlist and its slow Liberty view are byte for byte those
of mapbank_j (equal MD5 sums), and its finish stage reads the same figures
(setup +11.4 ps at SS, hold +6.6 ps at FF, 65,268 cells, 18.7% SLVT).
Stage times of the clean build:

=========  =========  =======
Stage      Seconds    Threads
=========  =========  =======
synth      289        4
floorplan  25         4
pdn        112        4
place      228        4
cts        558        4
grt        1,277      4
route      4,775      10
eco        3,259      10
final      356        10
views      376        10
=========  =========  =======

So this sign-off run stands for the layout that a clean checkout builds.
The same command on the clean build's own files (run signoff_mapbank_6,
77 min at -j 4) also ends with SIGNOFF PASS and 29 checks passed.
