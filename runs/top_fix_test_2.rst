.. ===========================================================================
.. top_fix_test_2.rst : incremental fix stage with abutting neighbours
.. ===========================================================================

=====================================================================
Run top_fix_test_2: the incremental route's first pass
=====================================================================

1. Run
======

The top's fix stage of commit 2274fa3 ran on the ECO database of the
committed layout (top_i's ``8_eco.odb``, views of mapbank_ir6), as run
top_fix_test_1 did, at 8 threads beside a partition sign-off, a top clock
tree stage and a CI run. The only change against top_fix_test_1 is that
the nets of cells beside a changed cell go along only when the cells abut
(a reach of 0 um in ``neighbour_nets``, 2 um before).

2. Result
=========

The stage's own lines::

    fix: 711 nets to route again
    fix: 679 nets of cells beside them
    overflow after fix: 0

===========================  ====================  ====================
Figure                       top_i, full route     top_fix_test_2
===========================  ====================  ====================
nets without wires           every net             711 + 679
first pass, elapsed          36 min 45 s (14 thr)  69 min 08 s (8 thr)
first pass, CPU              7 h 04 min            6 h 49 min
markers after first pass     22,397                7,935
===========================  ====================  ====================

The router's first pass works every region of the die whatever the
number of nets without wires, so an incremental route costs about as much
CPU per pass as a full one. Its gain can come only from fewer markers and
so fewer passes. The marker counts are the router's own count after the
pass (DRT-0199). top_fix_test_1 (2 um reach, 12,319 neighbour nets) had
5,903 markers at 30% of its first pass.

3. Not checked
==============

The run was stopped in its second pass for the session's end. The
stage's total time, its marker count at the end and its slack before and
after are not measured.
