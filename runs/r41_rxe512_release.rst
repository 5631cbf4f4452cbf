r41: release run of rxe512 at the second base
=============================================

The release run ``signoff run signoff/rxe512.toml --release -j 8 --out build/signoff/rxe512-release`` ran in the fresh clone of runs r38 to r40, at commit 28806a0, whose ``runs/signoff.csv`` holds the figures that run r39 recorded, on the layout that run r39 judged.
It started when the release run of ``rxe`` (run r40) had ended, ran alone, took 54 minutes, and ended SIGNOFF PASS with 28 checks passed and nothing open::

    PASS  crossings    6 of 6 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  slack        36 of 36 items passed, 1377 s
    PASS  drc          3 of 3 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 1809 s
    PASS  clocks       16 of 16 items passed, 2903 s
    PASS  routing      6 of 6 items passed, 3206 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe512: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable outside the project's tree, and ``signoff lock`` in the tree passed.
The record check compared every figure with the rows of run r39 and found all 18 within their bounds, so the figures of run r39 stand: setup +3.2 ps, hold +10.1 ps, 128.3 mW, IR drop 0.89%, 55,965 synthesized cells, and the die area of 1.3.
``rxe512`` is signed off at the second base.
