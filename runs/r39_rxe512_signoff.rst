r39 whole sign-off of rxe512 at the second base
===============================================

In the fresh clone of run r38 (commit 2924c9e), with no build of ``rxe512`` in it, ``make LEVEL=rxe512 signoff SIGNOFF_ARGS="--record -j 8"`` rebuilt ``rxe512`` from synthesis to GDS and the hand-off views, ran the whole sign-off with ``--record``, and then every own check.
It ran after the sign-off of r38 had ended, beside r38's own checks, and took 89 minutes.
The final DEF is byte-identical to that of run r37 in the main checkout (sha256).
Sign-off ended::

    SIGNOFF PASS rxe512: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable outside the project's tree, and ``signoff lock`` in the tree passed.
The run wrote the level's rows of ``runs/signoff.csv``, which commit 28806a0 holds with those of r38.

Figures
-------

=======================================  ===============  ===============  =======================
figure                                   r39              1.3 (r21)        1.4 (r32, r33)
=======================================  ===============  ===============  =======================
setup, func, slow corner                 +3.2 ps          +72.6 ps         +14.0 ps
setup, func, fast corner                 +233.4 ps        -                -
hold, func, fast corner                  +10.1 ps         +12.2 ps         +12.2 ps
hold, func, slow corner                  +31.3 ps         -                -
setup, shift, slow corner                +238.6 ps        +238.7 ps        +31.1 ps
``clk`` port register skew, slow corner  29.8 ps          26.3 ps          -
static IR drop, VDD / VSS                0.65% / 0.89%    0.72% / 0.81%    0.80% on the worse rail
power on the workload, typical           128.3 mW         127.6 mW         127.7 mW
cells, synthesized / placed              55,784 / 71,577  55,738 / 71,126  -
mutants, all / control                   29/30, 20/20     29/30, 20/20     29/30, 20/20
=======================================  ===============  ===============  =======================

The dashes are figures that those runs' records do not give.
The setup slack is that of the layout record r37, which gives its cause: the report unit's rank counts, prefix adders and the symbol read into chunk 12's hit register, placed differently by global placement from the same logic.
The worst path is ``report.chunks[2].encoder.hit_reg[69]`` to ``halves[12]``, a rank count of 12 full adders.
The earliest ``clk`` port register is ``feedthrough.second_data[469]`` at 334.5 ps against the mean of 364.3 ps, with both feedthrough clock gates at the flow's fixed size, against 26.3 ps in 1.3 with the sizes that the tree builder chose.
The static drop's worst points are a clock buffer of chunk 7's encoder on VDD and the south clock tap of group 3 on VSS.

Own checks
----------

All passed in the same make run (``own checks passed``):

=====================  ======================================================================================
check                  result
=====================  ======================================================================================
scan-shift             16 of 16 chains shift, 852 or 853 flops on ``clk`` and 143 on ``hclk``, spare flops included
xprop                  0 unknown control outputs after reset
vt-share               SLVT 0.00%, LVT 47.29%, RVT 52.71% of 71,577 cells
layout-figures         utilization 54.2%, ``clk`` insertion 359/392/420 ps at 11,939 flops
bench-latency          worst report latency 11 cycles, feedthrough 2 cycles in all 12 runs
views                  10,040 arcs within the limits, +0.3 ps most optimistic, -1.3 ps most pessimistic
hold-margin            worst gap 0.80 ps against the margin of 8 ps
abstract-trial         1,289 of 1,289 nets routed from port to block pin, 0 router violations
=====================  ======================================================================================

After the run, ``make LEVEL=rxe512 spef-compare`` found the hand-off SPEF equal to sign-off's extraction on all 75,741 nets, and ``make LEVEL=rxe512 port-slack-gap`` a gap of +0.0 ps in setup and hold on every interface.
The LEF abstract ``rxe512.lef`` and the hand-off pin list are byte-identical to those of release 1.3 (``cmp``).
