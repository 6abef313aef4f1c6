.. ===========================================================================
.. mapbank_ir_1.rst : partition IR drop against the M5 strap pitch
.. ===========================================================================

===========================================================
Run mapbank_ir_1: the partition's IR drop and its M5 straps
===========================================================

1. Run
======

The partition's routed database of run mapbank_route_4 was given three
power grids in turn, and ``signoff run signoff/sdm_mapbank.toml --only
ir,power -D odb=<grid>`` judged each with the feed points of
``signoff/sdm_mapbank_power.toml`` (705 M6 points a rail from the top's M7
straps). Each grid was built by OpenROAD from a copy of the database: the
VDD and VSS special wires were deleted and ``pdngen`` ran the grid of
``flow/mapbank/pdn.tcl`` again, with only the M5 strap changed::

    add_pdn_stripe -grid core -layer M5 -width W -spacing 0.072 -pitch P -offset 0.3

The new straps were laid over the routed signal wires, which the IR check
ignores; the layouts are not legal and serve only this comparison. The run
was made at commit a759fd4; its script is not part of the flow.

2. Results
==========

The IR check's own figures, static at TT (power 30.1 mW):

=====================  ===========  ===========  ==========================
M5 straps              VDD drop     VSS drop     Worst instance (VDD)
=====================  ===========  ===========  ==========================
0.12 um at 5.4 um      0.718%       0.589%       clkbuf_3_1_0_net1725
0.216 um at 5.4 um     0.641%       0.505%       clkbuf_3_1_0_net1725
0.12 um at 2.7 um      0.279%       0.255%       clkbuf_3_1_0_net1725
=====================  ===========  ===========  ==========================

The first row, the committed grid rebuilt this way, reads what run
signoff_mapbank_2 read (0.72% and 0.59%), so the method reproduces the
routed layout's figure. Wider straps barely help. Halving the pitch cuts
the drop by more than half, because most of it lies along the M1 and M2
rails between two M5 straps, and that drop falls with the square of the
rail's length.

3. What follows
===============

An M5 pitch of 2.7 um meets the partition's 0.5% with room. It doubles the
M5 straps (about 12% of M5's tracks) and the M2 to M5 via stacks, which
block M3 and M4 tracks, so it must be placed and routed again to show that
the partition still routes clean and meets timing. Its views then change
and the top must follow. Neither has been done.
