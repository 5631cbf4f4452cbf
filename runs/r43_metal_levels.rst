r43 the power-up gate in metal alone at rxe_metal and rxe512_metal
===================================================================

The constraints from the lock now start the paths of ``rst_n`` at the pin, and the change of run r42's trial was made again in metal alone on the final layouts of release 1.5, with the other misses of that trial closed.
The layouts ran at 8 threads in the main checkout, first at commit 4c109d3 and then, after the first whole sign-off (run r44) found two ports that met logic with no buffer, at commit 23cb564, whose layouts the later sign-off runs judge. The figures below are those of 23cb564 unless the text says otherwise.

The start layouts
-----------------

With the new input delay the base levels no longer lay out as release 1.5 did, although the stages before the clock tree read the same delay and the pin's paths to the synchronizers only gain slack after it.
At ``rxe`` the synthesized netlist and the placed DEF are byte-identical to those of the old constraints, and the clock tree stage is the first to differ:

==================  ======================  ======================
stage of ``rxe``    constraints of 1.5      constraints from lock
==================  ======================  ======================
cts, setup / hold   +12.3 / +8.1 ps         +19.9 / +8.0 ps
eco_close           +35.4 / +11.3 ps        +37.4 / +12.1 ps
final DEF sha256    ``77dbc7914e145269``    ``c9ba7b01160e9579``
==================  ======================  ======================

At ``rxe512`` the final DEF became ``081939475e7f1f1e`` where 1.5 has ``4dbcd4e8286bcdf2``.
On the clock tree database, the pin's path to the synchronizer's first stage has +417.4 ps with the old delay and +809.2 ps with the new one, and the worst paths of every group are the same, so no path of the pin was near a repair.
The repair after the tree takes its paths in an order that the new delay changes, because the pin's arrival no longer hangs on the clock tree's reference register; that reading of the cause was not checked further.

Make therefore rebuilds each start from the files of commit 8801d13 (``make release15-layout``, the release's own makefile in ``build/release15``).
Both rebuilds gave the digests of run r42 (``77dbc7914e14...`` at ``rxe``, ``4dbcd4e8286b...`` at ``rxe512``), which the configurations compare in ``[[rebuilt]]``.

The edit
--------

The trial of r42 put a spare NAND2 and inverter behind the NOR2 that drives each port, which added two gates to the core reset's path into ``in_ready`` (-49.0 ps at ``rxe512``) and ``rep_valid`` (-4.7 ps).
The NOR2 reads the core reset and a term that comes straight from a register (``ready`` and ``out_valid``, through their flops' inverted output), and the reset arrives through its buffer tree 94 to 338 ps later than that term (read on the trial layouts of r42 with ideal clocks).
The edit now gates the term instead: a spare inverter and a spare NAND2 with ``rst_n`` make ``term | ~rst_n`` and drive the NOR2's term input, so the reset's path keeps the base timing.
The OR cells that repair had merged the port's term into (``report.fifo._2460_`` at ``rxe``, ``remap50601`` at ``rxe512``) take the gated term too.

``rep_ready``'s paths missed by the delay of the two new gates (-28.0 and -13.5 ps).
The port drives a chain of hold buffers ahead of its input buffer (two at ``rxe``, one at ``rxe512``).
The input buffer now moves up to the port in their place, and the NAND2 and inverter stand behind it, since the two gates delay the short paths at least as much; the hold buffers stay placed out of the path, the last of them with its output open.
At 4c109d3 the gates stood at the port itself, which the sign-off's port check refuses (run r44).
The trial's ``rst_n`` net ran from the north end of the west edge to the south band and left 398 and 405 ps of slew at the far NAND2s, against 320 ps.
The two south gates now hang on the spare ``BUFx4`` nearest the midpoint of the pin and those gates, and the gate of ``in_ready`` on the ``BUFx2`` of its own spare group, so that the pin meets a buffer first.

::

    metal edit: in_ready = ingress._1112_ of the core reset and ingress._0401_ or not rst_n, by spare_west_00_inv_1 and spare_west_00_nand2_1
    metal edit: rep_valid = report.fifo._2127_ of the core reset and report.fifo._0555_ or not rst_n, by spare_south_06_inv_0 and spare_south_06_nand2_0
    metal edit: report.fifo._2460_ (OR4x1_ASAP7_75t_R) reads the gated term of rep_valid
    metal edit: rep_ready gated by rst_n behind input18503 for 5 loads, by spare_south_05_nand2_1 and spare_south_05_inv_1, in place of 2 hold buffers hold45071 hold45172
    metal edit: rst_n drives 2 far loads through spare_south_04_bufx4_0, 19.2 um from the point it serves
    metal edit: rst_n drives 1 near loads through spare_west_00_buf_0, 0.7 um from the point it serves

.. image:: r43_rxe512_metal_change.png
   :width: 600

An edit that fed the NAND2 from the complement of the reset, tapped from its buffer tree within 40 um, was tried first on a scratch start (the base as laid out under the new constraints) and dropped: at ``rep_valid`` no tap arrived earlier than the NOR2's own reset input, so a spare inverter stood on that input, and the reset's path to the port kept +1.5 ps. An earlier form of it, with no bound on the tap's distance, chose the reset register's own output net 120 um away.

Each level touched and rerouted 20 nets (18 at 4c109d3), with every other net held as special wiring, and the router ended with 0 violations; the net between ``rep_ready``'s last hold buffer and its input buffer is removed, so sign-off counts 21 rerouted nets (runs r45 and r46).
The final DEF has sha256 ``e59f0448050f1a0f...`` at ``rxe_metal`` and ``97397ddf0e7a5173...`` at ``rxe512_metal``.
``make metal-equivalence`` found the netlists of both commits equivalent to the patched RTL at both levels (exit 0).
The picture above marks the cells that the change takes at ``rxe512_metal`` (``make metal-picture``); ``r43_rxe_metal_change.png`` is that of ``rxe_metal``.

Timing
------

From OpenROAD's extraction with ``scan_en`` held low, setup at the slow corner, against the trial of r42 (whose pin paths were timed under the old constraints):

================================  ===========  ===========  ============  ============
path                              r42 ``rxe``  r43 ``rxe``  r42 ``512``   r43 ``512``
================================  ===========  ===========  ============  ============
``rst_n`` to ``rep_valid``        -269.3 ps    +117.5 ps    -262.9 ps     +85.1 ps
``rst_n`` to ``in_ready``         +30.6 ps     +368.0 ps    -6.9 ps       +385.6 ps
``rep_ready`` to the queue        -28.0 ps     +41.7 ps     -13.5 ps      +18.4 ps
core reset to ``in_ready``        +122.5 ps    +150.2 ps    -49.0 ps      +8.6 ps
core reset to ``rep_valid``       +5.3 ps      +79.9 ps     -4.7 ps       +52.0 ps
worst setup                       -269.3 ps    +41.7 ps     -262.9 ps     +2.9 ps
worst hold, fast corner           +11.3 ps     +11.3 ps     +10.1 ps      +10.1 ps
``rep_ready`` hold, fast corner   -            +35.7 ps     -             +49.3 ps
``rst_n`` slew, worst pin         398 ps       193 ps       405 ps        157 ps
================================  ===========  ===========  ============  ============

The worst setup path of ``rxe512_metal`` is the base's report unit (``report.chunks[12].encoder.hit_reg[106]``), which the change does not touch and which sign-off read at +3.2 ps on the 1.5 layout.

Cell counts
-----------

Sign-off's frozen check passes every item (ports, pins, pin order, outline, placement, base layers, clock tree, and no change on V7, M8, V8 and M9), but its figures read 3 cells added and 3 removed at ``rxe_metal``.
A copy of the final DEF with one of the old revision tie cells on a net of its own read 3 added and 2 removed, so the command counts a cell with no pin connected as absent: the three partner tie cells that the change connects count as added and the three that it leaves open as removed.
Both goals are listed as tool rows in ``tb/pending``, and ``make cell-changes`` compares the cells of the start and final DEF by name, master, place and orientation: 0 added, 0 removed, 0 resized and 0 moved of 865,196 cells at ``rxe_metal`` and of 1,065,119 at ``rxe512_metal``, on the layouts of both commits.

Not done
--------

- The base levels ``rxe`` and ``rxe512`` as laid out from the locked files under the new constraints were not signed off.
- The edit's rules rest on the cells that repair built in these two layouts: a NOR2 behind each output, OR cells that read the term and the reset, and hold buffers named by the flow's hold repair. Another layout can stop the edit or leave its hold buffers in place.
