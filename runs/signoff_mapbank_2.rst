.. ===========================================================================
.. signoff_mapbank_2.rst : full sign-off run of the partition after its ECO
.. ===========================================================================

=============================================================
Run signoff_mapbank_2: partition sign-off after the ECO
=============================================================

1. Run
======

``signoff run signoff/sdm_mapbank.toml -j 7 --record`` ran in full, both
modes and all corners, on the final database, GDS and views of run
mapbank_route_4 at commit 1441ad0, with the feed points of the top's grid
of commit 33ee855 (705 a rail). It took 38 minutes and ended::

    SIGNOFF OPEN sdm_mapbank (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first try at commit e0d6e9d stopped on two nets that the ECO had named
as the port buffers that drive them (``port_buf5239``): gatesim could not
read the netlist and parasitics found the nets without RC. The finish stage
now renames such nets.

2. Result
=========

==================  =======  ==================================================
Check               Result   Figure or first item
==================  =======  ==================================================
lock, size          pass     59,179 synthesized cells
structure           pass
crossings           pass
coverage            pass     400 points; 4 left out in sdm_tracker with reasons
bench, design       pass     14 items
equiv, rtl          pass     compared with scan_en and test_mode at 0
placement, grid     pass
macros              pass
parasitics          pass     66,444 loaded nets at SS, TT and FF
electrical          pass     13 of 13 (slew, capacitance, port buffers)
slack               pass     36 of 36; setup +2.3 ps, hold +5.6 ps
corners             pass
lvs                 pass     metal and vias traced to the cells' pins
exceptions, sdc     pass
clocks              pass
constrained         pass
power               pass     30.1 mW on the workload at TT
routing             pass     no marker
gatesim             pass     22 of 22, synthesized and final netlists
drc                 pass     84 of the die's 416 windows, drawn by the deck
mutants             pass     2 survivors in control logic, named in the log
goals               pass     SRAM area
ir                  open     VDD 0.72% (5.05 mV), VSS 0.59% (4.14 mV),
                             against 0.5%
==================  =======  ==================================================

Against run signoff_mapbank_1, routing (12 markers), electrical (21 slew
pins, 9 unbuffered inputs) and slack (-2.7 ps setup, -0.5 ps hold) now
pass, and the drop fell from 2.79% and 2.83%.

The tool's lines for the open check::

    OPEN  ir           0 of 2 items passed, 2258 s
        fail drop/VDD: 0.72171 % (at most 0.5), 5.05 mV at clkbuf_3_1_0_net1725 (46.224, 144.45)
        fail drop/VSS: 0.59086 % (at most 0.5), 4.14 mV at wire1732 (26.028, 156.06)

The remaining drop lies in the partition's own grid: its M5 straps are
0.12 um wide on a 5.4 um pitch. Both rows are in tb/pending.
