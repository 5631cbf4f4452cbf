r27 cause of the lower static drop of rxe512
============================================

Release 1.3 signed off ``rxe512`` with a static drop of 0.72% on VDD and 0.81% on VSS, against 1.13% and 1.10% for ``rxe``, although the derivative draws 26% more power at nearly the same power per area.
This run finds the cause from the drop analysis of both frozen layouts.
The sign-off IR check ran alone on each level, side by side, at commit 33ef2f7::

    signoff run signoff/rxe.toml --only ir --out build/signoff/ir-rxe
    signoff run signoff/rxe512.toml --only ir --out build/signoff/ir-rxe512

It read the ``fill.def`` of ``rxe`` (sha256 beginning ``f92e29fa41fa014a``) and of ``rxe512`` (``11737efc8f225293``), the databases that run r25 rebuilt, and ran its own workload for the activity.
Both runs passed, in 968 s and 1,297 s, with the figures of runs r16 and r21::

    pass drop/VDD: 1.1309 % (at most 3), 7.92 mV at clkbuf_0_report_chunks_9__encoder__0427_ (48.654, 28.89)
    pass drop/VSS: 1.104 % (at most 3), 7.73 mV at clkbuf_leaf_1_clock_tap_2_south (296.028, 22.68)
    note: static, with ideal supplies: VDD over its 25 pin shapes on M9; VSS over its 24 pin shapes on M9

    pass drop/VDD: 0.72157 % (at most 3), 5.05 mV at rebuffer15530 (175.797, 20.79)
    pass drop/VSS: 0.80543 % (at most 3), 5.64 mV at clkbuf_0_clk (2.754, 93.96)
    note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 32 pin shapes on M9

The solver's logs give 101 mW and 128 mW in total.
The per-node files of the check (``ir/NET.voltage.csv`` and ``ir/NET.current.csv``) give the voltage at every cell pin on M1 and the current in every segment of the grid.
The straps, rails and via stacks were read from the special nets of each ``fill.def``.

Where the worst points lie
--------------------------

Every worst point lies on the M1 rail of a row that ends at a macro or at the core edge, beyond the last stack of vias from M2 to M9 on that row.
M1 and M2 run together along the rows, joined by via arrays over their whole length, and the stacks stand under the M9 straps, so the end of a row beyond its last stack is fed from one side only.
The nearest M9 pin shape in plan lies only 2.26 um (``rxe``) and 2.28 um (``rxe512``) from the VDD worst points, but in both layouts it runs over the macro at which the row ends and has no via to the row.

==========  ====  ====================  ===============  =============  ===============  =============  ======================  ==============
level       rail  worst pin on M1 (um)  drop             M9 shape (um)  last stack (um)  rail end (um)  at stack, on rail (mV)  into rail (uA)
==========  ====  ====================  ===============  =============  ===============  =============  ======================  ==============
``rxe``     VDD   (48.654, 28.890)      7.916 mV, 1.13%  2.26           10.32            10.92          1.40, 6.52              36.8
``rxe``     VSS   (296.028, 22.680)     7.728 mV, 1.10%  3.48           9.10             9.70           1.31, 6.42              40.4
``rxe512``  VDD   (175.797, 20.790)     5.051 mV, 0.72%  2.28           8.20             8.77           1.29, 3.77              23.8
``rxe512``  VSS   (2.754, 93.960)       5.638 mV, 0.81%  6.01           6.61             7.21           1.72, 3.92              31.6
==========  ====  ====================  ===============  =============  ===============  =============  ======================  ==============

The M9 shape column gives the distance in plan to the edge of the nearest pin shape of the rail's own net, the last stack column the distance along the rail to the centre of the nearest stack, and the rail end column the length of rail from that stack to the row's end.
The drop at the stack is that of the cell pin nearest the stack on the same rail, and the current into the rail is the sum over M1 and M2 0.3 um beyond the stack, toward the row end.

At ``rxe`` the VDD worst point is a clock buffer behind a clock gate of report chunk 9 (BUFx12f, 17.4 uW), in a south-band row that ends at the west edge of context SRAM bank 0, and the VSS worst point is a leaf clock buffer of the south tap of group 2 (BUFx12f, 12.9 uW), in a row that starts at the east edge of context SRAM bank 1.
At ``rxe512`` the VDD worst point is a row end at the west edge of the report FIFO SRAM, where a BUFx4 and fillers stand and the current comes from the cells along the row, and the VSS worst point is the root buffer of ``clk`` in the west strip (BUFx12f, 6.9 uW).
Between 69% and 83% of each drop falls along the rail beyond the last stack.
The rails are 18 nm wide, which gives 27.9 ohm/um for M1 and M2 together at the kit's 1.268 and 0.832 ohm/sq, and the drop along the rail is 0.61 to 0.69 of the current times the rail's resistance to the worst point, as for a load spread along the rail with more of it near the end.

The drop analysis holds the M9 straps at the supply, so the stacks and the rails set the whole figure.
The same clock root buffer of the west strip drops 5.54 mV on VSS at ``rxe`` as well, so the VSS figure of ``rxe512`` comes from a place that is laid out alike at both levels, with one VSS stack in a 12 um strip.

Strap pitch and power
---------------------

===============================  =================  =================
figure                           ``rxe``            ``rxe512``
===============================  =================  =================
M9 pin shapes, VDD / VSS         25 / 24            33 / 32
M9 strap width and pitch         1.2 um, 13.180 um  1.2 um, 11.087 um
longest rail end, VDD / VSS      13.15 / 12.17 um   8.77 / 10.09 um
power, workload, typical corner  100.9 mW           127.6 mW
of which SRAMs                   81.3 mW            104.6 mW
power over the core              1.87 W/mm2         1.89 W/mm2
logic power over the row area    0.630 W/mm2        0.595 W/mm2
===============================  =================  =================

Only M1, M2 and the M2 to M9 stacks feed the cells, and the stacks follow the M9 straps, whose pitch is an eighth of a group's width (105.44 um against 88.70 um).
The pair over the west strip stands 19.186 um (``rxe``) and 17.295 um (``rxe512``) from the next pair.
The M8 straps (0.8 um at 10.8 um) and M5 straps (0.216 um at 4.8 um) stand over the macros only.
Power was summed from the check's ``power/instances.tsv`` and the macro power of the limits, and the row area from the rows of each DEF (31,163 and 38,553 um2).
Of the 26.7 mW that ``rxe512`` draws beyond ``rxe``, 23.4 mW is SRAM power, which reaches the macros over M8, M5 and their M4 pins and does not pass the rails.
The logic power per row area is 6% lower at ``rxe512``.

Cause
-----

The drop is set by the length of rail between a row's end and its last via stack, and by the current drawn along it, mostly by clock buffers.
A row that ends just short of a strap over a macro keeps most of a strap pitch of rail beyond its last stack, 10.92 um at ``rxe`` and 8.77 um at ``rxe512`` for the VDD worst points, which both end about 2.3 um short of such a strap.
The shorter pitch of ``rxe512`` therefore shortens these rail ends, from 10.3 and 9.1 um to 8.2 and 6.6 um at the worst points and from 13.2 and 12.2 um to 8.8 and 10.1 um at the longest, and the current into them is lower, 23.8 and 31.6 uA against 36.8 and 40.4 uA.
On VDD the drop along the rail is 1.73 times as large at ``rxe``, where the rail end carries 1.54 times the current over 1.26 times the length, and the whole drop 1.57 times.
On VSS the rail ends in the south band shrink as well (the row east of context SRAM bank 1 from 9.70 to 5.50 um), and the worst point moves to the west strip, which is laid out alike at both levels.
The extra power of ``rxe512`` is mostly SRAM power and does not reach the rails.

A model in which the drop scales with the square of the strap pitch and with the power density gives a ratio of 1.40 with the whole power over the core and 1.50 with the logic power over the row area, against 1.57 on VDD and 1.37 on VSS.
The figure of 1.51 that an earlier estimate gave could not be reproduced from these inputs.
The model reads the worst point as lying midway between two stacks, which holds for neither rail.

Not checked
-----------

No layout was changed or rebuilt, and no variant of the grid was analysed, so the effect of a stack closer to a row end was not measured.
An earlier estimate of 10.22 um along the rail from the ``rxe`` VDD worst point to its stack was not confirmed, because the stack's centre lies 10.32 um away and the edge of its cut array about 10.1 um.
The drop at a stack rests on the nearest cell pin, within 0.05 um of it, since the voltage file holds cell pins only.
The SRAM power and the drop are estimates, as in runs r16 and r21.
