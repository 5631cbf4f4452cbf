r32: ``rxe512_eco`` from the fresh clone, sign-off's layout checks and own checks
================================================================================

The fresh clone of run r30 built ``make LEVEL=rxe512_eco gds view-files`` at 8 threads, which rebuilt the frozen
level ``rxe512`` to its final database (``fill.def`` sha256 ``11737efc8f225293``, as in the main build) and the
ECO stages on it, at commit 0e79559.
The layout has the flow figures of run r28: +14.0 ps setup and +12.2 ps hold in the flow's own timing.

A of sign-off's checks on the layout at commit bdebf42, beside the release run of ``rxe_eco``, judged what the ECO
bears on::

    signoff run signoff/rxe512_eco.toml --only frozen,equiv,gatesim,parasitics,slack,power,ir,goals -j 4 \
        --out build/signoff/partial-rxe512_eco

    PASS  equiv        6 of 6 items passed, 338 s
    PASS  frozen       7 of 7 items passed, 549 s
    PASS  gatesim      24 of 24 items passed, 998 s
    PASS  power        4 of 4 items passed, 1422 s
    PASS  parasitics   3 of 3 items passed, 1499 s
    PASS  slack        36 of 36 items passed, 1500 s
    PASS  ir           2 of 2 items passed, 2260 s
    ERROR goals        2 of 7 items passed, 0 s

The goals of no moved cell and at most 750 added cells passed; the five others (bench figures and die area)
measure figures of checks that this run left out, and so could not be judged.
The run was no sign-off: bench, design, coverage, mutants, crossings, DRC, LVS, routing, clocks, SDC and the rest
did not run on this layout, and the bench, coverage and mutants of the patched RTL are those of run r26.

==============================  ===================  ===================
figure                          ``rxe512``, r21      ``rxe512_eco``
==============================  ===================  ===================
setup, slow corner              +72.6 ps             +14.0 ps
hold, fast corner               +12.2 ps             +12.2 ps
scan shift setup                +238.7 ps            +31.1 ps
power on the workload           127.6 mW             127.7 mW
IR drop, worse rail             0.81%                0.80% (5.609 mV)
cells added / removed           -                    622 / 425
cells resized / moved           -                    42 / 0
nets rerouted                   -                    2,089
==============================  ===================  ===================

The LEF abstract of the earlier build of run r28 equals ``rxe512.lef`` byte for byte (run r29).

Own checks
----------

The own checks that need no whole sign-off ran in the clone at commit bdebf42, the hold margin against the
timing of the run above (``HOLD_REPORT=build/signoff/partial-rxe512_eco``):

==================  =======  ===========================================================================
check               result   figure
==================  =======  ===========================================================================
scan-shift          pass     16 of 16 chains shift, ``clk`` 14 chains of 843 to 846 flops, ``hclk`` 2 of 121 to 124
xprop               pass     0 unknown control outputs after reset
vt-share            pass     0% SLVT, 46.66% LVT, 53.34% RVT of 71,323 cells
bench-latency       pass     report latency worst 11 cycles, feedthrough 2 in all 12 runs
hold-margin         pass     worst gap 4.42 ps against the margin of 8 ps
layout-figures      pass     utilization 54.1%
abstract-trial      pass     a top placed and routed the block from its LEF abstract with 0 violations
==================  =======  ===========================================================================

The views check did not run on this build; on the earlier build of run r28 it passed (run r29).

Whole sign-off with ``--record`` (run r33)
-----------------------------------------

``signoff run signoff/rxe512_eco.toml --record -j 12`` then ran in the clone at commit 573634b on the same
layout, took 64 minutes and ended SIGNOFF PASS with 28 checks passed::

    PASS  drc          3 of 3 items passed, 1555 s
    PASS  ir           2 of 2 items passed, 1701 s
    PASS  clocks       16 of 16 items passed, 3305 s
    PASS  sdc          23 of 23 items passed, 3307 s
    PASS  routing      6 of 6 items passed, 3816 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rxe512_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures equal those of the checks above (setup +14.0 ps, hold +12.2 ps, 127.7 mW) and were written to
``runs/signoff.csv``.
The release run of ``rxe512_eco`` has not run.
