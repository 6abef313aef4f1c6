.. ===========================================================================
.. signoff_top_5.rst : the top's full sign-off run on run top_finish_2
.. ===========================================================================

=====================================================================
Run signoff_top_5: the top's full sign-off run on the committed finish
=====================================================================

1. Run
======

``signoff run signoff/sdm_top.toml -j 10 --record`` ran from a clean
worktree of commit 8bf781a on the top of run top_finish_2 (the ECO of run
top_eco_6 and the finish stage of commit 7254f8a, whose swaps commit
4a71f91 reproduces), with the partition of run mapbank_route_5 and that
partition's sign-off folder of run signoff_mapbank_3. tb/pending held the
six electrical rows of run signoff_top_4. Every check ran, in both modes
and at every corner. It took 3 h 1 min wall clock, 20.7 GB at most, and
drc ended 10,864 s after the start, beside the flat checks of run checks_4
and the clock tree stage of run top_grt_4.

2. Verdict and results
======================

The command's last line::

    SIGNOFF OPEN sdm_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against run signoff_top_3 on run top_finish_1, slack now passes, and the
electrical check fails only where tb/pending lists a miss:

=============  ==============================  ================================
Check          signoff_top_3 (top_finish_1)    signoff_top_5 (top_finish_2)
=============  ==============================  ================================
slack          FAIL, hold -0.9 ps at FF        PASS, 30 of 30; setup +0.2 ps,
                                               hold +3.0 ps at FF, +10.9 at SS
electrical     FAIL, 5 slew pins at SS         OPEN, 6 pins at SS (336.8 ps),
                                               3 at TT and FF, all pending
drc            PASS (8,000 s)                  PASS, 258 rules (10,864 s)
lvs            PASS                            PASS, 0 shorts, 0 of 57,606 open
ir             PASS, 1.02% VDD, 0.98% VSS      PASS, 1.02% VDD, 0.98% VSS
power          263.4 mW                        263.4 mW (TT, workload)
=============  ==============================  ================================

The slew items are the six pins of tb/pending at SS: the ends of long
spine wires (``_44306_/A`` 336.8 ps, ``feed_scan_in_1323150/A`` 334.5 ps)
that the ECO's route laid again after its repair. Commit e8a5c56 gives the
ECO's repair_design a 20% slew margin for them; it has not yet run on a
routed top.

3. Not covered
==============

The slack check times each partition by its Liberty view. The project's
flat timing with joined parasitics (run checks_4) misses hold on the same
layout by 36.3 ps at SS and 14.1 ps at FF, at inputs and at partition
outputs, which this check does not see.
