r30: ``rxe_eco`` from a fresh clone, its whole sign-off and its own checks
==========================================================================

A fresh clone of commit 3a65663 with an empty build folder and an empty home folder built ``make LEVEL=rxe_eco gds
view-files`` at 8 threads, which first rebuilt the frozen level ``rxe`` from synthesis to its final database.
The clone then took commit 0e79559, which names the ECO's new cells and nets with escaped brackets, and
``make LEVEL=rxe_eco gds`` built the ECO stages again on the frozen database, whose inputs had not changed.
At commit 43bb52e ``make LEVEL=rxe_eco signoff SIGNOFF_ARGS="--record -j 8"`` ran the whole sign-off and, at
commit bdebf42, the own checks.

Frozen databases
----------------

============================  ====================  ====================
file                          this clone            main build, run r25
============================  ====================  ====================
``build/rxe/fill.def``        ``f92e29fa41fa014a``  ``f92e29fa41fa014a``
``build/rxe512/fill.def``     ``11737efc8f225293``  ``11737efc8f225293``
============================  ====================  ====================

The sums are sha256, first 16 digits.
The frozen databases of the clone equal those of the main build of this machine byte for byte.
The databases that the release runs of 1.3 judged were on a machine that is gone, and their sums were not
recorded, so the comparison with them rests on run r24, which found every stage's DEF of a clean checkout
byte-identical to the main build of that time.
In the clone four stages of ``rxe512`` (floorplan to global placement) were once run at 4 threads by mistake,
since the layout stamps carry the thread count, and were then run again at 8 threads, after which every later
stage found its inputs unchanged and its database stood.

Whole sign-off with ``--record``
--------------------------------

The run took 36 minutes and ended SIGNOFF PASS with 28 checks passed::

    PASS  equiv        6 of 6 items passed, 223 s
    PASS  frozen       7 of 7 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 481 s
    PASS  parasitics   3 of 3 items passed, 830 s
    PASS  slack        36 of 36 items passed, 834 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 1820 s
    PASS  sdc          23 of 23 items passed, 2181 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rxe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock is not applicable outside the project's tree, as in run r24.

=============================  ==================  ==================
figure                         ``rxe``, r16        ``rxe_eco``, r30
=============================  ==================  ==================
setup, slow corner             +74.7 ps            +7.7 ps
hold, fast corner              +12.1 ps            +12.2 ps
scan shift setup               +197.1 ps           +50.4 ps
``clk`` port register skew     35.7 ps             35.4 ps
power on the workload          100.9 mW            101.0 mW
IR drop, worse rail            1.13%               1.13%
placed cells                   54,262              54,414
cell area                      7,722.6 um2         7,741.0 um2
synthesized cells              43,748              43,845
cells added / removed          -                   571 / 419
cells resized / moved          -                   43 / 0
nets rerouted                  -                   2,186
mutants caught                 29 of 30, 17 of 20  29 of 30, 17 of 20
coverage, lines and branches   100% / 100%         100% / 100%
=============================  ==================  ==================

The setup slack is that of ``context_store.restore_valid[2]``, behind the new clear and forwarding logic, as in
the flow's timing of run r28 (+8.1 ps).
Why the scan shift setup fell by 146.7 ps was not read.

Own checks
----------

==================  =======  ===========================================================================
check               result   figure
==================  =======  ===========================================================================
scan-shift          pass     16 of 16 chains shift, ``clk`` 14 chains of 675 to 679 flops, ``hclk`` 2 of 122 to 123
xprop               pass     0 unknown control outputs after reset
vt-share            pass     0% SLVT, 43.27% LVT, 56.73% RVT of 54,414 cells
layout-figures      pass     utilization 53.1%
bench-latency       pass     report latency worst 11 cycles, feedthrough 2 in all 12 runs
views               pass     10,040 arcs within 1 ps of optimism and 3 ps of pessimism
hold-margin         pass     worst gap 6.75 ps against the margin of 8 ps, at ``regs.report_count[2]``
abstract-trial      pass     1,289 of 1,289 nets routed to the block's pins, 0 violations, 25 and 24 supply pins
==================  =======  ===========================================================================

``make own-checks`` ended with "own checks passed".
The LEF abstract ``rxe_eco.lef`` of this layout is byte-identical to ``rxe.lef`` of the frozen level (``cmp``,
sha256 ``023d80aff0e5e5a6``), as pins and outline are frozen.

Hand-off SPEF against sign-off's extraction
-------------------------------------------

``make LEVEL=rxe_eco port-slack-gap`` at commit bf3d995 read every port's worst slack with the hand-off SPEF
and with this run's ``SS.spef`` and ``FF.spef``, one corner a session.
The gap is the hand-off reading less sign-off's, and the worst slacks are sign-off's:

=============  =====  =====================  ==========================  =========================
interface      side   worst setup, slow      largest setup gap           largest hold gap, fast
=============  =====  =====================  ==========================  =========================
byte stream    in     +129.4 ps              +8.8 ps (``in_keep[1]``)    +4.4 ps (``in_data[9]``)
byte stream    out    +96.8 ps               +10.2 ps (``in_ready``)     -1.0 ps
reports        out    +99.7 ps               -26.5 ps (``rep_data[47]``) +15.1 ps (``rep_data[47]``)
feedthrough    in     +112.7 ps              -34.8 ps (``ft_in_data[487]``)  +15.6 ps (``ft_in_data[126]``)
feedthrough    out    +124.1 ps              -25.8 ps                    +11.7 ps
AHB-Lite       in     +558.8 ps              -22.1 ps (``haddr[5]``)     +4.5 ps
AHB-Lite       out    +356.9 ps              -24.5 ps (``hrdata[28]``)   +6.1 ps
=============  =====  =====================  ==========================  =========================

The figures equal those of run r29 on the earlier build.
With the hand-off SPEF the whole block reads -6.5 ps setup at the slow corner, where the same session with
``SS.spef`` reads +8.1 ps, and +12.4 ps hold at the fast corner against +12.2 ps with ``FF.spef``.
The hand-off SPEF reads hold at the ports up to 15.6 ps above sign-off's extraction, so a top that times the
block from it is optimistic by more than the block's hold margin of 8 ps; the cause was not found.

Not run here
------------

The release run is recorded in run r31.
