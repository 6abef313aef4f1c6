.. ===========================================================================
.. ci_d552113.rst : dry run of .ci/run from a clean worktree
.. ===========================================================================

==========================================
Run ci_d552113: .ci/run, clean worktree
==========================================

``.ci/run`` ran from a clean worktree of commit d552113 with an empty
``HOME``, at nice 10, beside the top's detailed route (14 threads) and a
trial of the top's clock tree stage (1 thread). It ended with exit status 0
after 3,215 s. Its lines of result::

    SIGNOFF PARTIAL sdm_top (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen
    STAGE floorplan PASSED
    SIGNOFF PARTIAL sdm_top (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, pl
    STAGE pdn PASSED
    STAGE place PASSED
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv,
    rc 0 seconds 3215

The log's 26 lines ``STAGE CHECK FAIL`` come from ``test-stage-checks-mapbank``,
which feeds the partition's stage checks doctored inputs and passes when each
of them fails.

The commits after it change only runs/, README.md,
flow/top/output_branch.tcl and flow/top/eco.tcl, which no CI target reads
(the clock tree and ECO stages of the top run only in ``make signoff``).
