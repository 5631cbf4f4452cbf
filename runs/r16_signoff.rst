r16 whole sign-off of the r15 layout, and the mutant check
==========================================================

``signoff run signoff/rxe.toml --record`` ran once over the r15 layout (RTL of commit c7b04c3, layout flow of commit 2091958) in both modes, in 59 minutes while other jobs shared the machine, and renewed ``runs/signoff.csv``.
It ended SIGNOFF FAIL: 27 checks passed, the mutant check among them for the first time, and the netlist simulation failed.

Verdicts, in the order the run printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 104 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  bench        16 of 16 items passed, 181 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  crossings    5 of 5 items passed, 352 s
    FAIL  gatesim      12 of 24 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 851 s
    PASS  placement    4 of 4 items passed, 908 s
    PASS  lvs          7 of 7 items passed, 1109 s
    PASS  grid         7 of 7 items passed, 1115 s
    PASS  rtl          7 of 7 items passed, 1199 s
    PASS  power        4 of 4 items passed, 1469 s
    PASS  electrical   13 of 13 items passed, 1487 s
    PASS  parasitics   3 of 3 items passed, 1498 s
    PASS  slack        36 of 36 items passed, 1502 s
    PASS  corners      11 of 11 items passed, 1503 s
    PASS  macros       15 of 15 items passed, 1890 s
    PASS  drc          3 of 3 items passed, 2094 s
    PASS  ir           2 of 2 items passed, 2210 s
    PASS  routing      6 of 6 items passed, 2476 s
    PASS  exceptions   3 of 3 items passed, 3513 s
    PASS  clocks       16 of 16 items passed, 3513 s
    PASS  constrained  19 of 19 items passed, 3513 s
    PASS  sdc          23 of 23 items passed, 3518 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rxe (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from the report::

    pass cells: 43711 cells (at most 72000), buffers and ties aside; 48000 planned
    pass setup/func/SS: 0.074711 ns (at least 0), report.chunks[11].encoder.hit_reg[4]$_DFF_P_/QN to report.chunks[11].encoder.halves[6]$_DFF_P_/D
    pass hold/func/FF: 0.012108 ns (at least 0), report.chunks[1].encoder.hit_reg[14]$_DFF_P_/QN to report.chunks[1].encoder.hit_reg[122]$_DFF_P_/SI
    pass setup/shift/SS: 0.19706 ns (at least 0), ahb.request_address[3]$_DFFE_PP_/QN to regs.cmd_data[12]$_DFFE_PP_/D
    pass port_skew/func/SS/clk: 0.035657 ns (at most 0.05), feedthrough.first_data[40]$_DFF_P_/CLK at 0.3134, mean 0.349; 0 of 1217 port registers over
    pass drop/VDD: 1.1309 % (at most 3), 7.92 mV at clkbuf_0_report_chunks_9__encoder__0427_ (48.654, 28.89)
    pass drop/VSS: 1.104 % (at most 3), 7.73 mV at clkbuf_leaf_1_clock_tap_2_south (296.028, 22.68)
    pass total: 100.9 mW on the run test=workload, mode func, corner TT
    pass registers: 9554 of 9704 registers' next states proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

Netlist simulation
------------------

Every run of the synthesized netlist failed from one random start, seed 1, and passed from seeds 2 and 3 and from all ones; the routed netlist passed all four::

    fail synth/test=workload: fails from seed1: BENCH FAIL, after: ERROR 1500 ns [workload] unexpected report word 7d19f62e8133d47b at edge 1

The bench starts with ``rst_n`` low, and the core is in reset from the third edge after it falls (interface, section Resets), because the reset synchronizer has no asynchronous set on the scan flops.
From seed 1 the synthesized netlist powered up with the report FIFO's output valid set and the synchronizer clear, so ``rep_valid`` was high at edge 1, and the bench took that word as a report and failed on it.
The bench leaves its outputs unchecked during start-up (``outputs_checked``), but its acceptance of report words was outside that rule.
The interface says what the outputs do from the third edge of a reset, and nothing of the power-up state before it.
The bench now takes a report word only once its outputs are checked (commit 92ee855).
With that change ``signoff run --only bench,coverage,gatesim,mutants`` passed all 24 netlist runs.
The power-up state of the RTL and of the netlists is otherwise unchanged, and the four-state reset check (``make xprop``, run again on the RTL of c7b04c3) shows no unknown control output after reset.

Mutants
-------

The flattened RTL of the mutant check holds no indexed part-select, and with no mutant on all 12 bench runs pass.
With the bench of release 1.1 the check caught 26 of 30 (bar 26) and 17 of 20 (bar 14).
Each survivor was then read from the RTL, and three of them got sharper tests:

======  ==========================================================  =============================================================
number  mutation                                                    answer
======  ==========================================================  =============================================================
7       prefix adder of chunk 5, level 2, ``propagate_at[27]``      caught by ``sweep``: group hit counts about the powers of two,
        stuck at 1                                                  and one beat whose rank sum carries out of its low four bits
24      SELF word 2 of group 0 never written                        caught by ``tablewrite``: every START, SELF and END word
                                                                    written with a value of its own and read back
30      ``last[6]`` of chunk 4 stuck at 0                           caught by ``sweep``: every pair of 16-state segments in each
                                                                    group and lane, aligned and shifted by one rank
19      report FIFO SRAM write enable stuck at 1                    none: a write and a read never come together, so the extra
                                                                    write lands on the slot being read, which the memory model
                                                                    reads as the old word and which leaves the queue
92      the settle counter not reloaded after a core reset cuts     none: only the wait-state count changes (7 against 5 hclk
        a raised request                                            cycles in a trial), which the interface leaves open
98      ``sample`` in every AHB state                               none: it differs only while ``hreadyout`` is low, where an
                                                                    AHB-Lite fabric holds this slave's ``hready`` low
104     ``beat_count[27]`` stuck at 0                               none: the counter rises by at most one a cycle, so bit 27
                                                                    needs 2^27 beats, 134 ms of simulated time
======  ==========================================================  =============================================================

A core reset now also lands 0 to 8 ``hclk`` cycles after a core read is sampled (``corereset``), which reaches the branch at ``rxe_ahb.sv`` line 206 that no run had reached since r06, though it does not catch survivor 92.
It was seen to fail on a scratch copy of the design with that branch's condition changed.
The bench has 12 runs, the most that the sign-off command takes, so the new steps were added to existing runs: ``sweep`` went from 20 to 38 us of simulated time, ``tablewrite`` from 10 to 13 us and ``corereset`` from 5 to 6 us, about 7 s of wall time for all 12 runs in Verilator.

With the new bench, on the same layout::

    PASS  coverage     3 of 3 items passed, 49 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  gatesim      24 of 24 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 605 s
    pass lines: 100 % (at least 90), 542 of 542 covered
    pass branches: 100 % (at least 90), 264 of 264 covered
    pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

What was not checked
--------------------

The directed beat for survivor 7 is set for 384 states; at another size it is still a valid test but need not reach the same carry.
Survivor 19 passes only because the memory model returns the old word on a write to the slot being read; the SRAM's own behaviour there was not checked.
The answers to survivors 92 and 98 rest on what the interface leaves open.
Sign-off's proof of survivor 19 ran out of time.
