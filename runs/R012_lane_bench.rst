..
   ==========================================================================
   R012_lane_bench.rst  lane whole sign-off again with the extended bench
   ==========================================================================

==================================================
R012 Lane whole sign-off with the extended bench
==================================================

The bench gained a scan-mode run and a lane-limit case after run R008
(commits ad5f1df and 12ca314). The lane's layout is that of R008 (commit
cac5d9c); the whole sign-off ran again at commit 8bcacae with ``--record``
and ended in SIGNOFF PASS, 27 checks passed and 7 with nothing to judge.
Every recorded figure is unchanged from R008, so ``runs/signoff.csv`` is too.

::

    PASS  bench        4 of 4 items passed
    PASS  gatesim      2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The lane's own mutant draw caught 26 of 30 (3 more proved equivalent), which
is exactly its bar, and 17 of 20 control mutants. Coverage of the lane's
modules through the top's bench is 99.4% of lines and 99.3% of branches.
