r35: bench, mutants and coverage of the second base
===================================================

The bench and the reference model were brought to release 1.5 at both levels, ``rxe`` and ``rxe512``.
``ID`` reads 0x5258_4503 in the bench, the four-state check and the model, and the model has one register map with ``FLOW_CLEAR`` at both sizes (commit 635d252).
The bench's AHB-Lite master now follows the rule of the interface (section Resets) that ``hresetn`` is the bus reset, and the outcomes of a fall of ``hresetn`` while a transfer of the reset tail is held are checked edge by edge as the interface gives them (commits a0351e8, c5bb672 and 827d548).
Three survivors of the mutant check got tests of their own (commit ca20aab).
Every figure below was made on 2026-12-23 from the working tree at the commit named with it, with no change of the RTL.

Commands
--------

.. code-block:: sh

   python3 -m pytest -q tests/test_model.py
   make LEVEL=rxe sim
   make LEVEL=rxe bench-extra
   make LEVEL=rxe512 sim
   make LEVEL=rxe512 bench-extra
   signoff run signoff/rxe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench-mutants-default
   signoff run signoff/rxe.toml --only lock,design,bench,coverage,mutants -j 4 --seed 1 --out build/signoff/bench-mutants-seed1
   signoff run signoff/rxe.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out build/signoff/bench-mutants-seed2
   signoff run signoff/rxe512.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench-mutants-rxe512-default

The three sign-off runs of ``rxe`` were made once at commit 827d548 and again at commit ca20aab, and the run of ``rxe512`` once at commit ca20aab, one at a time, each on 4 cores.
The four-state check (``make xprop``, with its work folder beside the bench) also passed at both levels with the new ``ID``, with 0 unknown control outputs after reset.

Master rule and reset tail
--------------------------

A master leaves reset on the first ``hclk`` edge that samples ``hresetn`` high, so the bench drives its first address phase after an AHB reset for the second edge after the rise at the earliest, and drives IDLE while the pin is low.
This holds in every run that pulses ``hresetn``, ``ahbreset`` and ``ahbtail`` among them.
Two kinds of trial stay in the bench as cases beyond the rule, named so in their task and log line.
In ``ahbreset``, every second trial of the reset that cuts a START write (``interrupted_write_beyond_rule``) has the master go on driving writes of a new value to START[1] and reads of ``ID`` while the pin is low for six cycles.
The four transfers sampled on the third to sixth edges after the fall must end with OKAY and no wait state from the fourth edge, ``hrdata`` must read zero, and START[1] must read back unchanged::

    beyond the master rule: 4 writes of ffffffff to START[1] and reads of ID sampled while hresetn was low, from hclk edge 1227 to 1230

In the reset-tail step of ``ahbreset`` and ``ahbtail``, an address phase on the first edge of the tail was driven before the master could see the pin high, and is kept for the three wait states that the interface gives it (section Transfers beyond the master rule)::

    reset tail: write at 018 sampled on hclk edge 1 after hresetn rose (beyond the master rule), 3 wait states, error 0

A transfer held in the tail now meets ``hresetn`` low again from each later edge up to the fourth after the rise, one trial for each pair of edges.
Each trial holds a TABLE_DATA2 write, a START write, a read of ``ID``, a misaligned write and a ``FLOW_CLEAR``, and the response after each of the four edges from the fall is compared with the interface (section Resets).
The access after the final rise is sampled on the first edge that the rule allows, the second of the new tail, and must complete with its two wait states and read back what the held transfer left.

============  =========  =========================================================================================================
tail edge     pin low    outcome checked
of transfer   from edge
============  =========  =========================================================================================================
1 (beyond)    2, 3       dropped with no effect, ``hreadyout`` high and OKAY from that edge on, a held read returns zero
2             3          the same
1, 2 and 3    4          performed as sampled on edge 4: a local write takes the ``hwdata`` on the bus, a misaligned write ends
                         with ERROR on edge 6, a core access keeps ``hreadyout`` low until edge 4 after the fall, ends with OKAY
                         and has no effect, a clear too
============  =========  =========================================================================================================

With the pin low from edge 4, the held TABLE_DATA2 write takes effect at both levels, as the interface gives it.
The first reason of the crossing entry from ``hresetn`` into ``ahb.tail_pending`` (commit 5ecdad7), that ``resume`` is held at 0 by the domain's reset, therefore held only for a fall first sampled on the second or third edge of the tail.
The reason of commit 6e7e626 gives the held transfer as one that may or may not take effect.

The new checks were seen to fail on scratch copies of the RTL, which were not committed.
With ``hresetn`` taken out of the next state of ``ahb.tail_pending``, ``ahbtail`` failed on ``hreadyout`` low after the first edge from the fall.
With the pin added to ``resume``, it failed on TABLE_DATA2, which kept its old value where the interface gives the held write's.
With ``hrdata`` driven to one while the pin is low, ``ahbreset`` failed on its first edge in the reset.

Runs at both levels
-------------------

The twelve runs of the design files and the three runs beyond them passed at both levels at commit ca20aab.
The figures are those of release 1.4.

======================================  ===========  ==============
figure                                  ``rxe``      ``rxe512``
======================================  ===========  ==============
runs of the design file                 12 of 12     12 of 12
``flowclear``, ``backpressureclear``,   pass         pass
``ahbtail``
first report word, workload             9 edges      9 edges
first report word, worst run            11 edges     11 edges
bytes a cycle, workload                 4.000        4.000
feedthrough, every run                  2 cycles     2 cycles
======================================  ===========  ==============

The worst first word comes from ``flowswitch``, ``replay`` and ``flowclear`` at both levels.
Sign-off's design check takes at most twelve runs, so ``make bench-extra`` builds the bench of ``$(LEVEL)`` and runs the other three, judged by their last line as sign-off judges a run, and ``make test`` runs it for ``rxe``.
It was seen to fail on a scratch copy of the bench that expected the old value of TABLE_DATA2 with the pin low from edge 4, built into a folder of its own::

    PASS  +test=flowclear feedthrough_latency_cycles 2 report_latency_cycles 11
    PASS  +test=backpressureclear feedthrough_latency_cycles 2 report_latency_cycles 10
    FAIL  +test=ahbtail, exit 0, last line: BENCH FAIL
    bench runs failed: ahbtail

Mutants and coverage
--------------------

The bench of commit 827d548 met both bars in every draw at ``rxe``.
Two of its survivors were in the logic of the clear and one was a bit of the saved context, and each got a test at commit ca20aab, which the reruns catch.

=======  =======  ============  ================  ==========  ==========  =========
draw     commit   all (bar 26)  control (bar 14)  survivors   lines       branches
=======  =======  ============  ================  ==========  ==========  =========
default  827d548  29 of 30      17 of 20          4           100% (554)  100% (274)
seed 1   827d548  29 of 30      20 of 20          1           100% (554)  100% (274)
seed 2   827d548  27 of 30      18 of 20          5           100% (554)  100% (274)
default  ca20aab  29 of 30      17 of 20          4           100% (554)  100% (274)
seed 1   ca20aab  30 of 30      20 of 20          0           100% (554)  100% (274)
seed 2   ca20aab  29 of 30      18 of 20          3           100% (554)  100% (274)
=======  =======  ============  ================  ==========  ==========  =========

The default draw is the same 50 mutants at both commits, with the same verdicts.
At ``rxe512`` the default draw at commit ca20aab caught 29 of 30 and 20 of 20, with lines and branches at 100% (554 and 274), and its one survivor is 11, which drops ``!request`` from ``raise`` as survivor 11 of run r21 did, where the record gives why only stimulus that breaks AHB-Lite could show it.

The drawn mutants in the logic of the clear and of the reset tail, in ``rxe_ahb``, ``rxe_regs``, ``rxe_ingress`` and ``rxe_context``:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - verdict
   * - default
     - 25, 96
     - ``take_core_target``, the choice between the held and the sampled target of the reset tail, inverted in the reset event and stuck at 1 in the local target
     - caught by ``corereset`` and ``replay``
   * - default
     - 109
     - ``!tail_pending`` stuck at 0 in ``hreadyout``
     - caught by ``replay``
   * - default
     - 26
     - ``~pipe_hold`` inverted in ``context_clear``
     - caught by ``flowswitch``
   * - default
     - 17, 98
     - ``hold`` stuck at 1, and ``!hold && !command_hold`` stuck at 0, in the restore selects of the context store
     - caught by ``replay``
   * - default
     - 99
     - ``fs_kind == KIND_TABLE``, a compare of the three-bit command kind, stuck at 1 in the symbol write enable
     - caught by ``replay``
   * - seed 1
     - 3
     - ``config_access`` stuck at 1 beside ``clear_access`` in ``load_command``, so that every core write loads a command
     - survived, caught by ``ahbreset`` at ca20aab
   * - seed 1
     - 4
     - ``resume`` inverted in ``take``
     - caught by ``replay``
   * - seed 1
     - 15
     - ``!hold`` inverted in the restore select
     - caught by ``replay``
   * - seed 1
     - 22
     - ``cmd_kind[1:0] == KIND_TABLE[1:0]`` stuck at 1, the choice of the row path that a clear takes
     - caught by ``replay``
   * - seed 2
     - 12
     - bit 11 of the clear of ``flow_valid[clear_flow]`` inverted, in the 6-to-64 clear of the valid bits
     - survived, caught by ``flowswitch`` at ca20aab
   * - seed 2
     - 97
     - ``!ahb_reset`` stuck at 1 in ``resume``
     - proved equivalent
   * - ``rxe512`` default
     - 14
     - a bit of the restore select under ``!hold && !command_hold`` stuck at 1
     - caught by ``replay``
   * - ``rxe512`` default
     - 27
     - ``lk_kind == KIND_CLEAR`` inverted in ``context_clear``
     - caught by ``flowswitch``
   * - ``rxe512`` default
     - 101
     - ``resume`` stuck at 0 in ``take``
     - caught by ``random`` seed 1

No draw put a mutant on the decode of 0x024 in ``rxe_ahb`` or ``rxe_regs`` itself, on bit 2 of ``cmd_kind``, on the forwarding compare of the clear into the restore's valid bit, on ``context_empty``, or on the next state of ``ahb.tail_pending``.

The three new tests:

* Writes to ``ID``, ``STATES``, ``STATUS``, ``BEAT_COUNT`` and ``REPORT_COUNT`` in ``ahbreset``, where the data of the two counters names rows of the "qrs" rule in group 1. A write taken as a row command overwrites them under the traffic. No run wrote a read-only core register before. It answers survivor 3 of seed 1.
* Every flow cleared once in ``flowswitch`` (and ``flowclear``), half of the flows in each of two rounds, after "ab" was saved on all 64, so that a clear that misses its own valid bit or drops another's shows at the "c" that follows. It answers survivor 12 of seed 2.
* A save and restore of every state bit in ``flowswitch``. Every state starts on "x" and the vector is saved at a flow change, and with the start bits off and every end bit on, "y" on the restored flow then ends a rule on the state above each saved bit. It answers survivor 18 of seed 2, bit 209 of the saved context stuck at 0.

Each was seen to fail on a scratch copy of the RTL with its survivor's change: every core write loading a command, the clear of flow 11 reversed (any other clear drops flow 11 and its own does not), and bit 209 of the context write data held at 0.

The survivors left:

========  ======  ======================================================  ===============================================================
draw      number  mutation                                                reason
========  ======  ======================================================  ===============================================================
default   19      report FIFO SRAM write enable stuck at 1                as in run r16, the extra write lands on the slot being read, which
                                                                          the memory model reads as the old word
default   92      the settle counter not reloaded after a core reset      as in run r16, only the wait-state count changes, which the
                  cuts a raised request                                   interface leaves open
default   100     ``sample`` in every AHB state                           as in run r16, it differs only while ``hreadyout`` is low, where
                                                                          the fabric holds this slave's ``hready`` low
default   106     ``beat_count[27]`` stuck at 0                           as in run r16, bit 27 needs 2^27 beats
seed 2    20      bit 0 of a half count of chunk 3 stuck at 1 in one      on bound 2 or 4 the compare gives the same for every count, and
                  compare of the saturating rank sum                      scratch copies with it on bound 1 or 3 failed ``replay``,
                                                                          ``spread``, ``sweep`` and ``random``, so it is taken to be on 2 or
                                                                          4, which was not proved
seed 2    94      ``acknowledge`` inverted in its hold term, so that it   only the wait of a core access changes (172 against 7 ``hclk``
                  toggles while the request is high                       cycles in ``corereset`` on a scratch copy), and the interface
                                                                          gives 5 to 9 cycles as typical with no bound
seed 2    102     ``lk_change`` reset to 1                                after a core reset the state vector is zero, so the extra saves
                                                                          store zeros, as a flow never saved restores, and a scratch copy
                                                                          passed ``corereset``, ``replay``, ``flowswitch`` and ``random``,
                                                                          which is reasoning and not a proof
========  ======  ======================================================  ===============================================================

Not run or not checked
----------------------

The interface leaves the wait of a core access without a bound, so survivor 94 has no test.
A fall of ``hresetn`` was simulated only between edges, never inside a setup window, so the undefined responses that the interface gives for a fall close to the second or third edge of the tail are not seen.
A low time of two cycles with an address phase on the first edge after the rise (section Transfers beyond the master rule) has no trial.
The data of a held read that the pin low from edge 4 cuts is not compared, since the interface gives only its response.
The last state bit of the context is not observed by the walk, which moves each bit one state up.
Gate-level runs and the rest of sign-off were not run, and the mutant check of ``rxe512`` ran with its default draw alone.
