r22 and r23 release runs of 1.3, and r24 both levels rebuilt from a clean checkout
==================================================================================

Release 1.3 has two levels, ``rxe`` and its derivative ``rxe512``, and each had a release run of sign-off, ``signoff run signoff/NAME.toml --release``, at commit 890cfc2.
The sign-off command refuses ``--record`` and ``--release`` in one run, so the derivative's figures were recorded by its whole run r21 before its release run.
The figures of ``rxe`` were not recorded again: its layout is byte for byte that of run r15 (run r20), its bench figures did not change, and its release run compared them with the rows that run r16 wrote.

r22, rxe512
-----------

The release run of the derivative ran on the r19 layout in 72 minutes and ended SIGNOFF PASS, with 29 checks passed, the record among them, and nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  mutants      2 of 2 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  lvs          7 of 7 items passed, 897 s
    PASS  slack        36 of 36 items passed, 1630 s
    PASS  drc          3 of 3 items passed, 1643 s
    PASS  ir           2 of 2 items passed, 2168 s
    PASS  clocks       16 of 16 items passed, 3899 s
    PASS  routing      6 of 6 items passed, 4341 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run r21: setup +72.6 ps at the slow corner, hold +12.2 ps at the fast corner, shift setup +238.7 ps, 127.6 mW, IR drop 0.81% on the worse rail, ``clk`` port register skew 26.3 ps, 71,126 placed cells, mutants 29 of 30 and 20 of 20, and coverage 100% of lines and branches.

r23, rxe
--------

The release run of ``rxe`` ran on the r15 layout, with the bench of 1.3, in 47 minutes and ended SIGNOFF PASS, with 29 checks passed, the record among them, and nothing open::

    PASS  coverage     3 of 3 items passed, 34 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  gatesim      24 of 24 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 476 s
    PASS  drc          3 of 3 items passed, 1421 s
    PASS  ir           2 of 2 items passed, 1568 s
    PASS  routing      6 of 6 items passed, 1795 s
    PASS  sdc          23 of 23 items passed, 2829 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of runs r16 and r17: setup +74.7 ps, hold +12.1 ps, shift setup +197.1 ps, 100.9 mW, IR drop 1.13% on the worse rail, ``clk`` port register skew 35.7 ps and 54,262 placed cells.
The record check compared them with the rows of run r16 and found all 18 within its bounds.
With the new bench the mutant check caught 29 of 30 and 17 of 20, its survivors are 19, 92, 98 and 104 as in run r16, coverage is 100% of lines and branches, and all 24 netlist runs pass, the start-up reset checked from the edge at which it acts.
``make own-checks`` at commit a7af4fe then ran every own check of ``rxe`` on the same layout, with this run's report for the hold margin, and all passed: the views within 0.4 ps of optimism and 1.5 ps of pessimism under the new limits of 1 and 3 ps, and the hold margin's worst gap 7.54 ps, against the flat reading, within 8 ps.

r24, clean checkout
-------------------

A fresh clone of commit 2e7b055, whose RTL, bench, constraints and flow scripts are those of commit 890cfc2, with an empty build folder and an empty home folder, passed ``.ci/run`` in 502 s.
``make gds`` and ``make LEVEL=rxe512 gds`` at 8 threads then built both levels to GDS in it.
The synthesized netlists and the DEFs of every stage, from the floorplan to fill, are byte-identical to those of the main build, which the release runs judged, at both levels.
The GDS files have the same size and differ only in the date fields of their library and cell headers.
No whole sign-off run and no own check ran in the clone, so ``make signoff`` from a clean checkout was not repeated in this release.
