.. ===========================================================================
.. ci_93beefd.rst : dry run of .ci/run from a clean worktree
.. ===========================================================================

==========================================
Run ci_93beefd: .ci/run, clean worktree
==========================================

``.ci/run`` ran from a clean worktree of commit 93beefd with an empty
``HOME``, at nice 10 beside the top's detailed route at 14 threads. It
ended with exit status 0 after 1,231 s. Its lines of result::

    8 passed, 0 failed                    (test-merge-spef)
    test_early_view: 0 failure(s)         (test-early-view, 11 cases)
    SIGNOFF PARTIAL sdm_top (not signed off): 4 passed; not applicable: placement; not run: ...
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: ...
    STAGE floorplan PASSED
    SIGNOFF PARTIAL sdm_top (not signed off): 5 passed; not run: ...
    STAGE pdn PASSED
    STAGE place PASSED
    7 passed, 0 failed                    (test-check-floorplan-mapbank)
    17 passed, 0 failed                   (test-stage-checks-mapbank)
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: ...
    rc 0 seconds 1231
