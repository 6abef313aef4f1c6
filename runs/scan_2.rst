.. ===========================================================================
.. scan_2.rst : scan shift simulation of the routed top
.. ===========================================================================

============================================================
Run scan_2: scan shift through every chain of the routed top
============================================================

1. Run
======

``make scan-sim-top`` ran at 4 threads with the scripts of commit 45e9815
(``tests/scan`` as of commit 1abe03d). The netlists are written from the
routed databases: the top's final database of run top_route_1, kept under
another name because the flow's build folder was being rebuilt, and the
partition's final database of run mapbank_route_4::

    make scan-sim-top SCAN_TOP_DB=build/lead/top_final_keep.odb

The bench and models are those of run scan_1: the partition is verilated
once as a block of its own, every chain is traced from ``scan_in`` to
``scan_out`` first, and a pseudo-random pattern of each chain's length plus
128 bits is shifted through all 17 chains at once from random flop values.
This top predates the scan stitch of commit 33ee855, so its chains enter
each partition through the top's own registers.

2. Result
=========

The command's own lines::

    chain  clock  own flops  length inverted  ends at       partitions
    0      clk          581    4795        1  scan_out[0]   u_part0
    1      clk          582    4796        0  scan_out[1]   u_part0
    ...
    15     clk          582    4796        0  scan_out[15]  u_part7
    16     pclk         244     244        0  scan_out[16]  -
    9551 scan flops at sdm_top, 8428 in sdm_mapbank (chains of 4214 and 4214)
    TRACE PASS
    PASS  chain 16  clock pclk  length 244  inverted 0  372 bits checked
    PASS  chain 0  clock clk  length 4795  inverted 1  4923 bits checked
    ...
    SCAN PASS
    compile 484 s, simulation 15.6 s, exit 0
    scan simulation PASSED: 17 of 17 chains

All 17 chains shift: 16 chains of 4,795 or 4,796 flops through the eight
partitions at clk, and the top's pclk chain of 244. Together with the
partition's run in checks_2 (2 of 2 chains of 4,214 on mapbank_route_4),
every chain of both routed levels has shifted in simulation. The rebuilt
top, with the stitch of commit 33ee855, has not been simulated yet.
