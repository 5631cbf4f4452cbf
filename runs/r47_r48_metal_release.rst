r47 and r48 release runs of rxe_metal and rxe512_metal
======================================================

``signoff run signoff/LEVEL.toml --release`` ran in the clone of runs r45 and r46 at commit d85f9bc, on the layouts, views and ``runs/signoff.csv`` that those runs had written, one level at a time, alone on the machine but for the README and record work in the main checkout.

r47, ``rxe_metal``, took 22 minutes and passed 29 checks, the record among them (18 of 18 figures within their bounds), and ``nets_rerouted`` passed its corrected bound (21, at most 21).
The release bars refuse an open row, so the two tool rows of ``tb/pending`` failed the run::

    PASS  frozen       11 of 11 items passed, 275 s
    PASS  slack        36 of 36 items passed, 394 s
    PASS  clocks       16 of 16 items passed, 1302 s
    FAIL  goals        9 of 11 items passed, 0 s
            fail cells_added: 3 (at most 0) [open: tool: ...]
            fail cells_removed: 3 (at most 0) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxe_metal (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults

r48, ``rxe512_metal``, took 31 minutes and ended the same way, with 29 checks passed, the record 18 of 18, and only the two tool rows failing::

    PASS  frozen       11 of 11 items passed
    PASS  slack        36 of 36 items passed, 725 s
    PASS  routing      6 of 6 items passed, 1842 s
    FAIL  goals        9 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxe512_metal (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults

Neither level is signed off while sign-off counts the revision tie cells that the change connects and leaves open as cells added and removed.
The own check ``make cell-changes`` found no cell added, removed, resized or moved at either level (runs r45 and r46).
