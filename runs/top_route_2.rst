.. ===========================================================================
.. top_route_2.rst : detailed route of top_grt_2, first passes
.. ===========================================================================

============================================================
Run top_route_2: detailed route of the rebuilt top (stopped)
============================================================

1. Run
======

``flow/top/detail_route.tcl`` of commit a496037 ran at 8 threads on the
database of run top_grt_2, from 04:30. Until 07:15 it shared the machine
with the top's sign-off run (9 cores, until 05:36), a CI dry run and the
partition's runs mapbank_ir_1 and mapbank_grt_1. It was in its fourth pass
when the work was committed, and the stop ends it, so it has no result
beyond the passes below. The stage's input, ``6_grt.odb``, is kept for the
next run.

2. Results
==========

The router's own lines after each pass, against run top_route_1 (global
route derated by 0.25 on every layer)::

    pass  top_route_1 markers  top_route_2 markers  top_route_2 elapsed
    0                  32,757               22,960      1 h 09 min 39 s
    1                   9,851                4,921      1 h 28 min 37 s
    2                   8,932                4,297        39 min 34 s

After pass 0 (``Viol/Layer`` table), M2 carried 224,660 um of wire against
349,296 um, with 1,045 short markers on M2 against 3,381 and 4,920
end-of-line keep-out markers against 7,788. M6 spacing markers rose from
968 to 1,842, since more of the long wires now run there. The CPU time of
pass 1 was the same in both runs (10 h 18 min), so the longer elapsed time
comes from the shared machine.
