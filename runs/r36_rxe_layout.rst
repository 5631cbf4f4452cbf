r36 layout of rxe at the second base
====================================

``rxe`` was laid out afresh from the RTL of release 1.5 with the flow of release 1.3 and the changes of this release: pins from the 1.3 pin table, the fixed outline, the spare stage after global placement, one fixed size for both feedthrough clock gates, and the routed repair in two rounds with ``scan_en`` held low for setup.
The flow ran at 8 threads in the main checkout at commit 2924c9e, and the fresh clone of run r38 rebuilt it from that commit.
Run record r37 gives the faults of the first build, which were the same at this level.

.. image:: r36_rxe_spares.png
   :width: 600

Pins, outline and spares
------------------------

All 1,289 signal pins of the floorplan equal those of release 1.3 in layer, shape, location and status, and the core is 328.32 x 164.16 um in the die of 332.64 x 168.48 um, with the macros and rows of 1.3.
With the pin placer of 1.3 and the new netlist, 257 pins would have moved.
The abstract of this layout is compared with that of 1.3 in run record r38, where the views of the clone were written.

The spare stage counted 51,373 cells at global placement and added 60 groups, 1,020 cells: 30 in the north band over 1,852 cells of the register port, 7 over the ingress, 5 over the context store, 12 over the report unit and one at the middle of each of the 6 channels.
Each group holds 2 NAND2x1, 2 NOR2x1, 1 XOR2x1, 2 INVx2, 1 AOI22x1, 1 OAI22x1, 1 BUFx2 and 1 BUFx4 (LVT), 2 BUFx2 (RVT) as hold delay cells, 2 scan flops, and a tie cell of each kind, and each of the eight revision tie cells has a tie cell of the other kind beside it.
Every spare gate and tie cell reached the final layout with its master, and repair resized 37 of the 120 spare flops.
The floorplan check at detailed placement counts 1,020 spare cells, 1.91% of the 53,469 placed cells, half of them in the north band, with every spare gate's inputs on its group's tie-low cell and each revision tie cell within 5 um of its partner.
The 16 chains hold 682 or 683 flops on ``clk`` and 137 or 138 on ``hclk``, spare flops included.
The rows beside the read pins are 17.1 to 20.2% full.

Timing
------

============  ===================  ==================  =========================
stage         setup, slow          hold, fast          1.3 (rebuilt, as r15)
============  ===================  ==================  =========================
detail_place  +21.7 ps             +4.8 ps             +38.1 / +4.7 ps
cts           +12.3 ps             +8.1 ps             +21.2 / +9.1 ps
global_route  -64.3 ps             -16.0 ps            -33.7 / +2.2 ps
detail_route  +45.2 ps             +3.7 ps             +37.0 / +2.3 ps
eco           +35.4 ps             +11.3 ps            +33.2 / +12.1 ps
eco_close     +35.4 ps             +11.3 ps            -
============  ===================  ==================  =========================

The 1.3 figures are those of the layout of release 1.3 rebuilt byte for byte in the clone of runs r30 to r34.
The routed repair found no setup miss with ``scan_en`` held low, so the second round changed nothing in setup.
Global route at the global-route stage ended with 0 gcell edges short of tracks, the tightest gcell at 108% of what detailed routing can fill near (188, 146) um in the north band, and 0.2% of the die above 100%.
Detailed routing and both routed repair rounds ended with 0 violations, and the antenna check found none.
A sign-off run of slack, parasitics, clocks and the logic checks on the layout built before the routed repair gained its second round, with the same stages up to detailed routing, read setup +59.8 ps and hold +11.3 ps; run r38 gives the figures of this layout.

``make risk-paths`` on this layout, setup at the slow corner:

==================================  ==========
risk                                r36
==================================  ==========
chain link between groups, worst    +110.9 ps
byte address to any symbol SRAM     +297.5 ps
byte address, farthest SRAM         +325.3 ps
symbol SRAM read to the hit queue   +93.3 ps
context save into the store         +392.7 ps
context restore out of the store    +127.3 ps
feedthrough, port to first stage    +151.5 ps
feedthrough, between the stages     +583.5 ps
feedthrough, second stage to port   +123.6 ps
==================================  ==========

No risk-path run of the 1.3 layout of ``rxe`` was recorded, so the table has no comparison.
M6 over the middle pair of a group is the busiest layer over the macros, at 29.6 to 32.7% of its tracks.
