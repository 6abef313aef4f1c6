.. ===========================================================================
.. ci_b12612c.rst : dry run of .ci/run from a clean worktree
.. ===========================================================================

==========================================
Run ci_b12612c: .ci/run, clean worktree
==========================================

``.ci/run`` ran from a clean worktree of commit b12612c with an empty
``HOME``, with nothing else running on the machine. It ended with exit
status 0 after 925 s. Its lines of result::

    8 passed, 0 failed                    (test-merge-spef)
    SIGNOFF PARTIAL sdm_top (not signed off): 4 passed; not applicable: placement; not run: ...
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: ...
    STAGE floorplan PASSED
    STAGE pdn PASSED
    SIGNOFF PARTIAL sdm_top (not signed off): 5 passed; not run: ...
    STAGE place PASSED
    7 passed, 0 failed                    (test-check-floorplan-mapbank)
    17 passed, 0 failed                   (test-stage-checks-mapbank)
    SIGNOFF PARTIAL sdm_mapbank (not signed off): 5 passed; not run: ...
    rc 0 seconds 925

The commits after it change only runs/ and README.md.
