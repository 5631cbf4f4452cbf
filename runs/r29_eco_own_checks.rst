r29: views, port slacks and own checks of the ECO levels
========================================================

The hand-off views of ``rxe_eco`` and ``rxe512_eco`` and of their frozen levels were written, the LEF abstracts were compared, the port slacks of ``rxe_eco`` with the hand-off SPEF were compared with those of sign-off's extraction, and the own checks of both ECO levels were run.
Every figure comes from the final layouts of the ECO build of run r28 (``fill.odb`` of 20:14 for ``rxe_eco`` and 20:16 for ``rxe512_eco`` on 2026-12-22), which commit 0e79559 will replace, and from the whole sign-off run of ``rxe_eco`` with ``--record`` on that layout.
The port scripts are those of commit 37d9db4.

Commands
--------

The layout stamps of ``rxe``, ``rxe512`` and both ECO levels were written with 8 threads, and the stamps carry the thread count, so ``make ... THREADS=4`` would have rerun every layout stage of the frozen and the ECO level.
The targets were therefore run with the final databases held old, which keeps make from rebuilding them or anything upstream.
A stamp of each stage was computed beforehand with the inputs as they stood and compared with the stamp on disk, and after the runs no database, GDS or layout stamp had changed.

.. code-block:: sh

   make -o build/rxe/fill.odb LEVEL=rxe view-files THREADS=4
   make -o build/rxe_eco/fill.odb LEVEL=rxe_eco view-files THREADS=4
   make -o build/rxe512/fill.odb LEVEL=rxe512 view-files THREADS=4
   make -o build/rxe512_eco/fill.odb LEVEL=rxe512_eco view-files THREADS=4
   make -o build/rxe_eco/fill.odb -o build/rxe_eco/eco.odb LEVEL=rxe_eco THREADS=4 CHECK

``CHECK`` stands for each own check of the level in the order of ``make own-checks``, which itself cannot be given the held databases because the option does not reach its inner make calls.
The port slacks were read by ``scripts/port_slacks.tcl`` in one session a corner, with the environment of the other layout sessions and ``RXE_STAGE=fill``, ``RXE_SCAN_EN=0``, ``RXE_CORNER`` and ``RXE_SPEF`` set to sign-off's ``SS.spef`` (slow) or ``FF.spef`` (fast) or to the hand-off SPEF, and compared by ``scripts/port_slack_gap.py``.

Views and LEF abstracts
-----------------------

The LEF abstract of ``rxe_eco`` is byte for byte that of ``rxe``, and that of ``rxe512_eco`` byte for byte that of ``rxe512``.
Nothing in either names the level, because the macro takes the name of the top (``rxe_top`` and ``rxe512_top``).
The pin tables are equal as well.
The mode constraints of each pair differ only in the reference registers of the port budgets (``context_store.flow_valid[63]`` at ``rxe`` against ``context_store.flow_valid[12]`` at ``rxe_eco`` for ``clk``), which are picked at the mean clock arrival of each layout.

Port slacks with the hand-off SPEF
----------------------------------

The table gives, for each interface, the largest difference of a port's worst slack read with the hand-off SPEF from the same port read with sign-off's extraction, in the functional mode (negative where the hand-off SPEF reads less slack).
The ``rxe`` columns take the extraction of the IR check run ``ir-rxe`` (``TT.spef``) for sign-off's, because no whole sign-off run of ``rxe`` was on disk.
Sign-off's three extractions of ``rxe_eco`` are byte for byte equal, since one set of rules serves every corner.

=============  ==============================  ===============================  ==============================  ===============================
interface      setup at slow, ``rxe_eco``      hold at fast, ``rxe_eco``        setup at slow, ``rxe``          hold at fast, ``rxe``
=============  ==============================  ===============================  ==============================  ===============================
byte stream    +10.2 (``in_ready``)            +4.4 (``in_data[9]``)            +7.6 (``in_keep[1]``)           +6.0 (``in_ready``)
reports        -26.5 (``rep_data[47]``)        +15.1 (``rep_data[47]``)         +14.2 (``rep_data[33]``)        +8.1 (``rep_data[47]``)
feedthrough    -34.8 (``ft_in_data[487]``)     +15.6 (``ft_in_data[126]``)      -38.6 (``ft_out_data[155]``)    +16.7 (``ft_in_data[118]``)
AHB-Lite       -24.5 (``hrdata[28]``)          +6.1 (``hrdata[21]``)            -30.4 (``hrdata[28]``)          +4.9 (``hrdata[28]``)
scan           -26.1 (``scan_out[10]``)        +15.3 (``scan_out[10]``)         -19.6 (``scan_out[11]``)        +12.3 (``scan_out[4]``)
=============  ==============================  ===============================  ==============================  ===============================

The hand-off SPEF thus reads hold at the ports up to 15.6 ps more optimistically than sign-off's extraction at ``rxe_eco``, above the hold margin of 8 ps, and setup up to 34.8 ps more pessimistically.
At ``rxe`` the same scripts give 38.6 ps and 16.7 ps, against 22.6 ps and 5.6 ps in the integration notes for release 1.3, so those figures are not reproduced, and the method behind them was not found in the repository.
The inputs of ``rxe`` read with ``TT.spef`` lie within 1.7 ps of the table of run r15 in the integration notes, while the outputs do not.

In these sessions the whole block reads +8.1 ps setup and +12.2 ps hold at ``rxe_eco`` with sign-off's extraction, and -6.5 ps setup (``context_store.restore_valid[1]``) and +12.4 ps hold with the hand-off SPEF.
At ``rxe`` the block reads +74.8 ps and +12.1 ps with ``TT.spef``, which is sign-off's +74.7 ps and +12.1 ps of run r16, and +64.5 ps and +12.3 ps with the hand-off SPEF.

The output slacks of these sessions are not sign-off's.
At ``rxe_eco`` every output reads 8 to 35 ps less setup slack (median 34.6 ps) and 3 to 20 ps less hold slack (median 16.1 ps) than sign-off's own output report with the same SPEF.
The capture side of an output path carries the derated clock latency of the reference register here (321.99 ps early at ``in_ready``), and the difference is close to the 5% derate on that latency.
The gaps above compare two readings of the same session type, so this offset cancels except where the two readings pick different reference registers.

Own checks
----------

==================  ===========================================================================  ===========================================================================
check               ``rxe_eco``                                                                  ``rxe512_eco``
==================  ===========================================================================  ===========================================================================
``scan-shift``      fails: no model for ``fakeram7_64x256``, see below                           fails: the same
``xprop``           fails: the simulator finds no SRAM or clock gate module, see below           fails: the same
``vt-share``        passes, 0% SLVT, 43.3% LVT of 54,414 cells                                   passes, 0% SLVT, 46.7% LVT of 71,323 cells
``layout-figures``  passes, 53.1% utilization, ``clk`` skew 171 ps setup                         passes, 54.1% utilization, ``clk`` skew 156 ps setup
``bench-latency``   passes, report latency 11 cycles, feedthrough 2 cycles                       passes, report latency 11 cycles, feedthrough 2 cycles
``views``           fails: no outline for the level, see below                                   fails: the same
``hold-margin``     fails: gap 35.5 ps against the margin of 8 ps                                not run, no sign-off run of this layout
``abstract-trial``  passes, 1,289 nets routed with 0 violations                                      passes, 1,289 nets routed with 0 violations
==================  ===========================================================================  ===========================================================================

Three own checks cannot run at an ECO level.
The SRAM and clock gate models are picked from the bench files by the path ``tb/models``, while an ECO level takes its bench from ``build/<level>/src/tb``, so ``scan-shift`` and ``xprop`` get no models.
The views check had no outline for an ECO level, which commit 43bb52e has since mended.
With the models and the outline given on the command line, each of the three passed at both levels.

====================================  ======================================================  ======================================================
check with the inputs given by hand   ``rxe_eco``                                             ``rxe512_eco``
====================================  ======================================================  ======================================================
``scan-shift``                        16 of 16 chains shift, 675 to 679 and 122 to 123 flops  16 of 16 chains shift, 843 to 846 and 121 to 124 flops
``xprop``                             0 unknown control outputs after reset                   0 unknown control outputs after reset
``views``                             10,040 arcs, 0.4 ps optimistic, 1.5 ps pessimistic      10,040 arcs, 0.3 ps optimistic, 1.4 ps pessimistic
====================================  ======================================================  ======================================================

``hold-margin`` at ``rxe_eco`` fails::

    flow less sign-off: 13602 endpoints, median +0.00 ps, worst +35.52 ps at groups[0].state_group.config_kind_bits[2].config_words[1].bits[2]$_SDFF_PP0_/SI (37.3 against 1.8 ps)
    flow less flat reading, paths inside the block: 12848 endpoints, median -0.73 ps, worst +6.75 ps at regs.report_count[2]$_SDFF_PP0_/SI (33.5 against 26.7 ps)
    HOLD MARGIN FAIL: the flow reads hold more optimistically than its margin covers

The launching net ``regs.cmd_kind[2]$_DFFE_PP__QN`` was made by the ECO, and sign-off times it with 1.08 fF, its pin load alone, where a session on the final database reads 11.0 fF from the same ``FF.spef``.
The sign-off run failed its parasitics check on 19 such nets (``power`` and ``ir`` could not read the SPEF either), and commit 0e79559 traces this to the plain brackets of the new nets' names.
The gap therefore rests on sign-off's reading of a net without parasitics, and the check must be run again on the rebuilt layout.
The flat reading with the hand-off SPEF stays within the margin (6.75 ps).

What was not run
----------------

No sign-off run of ``rxe512_eco`` had ended, so its hold margin and its port slacks were not read.
``make own-checks`` itself was not run at either level, since its inner make calls would have rebuilt the layouts, and its checks were run one at a time instead.
The cause of the per-port gaps between the two extractions was not looked into.
