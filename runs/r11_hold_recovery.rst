r11 and r12 hold buffers taken out at their causes
==================================================

The layout of run r09 carried 4,988 hold buffers among 59,419 placed cells.
``make hold-buffers`` classes each one by the paths that it delays: scan links between two flops on one clock leaf, under one clock gate, or under different gates or taps; paths from the feedthrough inputs; paths from or to other ports; and the rest, called functional.
The counts came from three causes, each of which was read from the paths before anything changed.

Causes
------

The hold margin was 20 ps, set when sign-off had read a hold path about 10 ps below the flow.
``make hold-margin`` now measures that gap endpoint by endpoint, at the fast corner in both modes, on every endpoint under 50 ps in either reading.
On the r09 layout the flow read at most 9.7 ps above sign-off, on a scan link in the feedthrough's second stage (45.3 against 35.6 ps), with a median of +0.7 ps.
A top that times the block flat from the hand-off SPEF read every inner path as the flow did.
A scan link on one clock leaf leaves about 10.7 ps without a buffer (run r08), so the 20 ps margin alone asked for 1,667 buffers there.

The global-route stage padded port paths that the routed block does not need.
Its estimate reads the clock trunk half again as slow as the extracted wires, which widens the gap between the early port reference and the late capture clock::

    fast corner, late arrival          global-route estimate   extracted (r09)
    clock_trunk_west_buffer/Y          43.8                    29.2
    clock_trunk_middle_buffer/Y        47.4                    29.3
    clock_trunk_0_buffer/Y             50.9                    31.7
    feedthrough.first_data[300]/CLK    281.8                   220.0

The hold repair of that stage added 1,329 buffers, among them all four on the setup-critical path from ``in_valid`` to ``ingress.slot[1][38]`` (``hold43600`` and ``hold43601`` behind ``ingress._1429_``, ``hold43631`` and ``hold43632`` at the flop), none of which is in the clock-tree stage's database.
In the final r09 layout that endpoint held 60.5 ps of hold slack, 33 ps of it from those two buffers.

The feedthrough's first stage was clocked at the port reference (-0.8 ps on average at the fast corner), while its inputs need hold delay for the derate between the early reference and the late capture clock (about 20 ps), the flop's hold time and the uncertainty.
Each input took one or two buffers (1,195 in all).

Changes
-------

Run r11 made three changes, all in the layout flow:
the hold margin went to 10 ps, from the r09 gap;
the global-route stage runs no hold repair with a margin, though its setup repair still mends endpoints that its estimate reads below zero hold (49 buffers in r12);
and the feedthrough's two clock gates take their clock from the net ahead of the north tap buffer that the tree builder hung them on, so that both stages move earlier together and the paths between them keep their skew.
Before hold repair after the clock tree, nets that drive a pin with less than 100 ps of setup slack and pins that need hold delay now have the latter split off behind a buffer, which the hold repair then pads (nine nets in r11, eight in r12).

r11 came to 553 hold buffers with sign-off hold at +5.2 ps, but ``make hold-margin`` failed on it: the flow read ``feedthrough.first_data[112]/D`` at 68.7 ps and sign-off at 46.3 ps.
Read with sign-off's parasitics in the flow's own timer the path gave 48.4 ps, so the timers agreed and the extraction did not.
The layout tool's extractor read the input repeaters ``rebuffer31439`` and ``rebuffer31440`` at 28.6 and 31.9 ps against 22.0 and 25.9 ps, and the clock trunk buffers at 29.0, 31.2 and 33.1 ps against 31.7, 34.5 and 36.1 ps.
With the inputs no longer behind hold buffers, the wire share of these paths grew, and the difference with it.

Run r12 therefore has the eco stage extract the routed wires with OpenROAD, as sign-off does (``flow/extract.tcl``).
The gap then fell to a median of 0.0 ps.
Read this way the r09 layout gave at most +1.5 ps against sign-off and +6.6 ps against the flat reading, which still comes from the layout tool's extraction, and the r11 layout +7.8 ps and +5.6 ps.
The margin was set to 8 ps, the larger worst gap rounded up (design plan, section Timing closure).

Figures
-------

r09 is the layout of commit 41952ee, rebuilt at 8 threads with figures identical to the record of run r09.
r12 is the layout flow of commit a8f05e6.
Sign-off figures come from ``signoff run --only slack,electrical,power,placement,routing`` on r12 and from the whole run r09 before.

=========================================  ===============================  ===============================
figure                                     r09                              r12
=========================================  ===============================  ===============================
hold buffers, scan link on one leaf        1,667                            0
hold buffers, scan link under one gate     449                              62
hold buffers, scan link, other gate/tap    306                              46
hold buffers at the feedthrough inputs     1,195                            25
hold buffers, other ports                  349                              139
hold buffers, functional                   1,022                            190
hold buffers, all                          4,988                            462
placed cells (fill and taps aside)         59,419                           54,722
cell area (sign-off)                       8,081.0 um2                      7,741.3 um2
power, workload, typical corner            101.35 mW                        100.83 mW
wire length (sign-off)                     1,193,490 um                     1,190,600 um
setup, func, slow corner (sign-off)        +17.2 ps (``in_valid``)          +39.6 ps (chunk 9 count)
hold, fast corner, both modes (sign-off)   +21.0 ps (feedthrough link)      +11.3 ps (AHB scan link)
flow's worst hold gap over sign-off        +9.7 ps (layout tool's wires)    +2.3 ps
=========================================  ===============================  ===============================

The r12 hold buffers include the eight split buffers.
The hold gaps were read with the constraints ahead of the parasitics; ``make hold-margin`` now reads the parasitics first, as sign-off does, and gives +0.8 ps on r12.
All five targets of the job are met: at most 2,500 hold buffers, setup and hold at or above zero, and cell area and power below r09's.

Clock arrival at the port registers, midway between early and late, against the port reference, from ``make port-clocks`` (minimum, mean and maximum in ps)::

    registers                          r09 fast            r12 fast            r09 slow            r12 slow
    feedthrough first stage, data      -2.7 -0.8 +1.0      -15.2 -14.0 -12.6   -3.4 -1.4 +0.5      -22.5 -21.4 -20.0
    feedthrough second stage           -10.3 -3.5 -1.1     -14.1 -11.5 -9.3    -13.6 -2.0 +0.8     -17.9 -15.1 -8.5
    byte stream inputs                 -7.0 -4.1 +0.3      -2.7 +0.1 +4.9      -16.7 -13.6 -9.2    -10.3 -7.5 -2.8
    report outputs                     -6.9 -5.5 -2.9      -9.4 -8.0 -5.8      -1.8 -0.1 +7.9      -4.5 -2.8 +4.3

The ingress and report registers were left on their taps.
They lie within 5 ps of the reference at both corners, their inputs took 139 hold buffers in all, and clocking the ingress earlier would take time from the worst input path, ``in_valid`` to ``ingress.slot``.

The ``in_valid`` path at the slow corner, from the flow's extracted timing of each layout::

    r09                                                 r12
    in_valid (in)                    749.8              in_valid (in)                    780.4
    input13633/Y    BUFx4             791.1              input13633/Y    BUFx4             822.7
    ingress._1429_/Y AND2x2           837.0              ingress._1429_/Y AND2x4           852.6
    hold43600/Y     BUFx4             904.7              ingress._1520_/Y AND2x2           917.1
    hold43601/Y     BUFx4             947.0              rebuffer5348/Y  BUFx4             997.1
    ingress._1520_/Y AND2x2           985.9              ingress._1552_/Y AO32x1          1084.9
    rebuffer5348/Y  BUFx4            1067.6              hold40739/Y     BUFx4            1135.1
    ingress._1598_/Y AO32x1          1137.1              slot[1][15]/D                    1135.2
    hold43631/Y     BUFx4            1180.5              slack                            +132.6
    hold43632/Y     BUFx4            1221.3
    slot[1][38]/D   slack             +27.0

The one hold buffer left on it, ``hold40739``, sits on the single load of ``ingress._1552_``, whose other inputs carry the short paths from ``in_data`` that need the delay; no split can separate them there.

Worst paths of r12 in sign-off
------------------------------

Setup, functional mode, slow corner: the population count of chunk 9, from ``hit_reg[64]`` to ``halves[12]``, +39.6 ps::

    0.3825 ^ report.chunks[9].encoder.hit_reg[64]$_DFF_P_/CLK
    0.4609 v report.chunks[9].encoder.hit_reg[64]$_DFF_P_/QN
    1.1816 v report.chunks[9].encoder.half_counts[1].counter._213_/SN (FAx1)
    1.2625 ^ report.chunks[9].encoder.halves[12]$_DFF_P_/D
    1.3020   data required time
    0.0396   slack (MET)

Hold, fast corner, both modes: a scan link in the AHB table data, ``table_data[30]`` to ``table_data[35]``, +11.3 ps; the feedthrough inputs follow at +12.0 ps (``ft_in_data[6]``).

What was not checked
--------------------

The split step moved eight nets in r12, and which eight was not listed.
The ``in_valid`` path was cleared by the end of hold repair on global routes, not by the split, since all four of its r09 hold buffers came from that stage.
The flat reading still rests on the layout tool's extraction of the hand-off SPEF, which reads inner hold up to 6.6 ps lower than the flow.
The hold margin rests on three layouts; a layout that differs more may widen the gap, which ``make hold-margin`` shows after its sign-off.
