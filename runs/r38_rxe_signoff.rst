r38 whole sign-off of rxe at the second base
============================================

A fresh clone of commit 2924c9e with an empty build folder ran ``make LEVEL=rxe signoff SIGNOFF_ARGS="--record -j 8"``.
It rebuilt ``rxe`` from synthesis to GDS and the hand-off views, ran the whole sign-off with ``--record``, and then every own check, in 65 minutes.
The final DEF is byte-identical to that of run r36 in the main checkout (sha256).
Sign-off ended::

    SIGNOFF PASS rxe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable outside the project's tree, as in runs r31 and r34; ``signoff lock`` in the project's tree passed with both locked files equal.
The record check is not applicable to a run that writes the record, and the run wrote the level's rows of ``runs/signoff.csv``.

Figures
-------

=======================================  ===============  ===============  =======================
figure                                   r38              1.3 (r16)        1.4 (r30)
=======================================  ===============  ===============  =======================
setup, func, slow corner                 +59.8 ps         +74.7 ps         +7.7 ps
setup, func, fast corner                 +237.0 ps        -                -
hold, func, fast corner                  +11.3 ps         +12.1 ps         +12.2 ps
hold, func, slow corner                  +24.8 ps         -                -
setup, shift, slow corner                +204.7 ps        +197.1 ps        +50.4 ps
``clk`` port register skew, slow corner  24.7 ps          35.7 ps          35.4 ps
static IR drop, VDD / VSS                1.22% / 1.14%    1.13% / 1.10%    1.13% on the worse rail
power on the workload, typical           101.1 mW         100.9 mW         101.0 mW
cells, synthesized / placed              43,901 / 56,380  43,711 / 54,262  -
mutants, all / control                   29/30, 17/20     29/30, 17/20     29/30, 17/20
=======================================  ===============  ===============  =======================

The dashes are figures that those runs' records do not give.

The worst setup path lies in the emission mask of chunk 5 of the report encoder, from ``mask[77]`` to ``mask[101]``, the loop that the plan budgets as the tightest (about 600 ps).
In 1.3 the worst was the rank count of chunk 11 at +74.7 ps, and in 1.4 the ECO's cells beside the context store's restore.
The report unit holds the worst endpoints, among them ``rep_ready`` into the FIFO's read buffer at +70.0 ps, and the next unit, the state groups, has +96.7 ps.

The ``clk`` port register skew is now set by the flow's size for both feedthrough clock gates, ICGx5, which the tree builder had also chosen at this level: the earliest port register is ``feedthrough.second_data[299]`` at 323.4 ps against the mean of 348.1 ps.

Clear and reset-tail paths, func mode, slow corner: setup into ``ahb.tail_pending`` +708.9 ps, ``ahb.phase_core_target`` +727.2 ps, ``regs.cmd_kind[2]`` +222.8 ps, ``ingress.fs_kind[2]`` +420.7 ps, ``ingress.lk_kind[2]`` +555.0 ps and the flow valid bits +276.5 ps, and ``hreadyout`` from ``ahb.tail_pending`` +195.2 ps of hold.

Own checks
----------

All passed in the same make run (``own checks passed``):

=====================  ======================================================================================
check                  result
=====================  ======================================================================================
rtl-equivalence        equivalent to the patched RTL of 1.4 with the new ``ID`` constant, every register
scan-shift             16 of 16 chains shift, 682 or 683 flops on ``clk`` and 137 or 138 on ``hclk``
xprop                  0 unknown control outputs after reset
vt-share               SLVT 0.00%, LVT 45.33%, RVT 54.67% of 56,380 cells
layout-figures         utilization 53.4%, ``clk`` insertion 347/374/410 ps at 9,550 flops
bench-latency          worst report latency 11 cycles, feedthrough 2 cycles in all 12 runs
views                  10,040 arcs within the limits, +0.4 ps most optimistic, -1.6 ps most pessimistic
hold-margin            worst gap 1.00 ps against the margin of 8 ps
abstract-trial         1,289 of 1,289 nets routed from port to block pin, 0 router violations
=====================  ======================================================================================

After the run, ``make LEVEL=rxe spef-compare`` found the hand-off SPEF equal to sign-off's extraction on all 59,646 nets, and ``make LEVEL=rxe port-slack-gap`` a gap of +0.0 ps in setup and hold on every interface.
The LEF abstract ``rxe.lef`` and the hand-off pin list are byte-identical to those of release 1.3 (``cmp``), so the level is a drop-in for its 1.3 and 1.4 layouts at its pins and outline.
