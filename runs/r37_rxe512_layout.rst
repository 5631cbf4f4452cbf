r37 layout of rxe512 at the second base
=======================================

``rxe512`` was laid out afresh from the RTL of release 1.5 (the per-flow clear in the RTL and the revision in tie cells), with the flow of release 1.3 and three changes: the pins and the outline are those of 1.3, a spare stage follows global placement, and both feedthrough clock gates take one fixed size after the tree.
The flow ran at 8 threads in the main checkout at commit 2924c9e, and the fresh clone of run r39 rebuilt it from that commit.
A first build at commit f0e398f found two faults, given below, and the routed repair gained a second round before this layout.

.. image:: r37_rxe512_spares.png
   :width: 600

The picture marks each spare group by a ring at its centre, coloured by band, and the sixteen revision tie cells (eight of the design, eight beside them) by squares; ``make LEVEL=rxe512 spare-picture`` draws it.

Pins, outline and abstract
--------------------------

The floorplan places every pin from ``flow/pins/rxe512.csv``, which ``scripts/pin_table.py`` wrote from the final layout of release 1.3, and takes the core of 367.20 x 183.60 um in the die of 371.52 x 187.92 um, the locked die area.
All 1,289 signal pins of the floorplan equal those of 1.3 in layer, shape, location and status, and the macro placement and rows are unchanged.
With the pin placer of 1.3 and the new netlist, 256 pins would have moved.
The LEF abstract ``rxe512.lef`` and the hand-off pin list of this layout are byte-identical to those of release 1.3 (``cmp``), so the pins and outline of the abstract equal 1.3's.

Spare cells
-----------

The spare stage counted 69,467 cells at global placement and added 82 groups of 17 cells, 1,394 cells, with a tie cell of the other kind beside each of the eight revision tie cells.

=========  ======  =====================================
band       groups  placed over
=========  ======  =====================================
north      41      2,150 cells of the register port
west       10      878 cells of the ingress
context    7       332 cells of the context store
south      16      25,555 cells of the report unit
channel    8       the middle of each channel
=========  ======  =====================================

=========================  =====  ==========================
kind                       cells  stated capacity per group
=========================  =====  ==========================
NAND2x1, NOR2x1            164    2 each
XOR2x1                     82     1
INVx2                      164    2
AOI22x1, OAI22x1           164    1 each
BUFx2 and BUFx4 (LVT)      164    1 each
BUFx2 (RVT), hold delay    164    2
scan flop                  164    2
TIEHIx1, TIELOx1           164    1 each
=========================  =====  ==========================

Every spare gate and tie cell reached the final layout with its master, so repair, resizing and sweeping left them.
Repair resized 41 of the 164 spare flops, to SDFHx2 and SDFHx4, as it may any flop.
The floorplan check at detailed placement counts 1,394 spare cells, 2.00% of the 69,687 placed cells, half of them in the north band, and finds every spare gate's inputs on its group's tie-low cell and each revision tie cell with one of the other kind within 5 um.
The spare flops lie on the chains of their clock: the 16 chains hold 852 or 853 flops on ``clk`` and 143 on ``hclk``, and the scan shift simulation through all 16 chains of the hand-off netlist passed (``make LEVEL=rxe512 scan-shift``).
The rows beside the read pins are 22.9 to 24.7% full in the eight channels with the spares, within the plan's cap of 40%.

Faults of the first build
-------------------------

The first build named each spare flop's output net and each group's tie-low net after its cell.
Sign-off's netlist reader refused the netlist (a cell and a signal of one name, ``spare_channel_00_flop_0``), and its extraction gave 246 nets, all of them spare nets, no parasitics.
The nets now carry their own names (``spare_BAND_NN_low``, ``spare_BAND_NN_flop_N_q``), and the parasitics check passes on all nets.

The crossing entry of scheme other for ``hresetn`` stood after the reset entry, which took the pin first, so the entry matched nothing and the reset entry failed on ``ahb.tail_pending``.
The entry now stands first, and the crossings check passes with 6 of 6 items.

Timing
------

The routed repair of 1.3 left -4.9 ps on this netlist, at ``report.chunks[2].encoder.hit_reg[69]`` to ``halves[12]``, and sign-off read the same path at -4.865 ps.
Its first targets were paths to the scan enable pins of flops in the north band (-31.6 ps at ``spare_north_34_flop_1/SE``), which the flow times with ``scan_en`` free, while the functional mode holds ``scan_en`` low and the shift mode gives the enable ten times the period.
The repair now works on setup with ``scan_en`` held low, and a second round (``eco_close``) in a session of its own reads the constraints again after the new wires and aims 5 ps past zero.
A scratch run of the area-for-period setting that the repair's log suggests gained nothing (-4.8 ps) and was dropped.

=============  ===================  ==================  ======================
stage          setup, slow          hold, fast          1.3, run r19
=============  ===================  ==================  ======================
detail_place   -95.5 ps             +1.9 ps             +19.8 / +0.3 ps
cts            -153.5 ps            +8.4 ps             -1.7 / +8.9 ps
global_route   -96.9 ps             +0.2 ps             -33.1 / +2.7 ps
detail_route   -16.7 ps             +0.0 ps             +39.1 / +3.2 ps
eco            -1.0 ps (func)       +10.1 ps            +35.2 / +12.2 ps
eco_close      +3.5 ps (func)       +10.1 ps            -
=============  ===================  ==================  ======================

The flow's stage reports time the scan enable too, so from the eco stage on they read -31.5 ps at a spare flop's ``SE``; the func figures above are those that the repair reads with ``scan_en`` held low, at the start of the next round for the eco stage and at the end of its own repair for eco_close.
Sign-off on this layout (``--only parasitics,slack,crossings,structure``, in the main checkout) read setup +3.2 ps in the func mode at the slow corner and hold +10.1 ps at the fast corner, with the shift mode's setup at +238.6 ps.

Setup is not back near 1.3's +72.6 ps.
The endpoints of the report unit carry it: sign-off finds 240 endpoints of the chunk encoders and 24 of the prefix counts within 50 ps of zero, against 5 and none on the layout of release 1.4 (run r34), and the worst lie in the rank count of a chunk (hit register to halves, a chain of 12 full adders) and in the prefix adders.
Synthesis maps the report unit within 1% of 1.3's cells, with the same 57 full adders in each half count.
Placement differs: at detailed placement, with ideal clocks, the prefix paths read -95.5 ps where 1.3 read +19.8 ps, and a scratch run of the scan stitch and detailed placement from the same global placement without the spare stage read -109.2 ps, so the spares do not cause it.
The cells of ``report.chunks[12]`` stand at a median x of 81.7 um, under channel b of group 0, where in 1.3 they stood at 34.0 um, and 94 cells of the chunk encoders, all of them inverters, and 37 of the report's other logic sit in the north band, against 9 and 1 in 1.3.
The global placement of the new netlist is the cause, and no setting of it was changed to chase the figure.

Known risks
-----------

``make LEVEL=rxe512 risk-paths`` on this layout, setup at the slow corner, against run r19:

==================================  ==========  ==========
risk                                r37         r19
==================================  ==========  ==========
chain link between groups, worst    +88.6 ps    +127.4 ps
byte address to any symbol SRAM     +223.0 ps   +243.3 ps
byte address, farthest SRAM         +271.2 ps   +296.8 ps
symbol SRAM read to the hit queue   +2.9 ps     +115.1 ps
context save into the store         +309.1 ps   +354.8 ps
context restore out of the store    +25.8 ps    +83.9 ps
feedthrough, port to first stage    +131.3 ps   +141.7 ps
feedthrough, between the stages     +510.3 ps   +612.4 ps
feedthrough, second stage to port   +46.0 ps    +140.0 ps
==================================  ==========  ==========

The symbol read runs, as in r19, from group 0 lane 0 into the hit register of chunk 12, whose cells now stand under the other channel of the group, and it lost 112 ps, the most of any risk.
The feedthrough's output stage lost 94 ps, with its flops clocked 28.4 ps ahead of the port reference on average at the slow corner (``make LEVEL=rxe512 port-clocks``), so the clock does not explain it, and the path from the stage to the pins was not examined.
M6 over the middle pair of a group is the busiest layer over the macros, at 34.6 to 37.3% of its tracks (37.3% over group 2), against 32.6 to 36.0% in run r19.

Global route at the global-route stage ended with 0 gcell edges short of tracks (234 tracks over on 234 edges after its last pass), the tightest gcell at 104% of what detailed routing can fill near (76, 28) um in the south band, and 0.1% of the die above 100%.
Detailed routing and both routed repair rounds ended with 0 violations, and the antenna check found none.

Clear and reset-tail paths
--------------------------

Sign-off's endpoint slacks in the func mode at the slow corner, on this layout:

=====================================  ========  ======================================
endpoint                               setup     worst start point
=====================================  ========  ======================================
``ahb.tail_pending``                   +689.4    ``hsel``
``ahb.phase_core_target``              +628.1    ``hsel``
``regs.cmd_kind[2]``                   +344.3    the core reset synchronizer
``ingress.fs_kind[2]``                 +406.2    ``regs.cmd_valid``
``ingress.lk_kind[2]``                 +542.8    ``report.pipe_hold``
``context_store.flow_valid``           +238.8    ``report.pipe_hold``
=====================================  ========  ======================================

``hreadyout`` from ``ahb.tail_pending`` holds +158.5 ps at the slow corner and +71.1 ps at the fast one.
The clear's logic is placed and timed with the rest, and none of its paths is near the worst.

Not run here
------------

No whole sign-off ran on this layout in the main checkout; run r39 is the whole run in a fresh clone.
