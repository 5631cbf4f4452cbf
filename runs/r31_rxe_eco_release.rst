r31: release run of ``rxe_eco``
===============================

The release run ``signoff run signoff/rxe_eco.toml --release -j 8 --out build/signoff/rxe_eco-release`` ran in the
fresh clone of run r30, at commit 0d709fa, whose ``runs/signoff.csv`` holds the figures that run r30 recorded,
on the layout that run r30 judged.
Its own folder kept that of run r30, which the own checks read, intact.

A first start at 21:48 was stopped after 4 minutes by the machine's out-of-memory killer (exit 137), while a run
of checks on ``rxe512_eco`` and the own checks of ``rxe_eco`` ran beside it; it was started again at 22:19 with
fewer jobs beside it.
The second run took 42 minutes and ended SIGNOFF PASS with 29 checks passed and nothing open::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed, 1447 s
    PASS  routing      6 of 6 items passed, 1759 s
    PASS  drc          3 of 3 items passed, 2053 s
    PASS  sdc          23 of 23 items passed, 2506 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock is not applicable outside the project's tree, as in run r24.
The record check compared every figure with the rows of run r30 and found all 18 within their bounds, so the
figures of run r30 stand: setup +7.7 ps, hold +12.2 ps, 101.0 mW, IR drop 1.13%, 571 cells added and none moved.
