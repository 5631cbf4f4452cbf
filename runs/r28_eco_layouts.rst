r28: ECO layouts of ``rxe_eco`` and ``rxe512_eco``
===================================================

The ECO of commit 3a65663 was built on both frozen layouts at 8 threads by ``make LEVEL=rxe_eco gds`` and
``make LEVEL=rxe512_eco gds`` on 2026-12-22.
The frozen databases were rebuilt first from an empty build folder, and their ``fill.def`` files have the sha256
sums of run r25 (``f92e29fa41fa014a`` for ``rxe``, ``11737efc8f2252937`` for ``rxe512``).
This record also gives the two faults that the earlier builds of this session had, and how they were found.

Faults of the earlier builds
----------------------------

The layouts of commit 379e409 routed with no violation and met the flow's timing at ``rxe_eco``, and the
``frozen`` check passed on them.
Their whole sign-off run with ``--record`` was stopped after 16 minutes, since ``equiv`` and ``gatesim``
failed::

    FAIL  equiv        3 of 6 items passed, 609 s
            fail outputs: 1 of 613 outputs differ from the synthesised netlist: hrdata[0]
            fail registers: 605 of 9705 registers' next states differ from the synthesised netlist: ...
    FAIL  gatesim      12 of 24 items passed, 641 s
            fail final/test=workload: ... traffic did not drain: 0 beats queued, 1587 report words missing
    FAIL  parasitics   0 of 3 items passed, 946 s

A comparison of simulated words at every endpoint of the patched synthesis and of a netlist written from the
``eco_cones`` database found all 253 changed endpoints different, and the unchanged ones equal.
The cones took some nodes from the frozen layout where a frozen net carried the same words (stand-ins), and
they found those nets in the frozen synthesis, taking a gate of the same name and function in the layout to
carry the same signal.
Layout repair had rebuilt inverter chains and moved loads, so that a gate such as ``ahb._0898_``, driven by a
flop in the synthesis, is driven through the inverter ``rebuffer407`` in the layout and carries the other
polarity.
The proofs compared the frozen and patched syntheses only, so they could not see this.
The cones now read the stand-ins from a netlist of the frozen final layout (``eco/netlist.tcl``) and prove
each against the patched net.

With that fix the netlist of ``rxe512_eco`` held a combinational loop: a stand-in for the old value of
``hreadyout`` was the port's own net, which takes the new value once the port moves to its new driver.
A net that drives an output port is no longer a stand-in.

At commit 3a65663 the same comparison finds the patched synthesis and the final netlist of each level equal
at every endpoint, with no combinational loop.
It is a probe on 8,192 random words, not a proof, and it is not part of the project: sign-off's ``equiv``
check decides.

Cones, placement and routing
----------------------------

==================================  ===============  ===============
item                                ``rxe_eco``      ``rxe512_eco``
==================================  ===============  ===============
changed endpoints                   253              260
suspects not proved, taken changed  199 of 2,747     121 of 2,770
stand-in nets, each proved          423 (4 rounds)   414 (3 rounds)
cone cells and new flops            486 + 6          489 + 6
repeater chains kept                2 (8 inputs)     3 (12 inputs)
dead cells swept                    419              425
largest move from neighbour centre  19.1 um          26.1 um
nets of the first routing           1,199            1,184
first routing, slow setup / TNS     -801.4 / -416,741.5 ps   -651.8 / -86,019.8 ps
repair rounds                       2                3
nets routed again in the rounds     179, 173         255, 145, 22
resized start cells set back        2                6
cells added by the repair           79               127
start cells resized in place        43               42
routing violations                  0                0
==================================  ===============  ===============

The new ``hclk`` flops hang on ``clknet_leaf_0_hclk`` and are stitched ahead of ``ahb`` flops of the
``hclk`` chains, and the new ``clk`` flops hang on ``clknet_leaf_5_clock_tap_0_north`` ahead of
configuration flops of state group 0 (``rxe_eco``).
The cells of the cones lie in the north band under the AHB-Lite pins, around ``regs`` and the context
store's valid bits, and along the west strip for the ingress, as ``r28_rxe_eco_cells.png`` and
``r28_rxe512_eco_cells.png`` show, with the repair's cells and the resized start cells in their own colours.
Most repair cells in the south band are hold buffers on feedthrough and report inputs.

The first routing misses setup by hundreds of picoseconds because the cones come from synthesis without
buffers: one clear net drives the 64 valid bits, and slews reach 1.3 ns.
The first repair round, with every start cell untouched, leaves -137.6 ps at ``rxe_eco`` and -181.6 ps at
``rxe512_eco`` on the write enables of the symbol SRAMs and on ``restore_valid``, and the later rounds close
them.
In an earlier build the default setup repair only resized cells on the routed block, stopping at -11.6 ps at
``rxe512_eco`` after three rounds; named moves let it buffer, and a trial of them on that database reached
+10.2 ps in its estimate.

Timing in the flow
------------------

The ECO stage's own extraction and timing, one session with both corners, against the last stage of the
frozen flow:

=======================  ==============  ==============  ==============  ==============
figure                   ``rxe`` r15     ``rxe_eco``     ``rxe512`` r19  ``rxe512_eco``
=======================  ==============  ==============  ==============  ==============
slow setup               +33.2 ps        +8.1 ps         +35.2 ps        +14.0 ps
slow hold                +28.9 ps        +33.8 ps        +24.1 ps        +31.9 ps
fast setup               +241.5 ps       +242.2 ps       +245.3 ps       +228.9 ps
fast hold                +12.1 ps        +12.2 ps        +12.2 ps        +12.2 ps
=======================  ==============  ==============  ==============  ==============

``make eco-paths`` gives the worst paths through the cells that the ECO added:

=======================  =============================================  =============================================
corner, check            ``rxe_eco``                                    ``rxe512_eco``
=======================  =============================================  =============================================
slow setup               +8.1 ps, ``report.pipe_hold`` to               +14.0 ps, ``report.pipe_hold`` to
                         ``context_store.restore_valid[2]``             the state gate enable of group 3
slow hold                +45.0 ps, ``ingress.lk_kind[2]`` to scan input  +49.8 ps, ``ahb.phase_core_target`` to scan
fast setup               +340.8 ps, feedthrough input                   +247.7 ps, ``rep_ready`` to the report FIFO
fast hold                +22.4 ps, ``ft_in_valid``                      +19.7 ps, ``ahb.phase_core_target`` to scan
=======================  =============================================  =============================================

Not run here
------------

Sign-off's figures of these layouts are in the records of their sign-off runs.
The probe above was run on the final netlists of commit 3a65663 by hand and is not committed.
