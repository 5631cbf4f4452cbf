r40: release run of rxe at the second base
==========================================

The release run ``signoff run signoff/rxe.toml --release -j 8 --out build/signoff/rxe-release`` ran in the fresh clone of run r38, at commit 28806a0, whose ``runs/signoff.csv`` holds the figures that run r38 recorded, on the layout that run r38 judged.
Its own folder kept that of run r38, which the own checks read, intact.
It ran alone on the machine but for a CI run of ``.ci/run`` in another clone, took 40 minutes, and ended SIGNOFF PASS with 28 checks passed and nothing open::

    PASS  crossings    6 of 6 items passed, 207 s
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  slack        36 of 36 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 1578 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  drc          3 of 3 items passed, 1876 s
    PASS  routing      6 of 6 items passed, 1948 s
    PASS  clocks       16 of 16 items passed, 2381 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable outside the project's tree, as in runs r31 and r34, and ``signoff lock`` in the tree passed.
The record check compared every figure with the rows of run r38 and found all 18 within their bounds, so the figures of run r38 stand: setup +59.8 ps, hold +11.3 ps, 101.1 mW, IR drop 1.22%, 43,947 synthesized cells, and the die area of 1.3.
``rxe`` is signed off at the second base.
