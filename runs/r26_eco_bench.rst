r26: bench, mutants and coverage of the ECO levels on the patched RTL
=====================================================================

The bench of release 1.4 was run on the patched sources of ``rxe_eco`` and ``rxe512_eco`` with the sign-off command, and the patched bench was run once on the frozen RTL of release 1.3.
One row of the interface's table of requests that meet had no test and another was tested only in part, and the bench gained a step for each (commit a64a472).
The standalone run ``backpressureclear`` failed on the patched RTL because it did not load the rules of its report stream, and was mended (commit 170e473).
Every figure below comes from the bench of commit 170e473, whose RTL part of the patch is byte for byte that of commit af8103b, on 2026-12-22.

Commands
--------

.. code-block:: sh

   make LEVEL=rxe_eco sources
   make LEVEL=rxe512_eco sources
   signoff run signoff/rxe_eco.toml --only lock,design,bench --out build/signoff/bench-rxe_eco
   signoff run signoff/rxe512_eco.toml --only lock,design,bench --out build/signoff/bench-rxe512_eco
   signoff run signoff/rxe512_eco.toml --only mutants,coverage --out build/signoff/mut-rxe512_eco
   signoff run signoff/rxe_eco.toml --only mutants,coverage --out build/signoff/mut-rxe_eco

The frozen RTL was simulated with the patched bench by the simulator's build command of the make include (``$(SIM_BUILD)``), with the bench files of ``build/rxe_eco/src/tb`` and the RTL files of ``design.json``, into ``build/bench_frozen``, and its runs were judged by ``scripts/run_bench.py`` with the design file of ``rxe_eco``.

Runs of the design files
------------------------

The patched bench has three standalone runs, ``flowclear``, ``backpressureclear`` and ``ahbtail``.
With them added to the twelve runs of each ECO design file, the design check failed, so the design files keep their twelve runs::

    FAIL  design       13 of 14 items passed, 45 s
            fail bench/runs: 15 runs (at most 12)

The twelve runs already hold every new step of the bench, because ``flowswitch``, ``backpressure``, ``corereset`` and ``ahbreset`` end with the steps of the clear and of the reset tail, and both ``random`` runs issue clears among their traffic.
The three standalone runs repeat some of those steps alone, and were run by hand on both levels, where each ended with BENCH PASS.

The table gives the run of the design files that checks each row of the interface (section Order of requests that meet) that names ``FLOW_CLEAR`` or the reset tail, and each ECO row of the design review.

==============================================================  ================  ===============================================================================
request or finding                                              run               step of the bench
==============================================================  ================  ===============================================================================
``FLOW_CLEAR`` of the current flow mid-packet                   ``flowswitch``    clear between two beats of flow 47, "c" behind it does not end "abc"
``FLOW_CLEAR`` of the current flow between packets              ``flowswitch``    the same between packets, then "ab" saved at the next flow change
``FLOW_CLEAR`` of ``f``, then an SOP of ``f`` on the next beat  ``flowswitch``    E1 trials with the SOP on beats 1 to 4 behind the clear, two each
``FLOW_CLEAR`` of ``f`` behind a flow change that saves ``f``   ``flowswitch``    the clear on slots 1 to 4 behind the flow change
flow change that saves ``f`` behind a ``FLOW_CLEAR`` of ``f``   ``flowswitch``    "ab" saved after the clear gives "abc" on the return, also in both ``random`` runs
``FLOW_CLEAR`` among flow changes on adjacent beats             ``flowswitch``    E2 step, 289 first words timed, worst 11 edges, and the rate check
two ``FLOW_CLEAR`` writes back to back                          ``backpressure``  both applied; their order is not observed
two ``FLOW_CLEAR`` writes under report back-pressure            ``backpressure``  E3 step, the second ends with ERROR after 256 ``hclk`` cycles, then repeated
``FLOW_CLEAR`` of a flow never saved                            ``flowswitch``    clear of flow 33, which then restores zeros and is saved as usual
``FLOW_CLEAR`` while the core domain is in reset                ``corereset``     ends with ERROR, and flow 7 restores zeros after the reset
``FLOW_CLEAR`` in the first cycle after a core reset            ``corereset``     sampled in the first cycle, ends with ERROR at both levels, flow 7 restores zeros
``FLOW_CLEAR`` in the first cycle after an AHB reset            ``ahbreset``      new: behind a clear held by back-pressure, 157 wait states, then applied
transfer in the reset tail after ``hresetn`` rises              ``ahbreset``      E4 step, local and core writes and reads and a clear on edges 1 to 4
``hresetn`` falls while a transfer of the reset tail is held    ``ahbreset``      new: sampled on tail edge 1 or 2, dropped with no effect, ``hreadyout`` high
E1                                                              ``flowswitch``    as the SOP row above
E2                                                              ``flowswitch``    as the adjacent-beats row above
E3                                                              ``backpressure``  as the back-pressure row above
E4                                                              ``ahbreset``      as the two reset-tail rows above
E5                                                              none              the scan shift simulation of the ECO layouts, not run here
==============================================================  ================  ===============================================================================

The two new steps run at the end of the reset-tail step, in ``ahbreset`` and ``ahbtail``.
In the first, a TABLE_DATA2 write, a START write and a clear are each sampled on edge 1 or 2 of the tail, and ``hresetn`` falls again 0 or 1 edges later, before the domain leaves reset.
Each register then reads its old value, the clear's flow still ends "qrs", and ``hreadyout`` is high on the second and third edges after the fall.
In the second, a clear of flow 31 waits in the pipeline under back-pressure, a START write behind it is cut by an AHB reset, and a clear of flow 29 is sampled on the fourth edge after ``hresetn`` rises.
It completes only after ``rep_ready`` returns, and flow 29 no longer ends "qrs".
Each new step was seen to fail on a scratch copy of the patched RTL: with ``hresetn`` taken out of ``ahb.tail_pending`` the dropped writes took effect and ``hreadyout`` stayed low, and with the clear of ``flow_valid`` disabled the clear behind the AHB reset left "qrs" reported.

Bench figures
-------------

Both levels passed lock, design and bench, and the figures of ``report.json`` are those of release 1.3.

==================================  ===========  ==============
figure                              ``rxe_eco``  ``rxe512_eco``
==================================  ===========  ==============
lock, design, bench                 pass         pass
runs                                12 of 12     12 of 12
first report word, workload         9 edges      9 edges
first report word, worst run        11 edges     11 edges
bytes a cycle, workload             4.000        4.000
feedthrough                         2 cycles     2 cycles
==================================  ===========  ==============

The ``lock`` item passed on both, with 0 of 60 locked files missing or changed.

Frozen RTL with the patched bench
---------------------------------

All twelve runs failed on the frozen RTL.
Every run reads ``ID`` at start-up, and the patched bench expects ``0x5258_4502``, which contradicts the frozen design's ``0x5258_4501``.
That error is the bench's against the frozen design, not a fault of the design, and it is the only error of ``workload``, ``lanes``, ``spread``, ``tablewrite``, ``replay`` and ``sweep``.
The other six runs also fail on the steps of the clear and of the reset tail, ``corereset`` for instance on a write to 0x024, an unlisted address there, that ends with OKAY during the core reset.
Beyond the ``ID`` error, ``flowclear`` shows the recycled flow reporting "abc".
State 102 ends "abc", and the report word carries it on flow 40 at offset 0 after the flow was cleared::

    ERROR 45452 ns [flowclear] register 00000000 reads 52584501, expected 52584502
    ERROR 1008500 ns [flowclear] recycled flow: state 102 reported on flow 40 at offset 0 after FLOW_CLEAR of the flow
    ERROR 1008500 ns [flowclear] unexpected report word ffc0000019a80000 at edge 1008
    BENCH FAIL

``ahbtail`` shows the write in the reset tail lost, ended with OKAY and no wait state::

    ERROR 410042 ns [ahbtail] hreadyout 1 hresp 0 after hclk edge 203, in the data phase of a transfer sampled on edge 203 in the AHB reset tail (hresetn rose before edge 203)
    reset tail: write at 018 sampled on hclk edge 1 after hresetn rose, 0 wait states, error 0
    ERROR 420574 ns [ahbtail] E4: TABLE_DATA2 write sampled on hclk edge 1 after hresetn rose: error 0, reads back 00000000, expected c0de0001
    BENCH FAIL

On the patched RTL both runs end with BENCH PASS at both levels, and the same steps in ``flowswitch`` and ``ahbreset`` pass in the sign-off command's bench check, where the tail write is held::

    reset tail: write at 018 sampled on hclk edge 1 after hresetn rose, 3 wait states, error 0

Mutants and coverage
--------------------

==========================  =============  ==============
figure                      ``rxe_eco``    ``rxe512_eco``
==========================  =============  ==============
mutants, all (bar 26)       29 of 30       29 of 30
mutants, control (bar 14)   17 of 20       20 of 20
survivors                   4              1
lines                       100% (554)     100% (554)
branches                    100% (274)     100% (274)
==========================  =============  ==============

Both levels meet the bars.
The survivors at ``rxe_eco`` are 19 (the report FIFO SRAM's write enable stuck at 1), 92 (``core_reset_event`` stuck at 0 in the settle counter's reload), 100 (``sample`` in every AHB state) and 106 (``beat_count[27]`` stuck at 0).
They are the mutations of survivors 19, 92, 98 and 104 of run r16, whose record gives why no bench run shows them.
The survivor at ``rxe512_eco``, 11, drops ``!request`` from ``raise``, as survivor 11 of run r21 did.
None of them lies on a line that the patch changes, and they were not examined again here.

Of the draw, these mutants lie in the logic of the ECO, and every one was caught:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - caught by
   * - ``rxe_eco``
     - 26
     - ``~pipe_hold`` inverted in ``context_clear``
     - ``flowswitch``
   * - ``rxe_eco``
     - 17, 98
     - ``hold`` stuck at 1, and the condition ``!hold && !command_hold`` stuck at 0, in the restore selects of the context store
     - ``replay``
   * - ``rxe_eco``
     - 25, 96
     - ``take_core_target``, the choice between the held and the sampled target of the reset tail, inverted and stuck at 1
     - ``corereset``, ``replay``
   * - ``rxe_eco``
     - 109
     - ``!tail_pending`` stuck at 0 in ``hreadyout``
     - ``replay``
   * - ``rxe_eco``
     - 99
     - ``fs_kind == KIND_TABLE`` stuck at 1 in the symbol write enable, a compare of the three-bit command kind
     - ``replay``
   * - ``rxe512_eco``
     - 27
     - ``lk_kind == KIND_CLEAR`` inverted in ``context_clear``
     - ``flowswitch``
   * - ``rxe512_eco``
     - 14
     - a bit of the restore select under ``!hold && !command_hold`` stuck at 1
     - ``replay``
   * - ``rxe512_eco``
     - 101
     - ``resume`` stuck at 0 in ``take``, the resume of a held transfer
     - ``random`` seed 1

No mutant of either draw fell on the decode of 0x024 in ``rxe_ahb`` or ``rxe_regs``, on bit 2 of ``cmd_kind``, on the forwarding compare of the clear into the restore's valid bit, on the compare of the cleared flow with the current flow (``context_empty``), or on the next state of ``ahb.tail_pending``.
The draw depends on the configuration and its seed, and those files were not changed for this run.

Not run or not checked
----------------------

E5 has no bench run, and the scan shift simulation of the ECO layouts was not run here.
The order of two clears back to back is not observed by the bench, only that both take effect.
That the next SOP of a cleared current flow is not a flow change gives the same reports either way, and the bench does not observe it.
The standalone runs are not in the design files and sign-off does not run them.
Gate-level runs and the rest of sign-off were not run.
