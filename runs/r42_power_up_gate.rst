r42: the power-up gate, in the RTL and in metal on the layouts of release 1.5
=============================================================================

At power-up ``rst_n`` is low before the first ``clk`` edge, but the core reset of release 1.5 is a register fed by the two-flop synchronizer, with no path from the pin.
It holds its power-up value until the third edge, and ``in_ready = ready & ~reset`` and ``rep_valid = out_valid & ~reset`` follow the random ``ready`` and ``out_valid`` until then.
The project bench did not see it, because it judged neither output before the start-up reset had acted.
This run built the change in the RTL and in metal alone, and stopped before a layout, because the constraints of the base cannot time the pin's path to the report port.

The trials ran with the scripts of commit 7faa82f; the last pair of trials there gave the same ``fill.def`` as the runs from the working tree before it (sha256 ``fffb6990f8164ce9`` at ``rxe`` and ``26099b4ebf790513`` at ``rxe512``, first 16 digits).

Base rebuilt
------------

The machine's build folder was empty, so both levels were laid out again from commit 8801d13 with 8 threads.
The stage figures equal those of runs r36 and r37 (``rxe``: eco_close +35.4 ps setup and +11.3 ps hold; ``rxe512``: -31.5 ps on the scan enable of a spare flop, hold +10.1 ps), and ``rxe`` was laid out three times in the session with the same ``fill.def`` each time.

========  ================================================================
level     sha256 of ``fill.def``
========  ================================================================
rxe       ``77dbc7914e145269515d83952dac0d6cf3fa9ea48aad4165c7e2763b4de47fe5``
rxe512    ``4dbcd4e8286bcdf229b315deb6660bfe315fc3dc45e2ad40a87d3de4bed04aab``
========  ================================================================

The records of release 1.5 kept no digest of its final DEF, so these sums rest on the rebuild matching runs r36 and r37 in every stage figure with the same tool versions, not on a comparison with the released file.

The fault, seen
---------------

``tb/powerup_tb.sv`` (in the patch) starts from the core reset register, its hold counter and both synchronizer stages in the released state, with ``ready`` and ``out_valid`` set, holds ``rst_n`` and ``hresetn`` low from before the first edge for 20 cycles with a beat offered and ``rep_ready`` high, and fails on any edge at which either output is not low.
It sets the start state by hierarchical reference in the RTL, and in a netlist through the state of the named flip-flops, whose models ``scripts/powerup_check.py`` builds from Liberty.

==========================================  ==========  =============================================
design under test                           level       last line
==========================================  ==========  =============================================
released RTL (``make powerup-released``)    both        BENCH FAIL: first at edge 1, in_ready 1 rep_valid 1
released synthesized netlist                both        BENCH FAIL: first at edge 1, in_ready 1 rep_valid 1
released routed netlist (``fill.v``)        both        BENCH FAIL: first at edge 1, in_ready 1 rep_valid 1
patched RTL (``make powerup``)              both        BENCH PASS
patched synthesized netlist                 both        BENCH PASS
metal trial's routed netlist                both        BENCH PASS
==========================================  ==========  =============================================

The project bench of the patch checks both outputs from the first edge of the start-up reset.
On the released RTL from random two-state starts it failed in 17 of 48 starts with Verilator and in 6 of 8 in the simulator's four-state run, each with ``in_ready 1 rep_valid 1`` before the first edge, so the restored check is seen to fail on the fault.

The first patch and its miss
----------------------------

The first patch gated ``rep_valid`` and ``taken`` but left the egress queue advancing on ``rep_ready``.
The simulator's runs of the patched RTL then failed ``+test=random +seed=2`` at ``rxe`` and ``+test=random +seed=1`` at ``rxe512``, where a core reset pulse of two cycles (the shortest the interface allows) ends before the reset register rises: two words left the egress register unseen while the pin was low, and the word taken after the rise was the third (``4108000621c80006`` where ``3f88000507480005`` was due, at edge 7414 of ``rxe``).
Verilator passed both runs, so the sign-off command's bench alone would not have shown it.
The patch now holds the queue as if ``rep_ready`` were low while the pin is low (``egress_ready = rep_ready & reset_pin_n``).

====================================================  ===========  ===========
patched RTL and bench                                 ``rxe``      ``rxe512``
====================================================  ===========  ===========
12 runs, the simulator's Verilator build              12 pass      12 pass
12 runs, the simulator's four-state run               12 pass      12 pass
sign-off ``--only design,bench``                      16 of 16     16 of 16
extra runs (flowclear, backpressureclear, ahbtail)    3 pass       -
====================================================  ===========  ===========

Metal alone
-----------

``make metal-trial`` took the final layout of each level, moved pins onto spare cells and the revision's partner tie cells, and routed the 17 touched nets in a session in which the other 59,635 (``rxe``) and 75,730 (``rxe512``) wired nets were made special with their shapes, then spliced the new wires into the edited layout.
No cell was added, removed, resized or moved.

===========  ==============================================  ==============================================
port         ``rxe``                                         ``rxe512``
===========  ==============================================  ==============================================
in_ready     west_00 NAND2 8.1 um, INV 7.9 um                west_00 NAND2 5.3 um, INV 5.6 um
rep_valid    south_06 NAND2 10.4 um, INV 10.1 um             south_08 NAND2 26.3 um, INV 25.8 um
rep_ready    south_05 NAND2 42.2 um, INV 42.3 um             south_07 NAND2 35.1 um, INV 35.8 um
ID[2:0]      ``spare_revision_0`` to ``_2``                  ``spare_revision_0`` to ``_2``
===========  ==============================================  ==============================================

Distances are from the gate or buffer that the spare joins.
The router ended with 0 violations at both levels, with 623 um and 709 um of global route, and the antenna check found none.

The first trial at ``rxe512`` gated only the loads of the NOR2 behind each port, and ``make metal-equivalence`` found it not equal to the patched RTL, with 11,592 points differing from a symbol SRAM's address on.
Repair had folded the ``in_ready`` term into ``remap50601``, an OR3 that reads both inputs of that NOR2, which the edit had left on the ungated term.
The edit now moves such an OR or NOR onto the NAND2's output, the complement of the gated term, and stops on any other kind of cell that reads both inputs; it moved ``remap50601`` at ``rxe512`` and the OR4 ``report.fifo._2460_`` at ``rxe``.
With that, the trial's netlist of each level is equal to the patched RTL (``make metal-equivalence``, exit 0, with ``RXE_EQ_BUDGET=2400``; scan held off, from a reset), and passes the power-up bench.

Timing of the trial, from OpenROAD's extraction at the slow corner with ``scan_en`` held low:

====================================================  ==========  ==========
path                                                  ``rxe``     ``rxe512``
====================================================  ==========  ==========
``rst_n`` to ``rep_valid``                            -269.3 ps   -262.9 ps
``rst_n`` to ``rep_valid``, fast corner               -11.4 ps    -12.4 ps
``rst_n`` to ``in_ready``                             +30.6 ps    -6.9 ps
``rep_ready`` to the report queue                     -28.0 ps    -13.5 ps
core reset register to ``in_ready``                   +122.5 ps   -49.0 ps
core reset register to ``rep_valid``                  +5.3 ps     -4.7 ps
``rst_n`` to the report queue                         +51.4 ps    +85.1 ps
worst hold, fast corner                               +11.3 ps    +10.1 ps
====================================================  ==========  ==========

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: rep_valid (output port clocked by clk)
                              0.00  424.58 v input external delay
         4   62.72  196.48    0.00  424.58 v rst_n (in)
         2    3.30  115.34  199.16  623.73 ^ spare_south_06_nand2_0/Y (NAND2x1_ASAP7_75t_L)
         1    2.68   36.12   23.06  646.79 v spare_south_06_inv_0/Y (INVx2_ASAP7_75t_L)
         2    8.79   22.60   31.47  678.27 v rebuffer43205/Y (BUFx6f_ASAP7_75t_L)
         1    5.26   21.86   40.24  718.51 v output19133/Y (BUFx3_ASAP7_75t_L)
                     21.95    0.82  719.33 v rep_valid (out)
                           1000.00 1000.00   max_delay
                           -550.00  450.00   output external delay

The constraints start the pin's paths at an input delay of zero against the reference register of ``clk``, which puts the edge at the clock's mean arrival (424.6 ps at ``rxe``, 439.7 ps at ``rxe512``), and the 1,000 ps bound then loses the output delay of 550 ps at the far end.
That leaves 25.4 ps (``rxe``) and 10.3 ps (``rxe512``) from the pin to ``rep_valid``, while the pin's net from the north end of the west edge to the south band and its NAND2 alone take 199.2 ps at ``rxe``.
No choice of spares reaches that, and the change cannot be made in metal alone under the constraints of the base, so the run went no further with the layout.
The other misses (``rep_ready``, and at ``rxe512`` the paths from the core reset register and the pin to ``in_ready``) and the slew of ``rst_n`` at the far NAND2 inputs (398 and 405 ps against 320 ps) would need spare buffers, and were not repaired.
The change needs a bound on the pin's paths to the two ports that counts from the pin, such as an input delay on ``rst_n`` without the reference register.

Not done
--------

- No configuration or sign-off of the metal levels ``rxe_metal`` and ``rxe512_metal``, whose locked limits are in ``signoff/``, since the layout stopped at timing, and no digest of the base for their ``[[rebuilt]]`` check.
- The released layouts of both levels keep the fault, and the interface states it with the rule that a host out of reset keeps ``in_valid`` and ``rep_ready`` low on the first three edges.
- The trials' netlists ran the power-up bench and the equivalence check, not the project bench.
- The OR and NOR rule of the edit rests on the cells that repair built in these two layouts; a layout whose repair folds the term into another kind of cell stops the edit.
