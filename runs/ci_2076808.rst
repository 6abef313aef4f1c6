.. ===========================================================================
.. ci_2076808.rst : dry run of .ci/run from a clean worktree
.. ===========================================================================

==========================================
Run ci_2076808: .ci/run, clean worktree
==========================================

``.ci/run`` ran from a clean worktree of commit 2076808 with an empty
``HOME``, beside the top's full sign-off run (10 jobs, in its drc check)
and the top's clock tree and global route stages (8 threads). It ended with
exit status 0 after 1,461 s. Its lines of result::

    7 passed, 0 failed                    (test-merge-spef, new in ci-checks)
    SIGNOFF PARTIAL sdm_top (not signed off): 4 passed; not applicable: placement; not run: ...
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: ...
    STAGE floorplan PASSED
    SIGNOFF PARTIAL sdm_top (not signed off): 5 passed; not run: ...
    STAGE pdn PASSED
    STAGE place PASSED
    7 passed, 0 failed                    (test-check-floorplan-mapbank)
    17 passed, 0 failed                   (test-stage-checks-mapbank)
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: ...
    rc 0 seconds 1461

The ``STAGE CHECK FAIL`` lines of the log come from
``test-stage-checks-mapbank``, which feeds the partition's stage checks
doctored inputs and passes when each of them fails.

Of the commits after it, b81bbab changes ``flow/checks/merge_spef.py``
and its test, which ``test-merge-spef`` in ci-checks runs. That target
passed 8 of 8 cases on a clean worktree of commit e8c3919 with an empty
``HOME``, and ``make -n ci`` parsed there. The other commits change only
runs/ and README.md.
