r14 clean checkout of release 1.1
=================================

Commit a6be712 was cloned into a new folder with an empty build folder, and ``make signoff`` ran there once: synthesis, every layout stage to GDS at 8 threads, the hand-off views, ``signoff run signoff/rxe.toml`` and ``make own-checks``.
It took 64 minutes while other jobs shared the machine, and exited 0.
The final DEF is byte for byte the one of run r12.

The run ended SIGNOFF OPEN with 28 checks passed, ``record`` among them, which compared its 18 items against ``runs/signoff.csv`` of run r13 and found them equal.
The one open item is still the mutant check: with signoff 1.6d its simulator again failed the workload run with no mutant on, at the same first report word (2,128.5 ns), so the ``tool:`` row stands.
The own checks passed: scan shift through all 16 chains, the four-state reset simulation, the SLVT share (0%), the layout figures, both latencies, the own mutant check (26 of 30 and 19 of 20 caught, the five survivors proved equivalent) and the views (64 arcs within the limit).

Verdicts, in the order the run printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  bench        16 of 16 items passed, 100 s
    N/A   antenna      the kit has no antenna rules
    OPEN  mutants      0 of 1 items passed, 183 s
    PASS  crossings    5 of 5 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  grid         7 of 7 items passed, 635 s
    PASS  lvs          7 of 7 items passed, 752 s
    PASS  rtl          7 of 7 items passed, 815 s
    PASS  placement    4 of 4 items passed, 973 s
    PASS  macros       15 of 15 items passed, 1010 s
    PASS  parasitics   3 of 3 items passed, 1069 s
    PASS  electrical   13 of 13 items passed, 1069 s
    PASS  slack        36 of 36 items passed, 1075 s
    PASS  corners      11 of 11 items passed, 1076 s
    PASS  power        4 of 4 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1461 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  routing      6 of 6 items passed, 1897 s
    PASS  clocks       16 of 16 items passed, 2858 s
    PASS  exceptions   3 of 3 items passed, 2858 s
    PASS  constrained  19 of 19 items passed, 2858 s
    PASS  sdc          23 of 23 items passed, 2860 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Figures, equal to those of run r13::

    synth_cells=43891 cell_area_um2=7741.3 wire_length_um=1.1906e+06 power_mw=100.83
    setup_slack_ns=0.039554 hold_slack_ns=0.011313 bench_report_latency_cycles=9 bench_feedthrough_latency_cycles=2

The run wrote the hand-off constraints with the script of that commit, which picked their port reference before reading any parasitics.
A later commit reads the hand-off SPEF first; the views of the r12 layout were written again with it in the main build folder and passed ``make views``, but no clean checkout has run since.
No ``--release`` run was made for 1.1; its bars leave nothing open, so it would fail on the mutant check as run r10 did for 1.0.
