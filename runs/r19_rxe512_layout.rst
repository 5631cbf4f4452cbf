r19 first layout of the derivative rxe512
=========================================

The derivative ``rxe512`` is the RTL of ``rxe`` (frozen at c7b04c3) at 512 states, under the wrapper ``rxe512_top``.
Its first synthesis gave 55,928 cells, 12,055 of them flops, and 19 macros, and fixed the outline by the rule of ``rxe`` at commit 41c0181: a core of 367.20 x 183.60 um in a die of 371.52 x 187.92 um.
The flow scripts of ``rxe`` ran at 8 threads from synthesis to GDS, with the level taken from ``make LEVEL=rxe512``.
The final layout is that of the flow at commit 1df0c37, and the whole flow took 13 minutes.

.. image:: r19_rxe512_layout.png
   :width: 600

Arrangement
-----------

The plan kept the west ingress strip only if placement at 512 states showed the fill and timing met with it, and otherwise moved the ingress to the west end of the north band so that the row of symbol SRAMs spans the core.
Both were placed with the same netlist in the same outline.
The north-band arrangement was a version of the floorplan, grid, clock tree and placement scripts at commit 56e446d, which left out the strip where it would take a channel below 10 um inside its pin halos.

===========================================  ===================  ==================
figure at detailed placement                 west strip           north band
===========================================  ===================  ==================
channel between pin edges                    10.908 um            12.420 um
rows beside the read pins, fill by channel   22.9 to 26.0%        23.8 to 27.2%
setup, slow corner                           +19.8 ps             -0.1 ps
hold, fast corner                            +0.3 ps              +11.1 ps
gcell edges over the adjusted capacity       106                  396
===========================================  ===================  ==================

The worst setup path of both lies inside a chunk encoder, from the hit register to the halves of the rank count in chunk 11 with the strip, and round the emission mask of chunk 3 in the north band, and not at the ingress.
The ingress in the north band shares the west end of the band with the feedthrough's entry on M4 and M6, and the congestion estimate has four times the edges over capacity there.
The strip met fill and timing, so it was kept, and the scripts went back to those of ``rxe`` (commit c631cc1).
The review's estimate of 34 to 38% fill beside the read pins (finding D3) did not come true, because the group's logic fills the full 84 um height of its channels at the 40% density cap.

The north-band layout was also taken through routing and the eco stage before the decision was made: 0 routing violations, setup +39.4 ps and hold +11.3 ps in the flow's own timing.
It was not signed off and is not kept.

Flow
----

The floorplan gave four groups, channels of 10.908 um, groups of 88.70 um, a west strip of 12.42 um, a south band of 49.82 um, the macro band of 84.00 um and a north band of 49.78 um.
The 257 feedthrough pins on M4 are 3.79 tracks apart and the 256 on M6 2.85.
The floorplan check passes at detailed placement, with 99.8 to 100% of each group's cells in its two channels and every encoder cell in the south band under its group.
With ``--self-test`` it plants six faults in copies of this layout, a flipped SRAM, a narrowed channel, a pin on the wrong edge, a group moved out of its channels, a channel crowded beside its read pins (151.5%) and a broken scan chain, and reports each one.

=============  =====================  ===================  ============  ============
stage          setup, slow            hold, fast           hold buffers  area (um2)
=============  =====================  ===================  ============  ============
detail_place   +19.8 ps               +0.3 ps              0             35,976
cts            -1.7 ps                +8.9 ps              124           36,353
global_route   -33.1 ps (-1,544 ps)   +2.7 ps              7             36,450
detail_route   +39.1 ps               +3.2 ps              0             36,450
eco            +35.2 ps               +12.2 ps             326           36,469
=============  =====================  ===================  ============  ============

Area is the flow's design area, macros included.
The global-route estimate reads setup 72 ps worse than extraction after detailed routing, as it does for ``rxe``, and the stage repairs nothing that the later stages keep.
Detailed routing and the eco route ended with 0 violations.
The clock tree stage split two nets before its hold repair.

``make hold-buffers`` classes the 474 hold buffers of the final layout: 109 on scan links under one clock gate, 55 on scan links between gates or taps, none on a link within one leaf, 43 at the feedthrough inputs, 166 at other ports and 101 on functional paths.
At 384 states the same classes held 368 (run r15).

Known risks
-----------

``make LEVEL=rxe512 risk-paths`` reads the eco stage's database with its extracted wires, and the track use from the final DEF.

==========================================  ========================  ========================
path                                        setup, slow corner        setup, fast corner
==========================================  ========================  ========================
chain link, group 0 to 1                    +151.0 ps                 +529.3 ps
chain link, group 1 to 2                    +143.5 ps                 +531.3 ps
chain link, group 2 to 3                    +127.4 ps                 +538.6 ps
byte address, ingress to any symbol SRAM    +243.3 ps                 +567.4 ps
byte address, to group 3 lane 3             +296.8 ps                 +594.8 ps
symbol SRAM read to the hit queue           +115.1 ps                 +388.7 ps
context save into the store                 +354.8 ps                 +643.1 ps
context restore out of the store            +83.9 ps                  +354.3 ps
feedthrough, port to first stage            +141.7 ps                 +301.5 ps
feedthrough, first to second stage          +612.4 ps                 +799.1 ps
feedthrough, second stage to port           +140.0 ps                 +309.2 ps
==========================================  ========================  ========================

The worst chain link runs from ``state[124]`` of group 2 into ``state[0]`` of group 3.
The worst byte address path ends at group 2 lane 3, and the farthest SRAM, group 3 lane 3, has 53 ps more.
The worst symbol SRAM read runs from group 0 lane 0 through the four lanes into the hit copy of chunk 12.
The context restore's worst path runs from bank 1 through the restore into the hit copy of chunk 14.

Track use of the signal wires, by layer, as a share of the layer's tracks in the region:

=====================================  =============  =============  =============  =============
region                                 M4             M5             M6             M7
=====================================  =============  =============  =============  =============
north band, all nets                   23.9%          4.0%           17.3%          3.3%
north band, feedthrough nets           11.4%          0.3%           8.3%           0.2%
south band, all nets                   13.8%          20.5%          14.7%          16.8%
south band, context SRAM data nets     1.3%           2.4%           1.9%           2.2%
over the middle pair of a group        0.0%           4.5 to 7.4%    32.6 to 36.0%  4.5 to 5.4%
over the pairs between groups          0.0%           2.3 to 6.5%    10.9 to 19.4%  2.3 to 6.7%
=====================================  =============  =============  =============  =============

M6 over the middle pair of a group carries the wires between its two channels and is the busiest layer over the macros, at up to 36.0%.
The chain links between groups cross the backs of the pairs between groups on M6, at up to 19.4%.
The feedthrough takes 11.4% of M4 and 8.3% of M6 in the north band, and nothing over the macros.
The layout of ``rxe`` (run r15) reads 30.3% of M4 and 23.0% of M6 in its north band, which is 19 um lower.

Not checked here
----------------

Sign-off's figures of this layout are in the record of run r21.
The context SRAM data nets are counted only where they touch the SRAM pins, so the rest of the context bus, behind its buffers, is in the band's total and not in its share.
