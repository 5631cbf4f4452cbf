Runs
====

One line for each run that decided something.
The states column tells the level: 384 is ``rxe`` and 512 its derivative ``rxe512``.
WNS and TNS are setup at the slow corner, hold is at the fast corner, both after extraction from detailed routing on, and with ideal clocks before the tree.
Overflow counts global-route edges short of tracks.
DRC is the router's violation count, and in r06 the sign-off deck's markers beyond those of a stock block.
Area is the core area taken by cells and macros, or the cell area where marked.
Runs r02, r03 and r11 used the RTL and flow of the working tree before they were committed, and their records say what they held.

===  ===========  =======  ==============  ========  ==========  =========  ========  ===  ===========
run  states       commit   stage reached   WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC  area (um2)
===  ===========  =======  ==============  ========  ==========  =========  ========  ===  ===========
r01  384/512/640  7378e7c  synthesis       -         -           -          -         -    cells only
r02  512          -        detail_place    -221      -1,654,969  -          0 short   -    52% util.
r03  512          -        fill, GDS       -242.2    -2,212,248  +2.69      0 short   0    36,574
r04  512          7378e7c  detail_place    +14.2     0           -          -         -    -
r05  384          cd5e1dc  fill, GDS       +13.7     0           +22.3      0 short   0    29,090
r06  384          89ca2fc  sign-off        +57.6     0           +5.1       0         0    8,169 cells
r07  384          6d192ea  mutants         -         -           -          -         -    -
r08  384          41952ee  GDS, slack      +17.2     0           +21.0      -         -    8,081 cells
r09  384          41952ee  sign-off        +17.2     0           +21.0      0         0    8,081 cells
r10  384          58b8936  release run     +17.2     0           +21.0      0         0    8,081 cells
r11  384          -        slack           +33.5     0           +5.2       0         0    -
r12  384          a8f05e6  slack, routing  +39.6     0           +11.3      0         0    7,741 cells
r13  384          a8f05e6  sign-off        +39.6     0           +11.3      0         0    7,741 cells
r14  384          a6be712  clean sign-off  +39.6     0           +11.3      0         0    7,741 cells
r15  384          2091958  fill, GDS       +74.7     0           +12.1      0         0    7,723 cells
r16  384          2091958  sign-off        +74.7     0           +12.1      0         0    7,723 cells
r17  384          990418e  release run     +74.7     0           +12.1      0         0    7,723 cells
r18  384          dba2c5f  clean sign-off  +74.7     0           +12.1      0         0    7,723 cells
r19  512          1df0c37  fill, GDS       +35.2     0           +12.2      0 short   0    36,469
r20  384          1df0c37  fill, GDS       +74.7     0           +12.1      0         0    7,723 cells
r21  512          81d8c73  sign-off        +72.6     0           +12.2      0         0    9,902 cells
r22  512          890cfc2  release run     +72.6     0           +12.2      0         0    9,902 cells
r23  384          890cfc2  release run     +74.7     0           +12.1      0         0    7,723 cells
r24  both         2e7b055  clean, GDS      -         -           -          -         -    -
r25  384 ECO      51106eb  ECO routed      +30.7     0           +7.0       -         0    -
r26  both ECO     170e473  bench, mutants  -         -           -          -         -    -
r27  both         33ef2f7  IR check        -         -           -          -         -    -
r28  384 ECO      3a65663  ECO, GDS        +8.1      0           +12.2      -         0    -
r28  512 ECO      3a65663  ECO, GDS        +14.0     0           +12.2      -         0    -
r29  both ECO     37d9db4  own checks      -         -           -          -         -    -
r30  384 ECO      43bb52e  clean sign-off  +7.7      0           +12.2      0         0    7,741 cells
r31  384 ECO      0d709fa  release run     +7.7      0           +12.2      0         0    7,741 cells
r32  512 ECO      bdebf42  layout checks   +14.0     0           +12.2      -         -    -
r33  512 ECO      573634b  sign-off        +14.0     0           +12.2      0         0    -
r34  512 ECO      abe8be2  release run     +14.0     0           +12.2      0         0    -
r35  384/512      ca20aab  bench, mutants  -         -           -          -         -    -
r36  384          2924c9e  fill, GDS       +35.4     0           +11.3      0 short   0    -
r37  512          2924c9e  fill, GDS       +3.2      0           +10.1      0 short   0    -
r38  384          2924c9e  sign-off        +59.8     0           +11.3      0         0    7,896 cells
r39  512          2924c9e  sign-off        +3.2      0           +10.1      0         0    9,980 cells
r40  384          28806a0  release run     +59.8     0           +11.3      0         0    7,896 cells
r41  512          28806a0  release run     +3.2      0           +10.1      0         0    9,980 cells
r42  384          7faa82f  metal trial     -269.3    -321.6      +11.3      -         0    -
r42  512          7faa82f  metal trial     -262.9    -325.4      +10.1      -         0    -
r43  384          23cb564  metal change    +41.7     0           +11.3      -         0    -
r43  512          23cb564  metal change    +2.9      0           +10.1      -         0    -
r44  384          4c109d3  sign-off, part  -         -           -          -         0    -
r45  384          23cb564  sign-off        +49.0     0           +11.3      -         0    7,896 cells
r46  512          d85f9bc  sign-off        +3.1      0           +10.1      -         0    9,980 cells
r47  384          d85f9bc  release run     +49.0     0           +11.3      -         0    7,896 cells
r48  512          d85f9bc  release run     +3.1      0           +10.1      -         0    9,980 cells
r49  384          4cb1282  sign-off        +43.6     0           +12.2      -         0    7,803 cells
r49  512          4cb1282  sign-off        +33.4     0           +12.3      -         0    10,195 cells
===  ===========  =======  ==============  ========  ==========  =========  ========  ===  ===========

Each run has a record in this folder: r01 size trial, r02 first placement, r03 first pass to GDS at 512 states, r04 placement after the constraint and encoder fixes, r05 layout at 384 states, r06 whole sign-off, r07 cause of the failing mutant run and the own mutant check, r08 scan chains ordered by clock gate, r09 whole sign-off of that layout, r10 the same from a clean checkout and the release run, r11 and r12 hold buffers taken out at their causes (one record), r13 whole sign-off of that layout, r14 the same from a clean checkout of release 1.1, r15 layout of the RTL frozen at c7b04c3, r16 whole sign-off of that layout and the mutant check, r17 the release run of 1.2 and r18 the same release from a clean checkout (one record), r19 the first layout of the derivative ``rxe512`` and its choice of arrangement, r20 the layout of ``rxe`` rebuilt with the flow scripts of both levels, r21 the whole sign-off of ``rxe512``, r22 and r23 the release runs of 1.3 for ``rxe512`` and ``rxe``, r24 both levels rebuilt to GDS from a clean checkout (one record), r25 the first ECO of ``rxe_eco`` on the frozen layout of ``rxe``, to the routed and repaired database, r26 the bench, mutants and coverage of both ECO levels on the patched RTL, with the patched bench on the frozen RTL, r27 the cause of the lower static drop of ``rxe512``, from the IR check alone on both frozen layouts, r28 the ECO layouts of both levels with the faults of their first builds, r29 the views, port slacks and own checks of both ECO levels on those layouts, r30 ``rxe_eco`` from a fresh clone with its whole sign-off and own checks, r31 its release run, r32 sign-off's layout checks and the own checks of ``rxe512_eco``, r33 its whole sign-off (one record), r34 its release run, with the hand-off SPEF written by sign-off's extractor and checked at all four levels, r35 the bench, mutants and coverage of the second base (release 1.5), r36 and r37 the layouts of ``rxe`` and ``rxe512`` at that base, with spare cells and the pins of 1.3, r38 and r39 the whole sign-offs of ``rxe`` and ``rxe512`` with ``--record`` from a fresh clone, with their own checks, r40 and r41 the release runs of ``rxe`` and ``rxe512``, r42 the power-up gate in the RTL and as a trial in metal alone on both layouts of release 1.5, which stopped at the timing of the pin's path to the report port, r43 the change in metal alone at ``rxe_metal`` and ``rxe512_metal`` under the corrected constraints, on the 1.5 layouts rebuilt from their commit, r44 the first whole sign-off of ``rxe_metal``, stopped after the port check failed, r45 and r46 the whole sign-offs of ``rxe_metal`` and ``rxe512_metal`` with ``--record`` from a fresh clone, with their own checks, r47 and r48 their release runs, and r49 a sign-off of the base levels as they now lay out from the locked files.
The WNS of r37 is sign-off's reading of the functional mode, that of r43 the flow's own timing of the change with ``scan_en`` held low, because from the eco stage on the flow's own report also times the scan enable, which the functional mode holds low.
``signoff.csv`` holds the figures of the last whole sign-off run of each level, written by the sign-off command with ``--record``.
