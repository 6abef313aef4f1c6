.. ===========================================================================
.. ci_7a1ab8c.rst : dry run of .ci/run from a clean worktree
.. ===========================================================================

==========================================
Run ci_7a1ab8c: .ci/run, clean worktree
==========================================

``.ci/run`` ran from a clean worktree of commit 7a1ab8c with an empty
``HOME``, at nice 15, beside the top's ECO (10 threads) and the partition's
finish, views and sign-off. It ended with exit status 0 after 2,518 s. Its
lines of result::

    SIGNOFF PARTIAL sdm_top (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen ...
    STAGE floorplan PASSED
    SIGNOFF PARTIAL sdm_top (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, pl...
    STAGE pdn PASSED
    STAGE place PASSED
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, ...
    2517.65 s
    rc=0

The commits after it change only runs/, README.md and tb/pending.
