r10 clean checkout and release run
==================================

A fresh clone of commit 58b8936, with ``build`` a link to an empty folder and an empty home folder, ran ``make signoff THREADS=8`` once.
It synthesized the RTL, took the layout to GDS, wrote the hand-off views, ran ``signoff run signoff/rxe.toml`` in both modes and then the own checks, in 52 minutes: 5 minutes to GDS, 41 minutes of sign-off and 6 minutes of own checks.

The run ended SIGNOFF OPEN: 28 checks passed, among them ``record`` (18 of 18 figures within 2% of ``runs/signoff.csv``), and the one open item is the mutant check, the fault of the command's simulator that r07 describes.
Frozen, antenna, rebuilt, levels and faults had nothing to judge.
Every figure of the report equals that of r09 except the RTL simulation time (3.3 s against 3.2 s), so the build repeats from committed files.

Verdicts that differ from r09, and the last line::

    OPEN  mutants      0 of 1 items passed, 164 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed::

    SCAN SHIFT PASS: 16 of 16 chains shift (clk 14 chains of 675-676, hclk 2 chains of 121-121 flops), build 6 s, total 12 s
    XPROP PASS: 0 unknown control outputs after reset, 0 wrong levels in reset, over 503 clk and 252 hclk edges (0 s)
    VT SHARE PASS: SLVT 0.00% (limit 32%), LVT 36.93%, RVT 63.07% of 59419 cells, 15 macros apart
    LAYOUT FIGURES PASS: utilization 53.8% (cells 25.0% of the area outside macros); clk insertion 340/359/376 ps min/mean/max at 9457 flops and 260/292/329 ps at 15 macros, skew 163 ps setup -178 ps hold
    BENCH LATENCY PASS: report latency worst 11 cycles (limit 11) over 12 runs, feedthrough 2 cycles required in all 12 runs, 12 of 12 runs pass the bench (3 s)
    MUTANTS PASS
    views: pass, 64 arcs within the limit
    own checks passed

Release run
-----------

In the same clone, ``signoff run signoff/rxe.toml --release`` then ran over the same build, in 40 minutes.
The release bars leave nothing open, so the mutant check, which stops the same way with no mutant on, counts as a failure there::

    ERROR mutants      0 of 1 items passed, 162 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the figures of r09.
Release 1.0 therefore goes out from this layout, not signed off, with the mutant check as its one open item: its cause is the command's simulator (r07), its best figure is the own check's 26 of 30 and 19 of 20, and the README lists the release and its known limitations.
