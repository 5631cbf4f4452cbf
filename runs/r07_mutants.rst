r07 mutant check: cause of the failing run, and the own check
==============================================================

In r06 the sign-off's ``mutants`` check stopped before it drew a mutant: with no mutant on, the workload run failed on the RTL as the mutation flow reads it (flattened by Yosys, simulated in Verilator 5.046), losing the first report word at 2,128.5 ns.
This record gives the first divergence, the cause, what was done, and the counts of the own check that stands in.
The RTL was not changed.

First divergence
----------------

The failing run was repeated from the ``.cmd`` files in the mutants folder of ``signoff run signoff/rxe.toml --only mutants``.
The flattened file was written again by Yosys from the check's ``rtl.json`` with the names kept, and it failed the same way; the RTL in Verilator passed.
A module bound into the bench dumped the design's registers over a window set by plusargs, and a short script compared the two dumps signal by signal.

The first register that differed was ``ahb.table_data`` at 127.698 ns, on the AHB write of TABLE_DATA word 1 (``hwdata`` 0x00040000, phase index 5).
In the RTL the words were w0 = 0x40000000 and w1 = 0x00040000, then w2 = 0x00000080; in the flattened file word 0 held 0x40000000 and words 1 to 3 were never written.
Every later difference, among them the lost report word, follows from that table entry.
The clock gates were not involved: the divergence is on an ungated ``hclk`` register, and ``rep_data`` behind ``out_gate`` matched until the table contents differed.

Cause
-----

The flattened file has one indexed part-select with a signed base, the word write into the 128-bit ``table_data``::

    assign _00967_ = _21586_[$signed(_00939_) +: 128];

where ``_21586_`` is ``hwdata`` and ``_00939_`` is ``-{phase_index[1:0], 5'h00}``, a base of 0, -32, -64 or -96.
The standard places ``hwdata`` at bit 32 times the index, with the bits below it out of range.
Verilator 5.046 places it at bit 0 for every index.
``tests/cases/part_select_negative_base.v`` is the smallest case: Icarus Verilog prints the standard result (``89abcdef`` at bits 63:32 for index 1), Verilator prints it at bits 31:0 for every index.

With that one line rewritten as ``{96'd0, hwdata} << -base``, all 11 bench runs of the time passed on the flattened file.
On 2026-12-21 the check was run again with signoff 1.6d (``--only mutants``): it stops the same way, the flow's own ``mutated.v`` holds the same form (``_32106_[$signed(_07981_) +: 128]``), all 12 bench runs fail on its build with no mutant on, and with that one line written as a shift all 12 pass.
The netlist is correct and race-free, and its simulator misreads it, so the item stands in ``signoff/pending`` as a ``tool:`` row.

Own check that stands in
------------------------

``make mutants-own`` runs ``scripts/mutants.py``.
It reads the RTL with Yosys (``read_slang``, ``proc``, ``flatten``, ``opt_clean``), draws 30 mutants over the design and 20 more in control logic (multiplexer selects, flop enables and resets, one-bit signals) with Yosys's ``mutate``, builds all of them into one netlist behind a ``+mutant=N`` plusarg, lowers shifts to multiplexers so that the misread form is never written, and runs the bench's 12 runs on each mutant until one fails.
With no mutant on, every run must pass.

Result on 2026-12-21, 64 s at 4 jobs::

    no mutant: 12 runs pass (22 s so far)
    survivor 11 (all): mutate -mode cnot1 ... -wire report.chunks[6].encoder.pick.node_first ... -src rtl/rxe_report_pick.sv:37.31-37.81
    survivor 12 (all): mutate -mode const1 ... -src rtl/rxe_report_pick.sv:39.32-41.51
    survivor 22 (all): mutate -mode const0 ... -wire report.chunks[3].encoder.pick.node_first ... -src rtl/rxe_report_pick.sv:37.31-37.81
    survivor 25 (all): mutate -mode const0 ... -src rtl/rxe_ahb.sv:98.66-98.87
    survivor 34 (control): mutate -mode const0 ... -wire report.prefix.part_inputs[1].adder.propagate_at ... -src rtl/rxe_report_adder.sv:25.54-25.112
    all: 26 of 30 caught (at least 26)
    control: 19 of 20 caught (at least 14)
    MUTANTS PASS

Before the sweep run was added to the bench, the same draw caught 17 of 30 and 16 of 20.
Each survivor was then checked with Yosys (``miter -equiv`` and ``sat -prove-asserts`` on the mutated cell's cone taken from the flattened design), with a nearby mutation of the same cell as a control that must give a counterexample.
All five change no output after reset, so no test can catch them:

========  =====================================================  ===============================================================
survivor  change                                                 why no output changes
========  =====================================================  ===============================================================
11        chunk 6 pick tree, bit 3 of ``node_first[74]``         that node selects between the constants 20 and 21, whose
          inverted when its bit 6 is set                         bit 6 is 0 (control on bit 2 fails)
12        chunk 4, ``node_second[93]``, input bit 4 held at 1    the input is the constant 58, whose bit 4 is 1, and its
                                                                 select is a leaf's constant 0 (controls fail)
22        chunk 3, ``node_first[103]`` bit 4 held at 0           it selects between the constants 78 and 79, whose bit 4 is 0
25        AHB ``sample`` term, ``state`` bit 0 read as 0         differs only in state code 5, which no state reaches from
                                                                 reset (a free 4-bit state finds a model)
34        chunk 1 prefix adder, carry term into bit 7 lost       its inputs are counts of 64 hits each, and only 64 + 64
                                                                 reaches the term, which then has no low carry (with free
                                                                 7-bit inputs it fails at 46 + 83)
========  =====================================================  ===============================================================

These first proofs ran on the 384-state build in a scratch folder outside the repository. The check now makes its own, as the last section describes.
Three survivors lie on constant bits that ``opt_clean`` leaves in the netlist before the draw, which is a weakness of the own draw.
A word access with ``haddr[0]`` set is already in the ``ahbreset`` run, which checks its ERROR response, and does not reach survivor 25.

The check was seen to fail on bad inputs: with only the replay run (``--runs "+test=replay"``) it caught 7 of 30 and 10 of 20 and ended MUTANTS FAIL; with one mutant forced on in the no-mutant run, that run failed and so did the check; with a Yosys that cannot run, it fails.
``tests/test_mutants.py`` keeps the cases that need no bench runs (an unknown run, a draw tool that fails or is missing, a simulator build that fails) in CI.

Limits of the own check against the sign-off's:
its proofs start from all-zero registers, not from any state that a reset leaves, and a difference that they find reachable on this design ends undecided rather than as a counterexample; its draw follows Yosys's cell names, which move with RTL edits; it cleans the netlist with ``opt_clean`` only; and its control set is its own rule by cell type and width, not the sign-off's structural one.

Proofs in the check
-------------------

``make mutants-own`` now proves each survivor after the bench runs, with Yosys and its ABC.
The two copies of a miter of the design and the mutant are cut at every register, macro and clock gate, so a difference that no register state gives is ruled out with no assumption on the start, the resets or the clocks.
Otherwise the registers of one clock input are closed again, together with those behind its clock gates (``ICGx1_ASAP7_75t_R``), which may load or hold in any cycle, and PDR asks whether the difference is reachable.
Every register starts at zero, as the bench's simulator starts it, the inputs and both resets are free after that, and the registers of the other clock and the macro outputs are free in every cycle.
Each survivor ends as proved equivalent, counterexample found or undecided, and an undecided proof fails the check.
A counterexample can only be shown for a design with one clock and no macro or clock gate, where a miter of two whole copies is exact, so on this design a reachable difference ends undecided.
A survivor proved equivalent is set aside beside the bars, which still count every mutant.

Result on 2026-12-21, 127 s at 4 jobs, of which the proofs took 74 s::

    survivor 11 (all): mutate -mode cnot1 ... -src rtl/rxe_report_pick.sv:37.31-37.81: proved equivalent (combinational)
    survivor 12 (all): mutate -mode const1 ... -src rtl/rxe_report_pick.sv:39.32-41.51: proved equivalent (combinational)
    survivor 22 (all): mutate -mode const0 ... -src rtl/rxe_report_pick.sv:37.31-37.81: proved equivalent (combinational)
    survivor 25 (all): mutate -mode const0 ... -src rtl/rxe_ahb.sv:98.66-98.87: proved equivalent (PDR over the hclk registers)
    survivor 34 (control): mutate -mode const0 ... -src rtl/rxe_report_adder.sv:25.54-25.112: proved equivalent (PDR over the clk registers and its clock gates)
    all: 26 of 30 caught (at least 26), 4 proved equivalent, so 26 of 26 caught without them
    control: 19 of 20 caught (at least 14), 1 proved equivalent, so 19 of 19 caught without them
    MUTANTS PASS

The proof of survivor 25 rests on the zero start, since a start in state code 5 differs in the first cycle, before a reset can take effect.
The proof of survivor 34 needs the registers behind the clock gates, because the counts it rests on are held in them.

The proofs were seen to fail on bad inputs.
Near mutations of the same cells (the bits of survivors 25 and 34 held at 1, survivor 11's bit inverted when bit 2 is set, and bit 0 of survivor 22's node held at 0) each ended undecided, with a difference reachable in the cut model, and with 5 s allowed for each proof all five survivors ended undecided and the check failed.
``tests/test_mutants.py`` gives the prover the small cases in ``tests/cases/mutant_proofs.il`` in CI: an output change must end as counterexample found, three equivalent mutants must be proved, a difference behind a macro must end undecided and fail, and a missing Yosys or ABC must fail.
