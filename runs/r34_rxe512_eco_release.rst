r34: release run of ``rxe512_eco``, and the hand-off SPEF from sign-off's extractor
===================================================================================

Release run
-----------

The release run ``signoff run signoff/rxe512_eco.toml --release -j 8 --out build/signoff/rxe512_eco-release`` ran
in the fresh clone of runs r30 to r33, at commit abe8be2, whose ``runs/signoff.csv`` holds the figures that run r33
recorded, on the layout that run r33 judged (``fill.def`` of ``rxe512_eco`` as built there at commit 0e79559).
Its own folder kept that of run r33, which the own checks read, intact.
From its fourth minute the views of ``rxe`` and then ``rxe512`` were written and checked in the main checkout beside
it; the highest memory reading taken meanwhile was 31 GB of the machine's 47 GB.
It took 69 minutes and ended SIGNOFF PASS with 29 checks passed and nothing open::

    PASS  bench        16 of 16 items passed, 120 s
    PASS  design       14 of 14 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  gatesim      24 of 24 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  frozen       7 of 7 items passed, 789 s
    PASS  rtl          7 of 7 items passed, 1206 s
    PASS  lvs          7 of 7 items passed, 1498 s
    PASS  slack        36 of 36 items passed, 1840 s
    PASS  ir           2 of 2 items passed, 2202 s
    PASS  drc          3 of 3 items passed, 2501 s
    PASS  sdc          23 of 23 items passed, 3698 s
    PASS  routing      6 of 6 items passed, 4115 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe512_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock is not applicable outside the project's tree, as in runs r24 and r31.
The record check compared every figure with the rows of run r33 and found all 18 within their bounds, so the
figures of run r33 stand: setup +14.0 ps, hold +12.2 ps, 127.7 mW, 55,947 synthesized cells, die 69,816 um2.
``rxe512_eco`` is therefore signed off.

The hand-off SPEF
-----------------

Runs r29 and r30 read port setup up to 34.8 ps lower and port hold up to 15.6 ps higher with the hand-off SPEF of
``rxe_eco`` than with sign-off's extraction, without a cause.
The cause is the extractor.
The hand-off SPEF was written by the router's own extraction, which is another program than sign-off's OpenROAD
extraction, though both read the kit's one set of rules; OpenROAD's grounds coupling under 0.1 fF.
``scripts/spef_compare.py``, run on the final layout of ``rxe512_eco`` (the clone's build, at commit abe8be2) with
the old hand-off SPEF first and sign-off's ``parasitics/SS.spef`` of run r33 second, read::

    nets: 76609 in the first, 76580 in the second, 76580 in both
    only in the first: 29 (haddr[12], haddr[13], haddr[14], haddr[15], haddr[16] and more)
    figure                    nets   median       p5      p95  differ
    total capacitance        76580   0.9047   0.7204   1.0089   76418
    grounded capacitance     76580   0.5894   0.3041   0.8283   76566
    coupling capacitance     43199   1.2929   1.0708   3.0305   76059
    resistance               76580   1.0156   1.0055   1.0277   76399

Sign-off's extraction thus gives a net a tenth less total capacitance at the median, a quarter less at the 5th
percentile, with less of it grounded and more of it coupled; the extra capacitance of the router's extraction slows
the port paths, which lowers setup and raises hold.
The SPEF of the ECO stages, which ``flow/extract.tcl`` writes with OpenROAD from a DEF of the same layout, equalled
sign-off's ``SS.spef`` on every net, and sign-off's ``FF.spef`` is the same file as its ``SS.spef``.

Since commit d5dd994 ``scripts/write_views.tcl`` writes the hand-off SPEF with ``flow/extract.tcl`` from a DEF of
the final database.
In the clone at commit 3ad47c6 the views of both ECO levels were written again, and ``make spef-compare``,
``make port-slack-gap`` and ``make hold-margin`` ran against the sign-off runs r30 (``rxe_eco``) and r33
(``rxe512_eco``).
In the main checkout, at the same commit, the views of ``rxe`` and ``rxe512`` were written and checked again, and
since no sign-off run of the frozen levels was at hand in this release, ``signoff run signoff/LEVEL.toml --only slack
-j 4 --out build/signoff/LEVEL`` ran for each (not a sign-off; it read +74.7 ps setup and +12.1 ps hold at ``rxe``
and +72.6 ps and +12.2 ps at ``rxe512``, the figures of 1.3), against which the three checks then ran:

==============  =======================  =======================  =======================  =======================
check           ``rxe_eco``              ``rxe512_eco``           ``rxe``                  ``rxe512``
==============  =======================  =======================  =======================  =======================
spef-compare    58,487 nets, 0 differ    76,580 nets, 0 differ    58,335 nets, 0 differ    76,383 nets, 0 differ
port-slack-gap  0.0 ps setup and hold    0.0 ps setup and hold    0.0 ps setup and hold    0.0 ps setup and hold
views           pass, 10,040 arcs        pass, 10,040 arcs        pass, 10,040 arcs        pass, 10,040 arcs
hold-margin     pass, worst gap 5.35 ps  pass, worst gap 0.30 ps  pass, worst gap 5.35 ps  pass, worst gap 0.72 ps
==============  =======================  =======================  =======================  =======================

With the new SPEF every port of all four levels has the slack that sign-off's extraction gives it, at both corners
(the largest gap, +0.0 ps, in every interface), so a top that times the block from its hand-off SPEF reads the
ports as sign-off does.
The views check's widest arcs were +0.4 ps optimistic and -1.5 ps pessimistic at ``rxe_eco`` and +0.2 and -1.3 ps
at ``rxe512_eco``, within its limits of 1 and 3 ps.
The hold-margin check's worst gap at ``rxe_eco`` is +5.35 ps, of the flow's reading over the flat reading with the
hand-off SPEF at ``report.prefix.late_distances[65]``, and the flow over sign-off reads +3.91 ps, both against the
margin of 8 ps, where run r30 read 6.75 ps; at ``rxe512_eco`` the worst gap is +0.30 ps, where run r32 read 4.42 ps.
At the frozen levels the worst gaps are 5.35 ps at ``rxe``, on the same endpoints as at ``rxe_eco``, and 0.72 ps at
``rxe512``, where release 1.3 read 7.5 ps and 5.9 ps with the router's extraction.

The LEF abstract ``rxe512_eco.lef`` of the layout judged here is byte-identical to ``rxe512.lef`` of the frozen
level (``cmp``), as the frozen pins and outline require.

The hand-off views of release 1.3 (commit 4347201) came from the router's extraction; the views of ``rxe`` and
``rxe512`` written at this commit come from the same databases with sign-off's extraction.

Shift-mode setup
----------------

The integration notes (section Scan) give the cause of the lower shift-mode setup of the ECO levels, read from the
worst paths of runs r30 and r33 and the cell positions of their final DEFs: the command register's new write decode
and data-select gates stand in the free gaps of the frozen layout, up to 82 um from their flops, on the
``hclk`` to ``clk`` crossing under its 1,000 ps bound.
