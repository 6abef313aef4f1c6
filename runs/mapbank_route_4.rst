.. ===========================================================================
.. mapbank_route_4.rst : partition ECO with port buffers and slew repair
.. ===========================================================================

=====================================================================
Run mapbank_route_4: port buffers, slew repair and a threshold swap
=====================================================================

1. Run
======

The ECO stage (``flow/mapbank/eco.tcl``) ran again on the detailed route of
run mapbank_route_3 at 6 threads, then the finish stage
(``flow/mapbank/finish.tcl``), the GDS merge and the three views at 8
threads. A first try of the ECO at 8 threads was killed by the kernel for
memory (23 GB) while the top's detailed route ran beside it.

The sign-off command's electrical check had read, on run mapbank_route_3,
19 pins over the Liberty slew limit of 320 ps at SS and four ports that meet
logic without a buffer (``scan_out[0]``, ``scan_out[1]``, ``upd_op``,
``upd_valid``). The ECO now, ahead of its timing repair:

* gives each input port that reaches a cell other than a buffer or inverter
  a BUFx2 at its pin (``insert_buffer -net``), and each output port driven
  by such a cell a BUFx2 between the cell and the pin;
* runs ``repair_design`` with 10% margin on slew and capacitance.

2. Result
=========

From the stage's log::

    ECO: 3 input and 2 output ports without a buffer of their own
    electrical violations    19
    [INFO RSZ-0034] Found 33 slew violations.
    [INFO RSZ-0039] Resized 7 instances.
    [INFO RSZ-0038] Inserted 43 buffers in 33 nets.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    ECO: 64 new or resized cells
    [INFO DRT-0199]   Number of violations = 916.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The detailed route took 63 minutes (peak 26.8 GB). After it, with
extracted parasitics, setup at SS read -3.7 ps on one path: ``cfg_alpha[2]``
through three hold buffers, its new port buffer and a fourth hold buffer,
two of which drive long wires to the register ``alpha[2]``.

The finish stage now swaps combinational cells on failing setup paths to
the SLVT cell of the same footprint, which needs no new wiring, and keeps a
swap only if hold stays above the lower of 5 ps and its value before. It
swapped the five buffers of that path::

    swap: 5 cells to SLVT

==========================  ===============  ===============
Figure                      ECO              Final
==========================  ===============  ===============
Setup WNS at SS             -3.7 ps          +2.3 ps
Hold WNS at FF              +5.6 ps          +5.6 ps
Hold WNS at SS              +24.5 ps         +24.5 ps
Electrical violations       0                0
DRC markers                 0                n/a
Standard cells              65,519           65,519
SLVT share                  18.6%            18.6%
Utilization                 54.4%            54.4%
Skew / insertion at SS      109.8 / 304.9    109.8 / 304.9
==========================  ===============  ===============

Cell area 9,080.4 um2, macro area 11,235.8 um2, core area 37,667.8 um2.
The LEF abstract is unchanged in size (80,034 bytes); the views were written
one corner a session.
