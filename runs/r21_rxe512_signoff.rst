r21 whole sign-off of rxe512
============================

``signoff run signoff/rxe512.toml --record`` ran once over the r19 layout of the derivative (RTL of commit c7b04c3 under the wrapper ``rxe512_top``, layout flow of commit 1df0c37) with the bench of commit 81d8c73, in both modes, in 74 minutes, and wrote the derivative's rows of ``runs/signoff.csv``.
It ended SIGNOFF PASS, with 28 checks passed and the frozen, antenna, rebuilt, levels, faults and record checks not applicable::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  crossings    5 of 5 items passed, 283 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 504 s
    PASS  lvs          7 of 7 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 1605 s
    PASS  slack        36 of 36 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 2219 s
    PASS  clocks       16 of 16 items passed, 3952 s
    PASS  routing      6 of 6 items passed, 4423 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rxe512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

The figures of ``rxe`` come from run r16 on the r15 layout.

=========================================  ===========================  ===========================
figure                                     ``rxe``, r16                 ``rxe512``, r21
=========================================  ===========================  ===========================
synthesized cells (sign-off)               43,748                       55,909
cells, buffers and ties aside              43,711                       55,738
placed cells                               54,262                       71,126
cell area                                  7,722.6 um2                  9,901.7 um2
utilization of the core                    -                            54.1%
wire length                                1,190,713 um                 1,516,740 um
power, workload, typical corner            100.92 mW                    127.58 mW
setup, func, slow corner                   +74.7 ps                     +72.6 ps
setup, shift, slow corner                  +197.1 ps                    +238.7 ps
hold, fast corner, both modes              +12.1 ps                     +12.2 ps
IR drop, VDD and VSS                       1.13% and 1.10%              0.72% and 0.81%
``clk`` port register skew, slow corner    35.7 ps                      26.3 ps
``clk`` skew, slow corner                  61.4 ps                      47.6 ps
clock slew, worst                          31.8 ps                      31.0 ps
router violations, DRC markers             0, 0 beyond a stock block    0, 0 beyond a stock block
coverage, lines and branches               100% and 100%                100% and 100%
mutants, all and control                   29 of 30, 17 of 20           29 of 30, 20 of 20
=========================================  ===========================  ===========================

The worst setup path of the functional mode runs round the emission mask of chunk 2, from ``mask[25]`` to ``mask[37]``, the loop that the plan names as the tightest.
The worst hold path is a scan link between two hit registers of chunk 12.
The die area is 69,816.0 um2, which the configuration's goal holds between 69,816.0 and 69,816.1 um2.
The deck ran 258 rules, and its 94,601 markers are all of rules that a stock block also breaks.

Shift mode
----------

The shift mode's setup figure is the crossing from ``rxe.ahb.request_address[1]`` on ``hclk`` to ``rxe.regs.cmd_data[4]`` on ``clk``, with 726.9 ps of arrival.
As at 384 states, the bound that holds it is the constraints' ``set_max_delay 1000 -ignore_clock_latency`` between the two clocks, which the shift mode keeps, so the path has 1,000 ps less the setup time and not the 10 ns period.

Port register skew
------------------

Sign-off measures each port register's distance from the mean of all ``clk`` sinks.
At 512 states the earliest port register is again one of the feedthrough's first stage, ``first_data[25]``, at 336.6 ps against a mean of 362.9 ps at the slow corner, and the figure is 26.3 ps, 23.8 ps at the typical corner and 22.2 ps at the fast one.
``make port-clocks`` reads the first stage's data registers 23.0 to 26.2 ps ahead of the port reference at the slow corner.
At 384 states the tree builder sized the first stage's gate to ICGx8DC on the r15 netlist, which brought that stage 9.8 ps earlier than on the r12 netlist and the figure from 22.6 to 35.7 ps (see the integration notes, section Clocks).

Mutants
-------

The mutant check caught 29 of 30 and 20 of 20, and 14 mutants were set aside by rule as changing only a RAM's idle pins, unused reads or the order of words, or the scan mode.
The survivor, 11, drops ``!request`` from ``raise`` in ``rxe_ahb`` (line 134).
The request registers are then loaded again while a request is up, but only from values that an AHB-Lite master holds by then, the address and direction in the wait state and the write data through a write's wait states, and the core reads the data only when the request rises.
Only stimulus that breaks AHB-Lite could show it, and no test answers it.
At 384 states the draw differs, and its four survivors are those of run r16.

Not checked in this run
-----------------------

This run is not a release run.
The own checks of the derivative were run on the same layout outside it: ``make LEVEL=rxe512`` with ``views`` (10,040 arcs, at most 0.2 ps optimistic and 1.4 ps pessimistic, under the earlier limits of 3 and 18 ps), ``scan-shift`` (16 chains of 843 to 844 flops on ``clk`` and 121 on ``hclk``), ``xprop``, ``vt-share`` (0% SLVT), ``layout-figures``, ``bench-latency`` (worst 11 cycles), ``abstract-trial`` (1,289 nets routed with 0 violations) and ``hold-margin``, each of which passed.
``make LEVEL=rxe512 hold-margin`` read the flow's hold slack after its last repair at most 0.72 ps above this run's (``feedthrough.second_data[343]``, scan input) and at most 5.94 ps above a flat reading with the hand-off SPEF (``feedthrough.second_data[316]``), within the 8 ps margin, so the margin of ``rxe`` holds at 512 states.
After the views limits were taken down to 1 ps and 3 ps, ``make LEVEL=rxe512 own-checks`` at commit a7af4fe ran every own check of the derivative in turn on the same layout, the hold margin against this run and the abstract trial among them, and all passed.
