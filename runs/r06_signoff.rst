r06 whole sign-off
==================

The RTL at commit cd5e1dc and the layout flow at commit 89ca2fc were built from synthesis to GDS in the build folder (``make gds``, 8 threads), and ``signoff run signoff/rxe.toml`` ran once over all of it in both modes, in 24 minutes.

A first whole run on the layout of r05 could not read the final netlist: the trunk buffers of the clock tree had the names of their output nets (``clock_root``), which the netlist reader refuses, so rtl, structure, crossings, equiv, gatesim, power and ir stopped, and 34 clock nets had no parasitics.
The same run failed drc on 70 M6 and 2,579 M7 shapes over the 0.64 um maximum width: the stacked pads of the grid vias under the 1.2 um M9 and 0.8 um M8 straps.
The buffers now carry a ``_buffer`` suffix, and the grid vias have at most four columns or rows of cuts; ``signoff run --only drc,parasitics`` then passed, and the whole run below followed.

Verdicts, in the order the run printed them::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  bench        15 of 15 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 114 s
    ERROR mutants      0 of 1 items passed, 117 s
    PASS  crossings    5 of 5 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  gatesim      22 of 22 items passed, 196 s
    PASS  lvs          7 of 7 items passed, 373 s
    PASS  placement    4 of 4 items passed, 390 s
    PASS  rtl          7 of 7 items passed, 391 s
    PASS  grid         7 of 7 items passed, 420 s
    PASS  electrical   13 of 13 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 437 s
    PASS  slack        36 of 36 items passed, 438 s
    PASS  corners      11 of 11 items passed, 438 s
    PASS  macros       15 of 15 items passed, 519 s
    PASS  power        4 of 4 items passed, 541 s
    PASS  drc          3 of 3 items passed, 602 s
    PASS  ir           2 of 2 items passed, 837 s
    PASS  routing      6 of 6 items passed, 984 s
    PASS  clocks       16 of 16 items passed, 1450 s
    PASS  exceptions   3 of 3 items passed, 1450 s
    PASS  constrained  19 of 19 items passed, 1450 s
    PASS  sdc          23 of 23 items passed, 1452 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rxe (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

Items from the report::

    pass cells: 43854 cells (at most 1.44e+05), buffers and ties aside; 96000 planned
    pass run/test=workload: BENCH PASS
    pass lines: 99.63 % (at least 90), 539 of 541 covered; not rtl/rxe_ahb.sv:206, rtl/rxe_ahb.sv:207; see build/signoff/rxe/coverage/uncovered.txt
    pass branches: 99.621 % (at least 90), 263 of 264 covered; not rtl/rxe_ahb.sv:206 (elsif); see build/signoff/rxe/coverage/uncovered.txt
    pass shorts: 0 shorts
    pass opens: 0 of 64666 nets open
    pass setup/func/SS: 0.057585 ns (at least 0), report.chunks[7].encoder.mask[112]$_DFF_P_/QN to report.chunks[7].encoder.mask[21]$_DFF_P_/D
    pass hold/func/FF: 0.005093 ns (at least 0), ft_in_data[0] to feedthrough.first_data[0]$_DFF_P_/D
    pass setup/shift/SS: 0.21579 ns (at least 0), ahb.request_address[5]$_DFFE_PP_/QN to regs.cmd_data[14]$_DFFE_PP_/D
    pass hold/shift/FF: 0.005093 ns (at least 0), ft_in_data[0] to feedthrough.first_data[0]$_DFF_P_/D
    pass cells/func: cells take 2.05 times as long at slow as at fast (over 1)
    pass cells/shift: cells take 2.05 times as long at slow as at fast (over 1)
    pass total: 101.4 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 1.3167 % (at most 3), 9.22 mV at clkbuf_leaf_0_clock_tap_0_south (47.79, 22.95)
    pass drop/VSS: 1.1171 % (at most 3), 7.82 mV at clock_tap_2_south_buffer (296.028, 49.14)
    pass opens: 0 of 64664 signal nets open
    pass shorts: 0 shorts

Figures of the run:

==========================================  ==============================
figure                                      value
==========================================  ==============================
setup slack, func, slow corner              +57.6 ps
hold slack, fast corner                     +5.1 ps
setup slack, shift, slow corner             +215.8 ps
clock latency / skew / slew                 350 ps / 39 ps / 32.9 ps
port skew                                   18.1 ps
synthesized cells (buffers and ties aside)  43,854
placed cells (fill, decap and taps aside)   60,379
cell area / macro area                      8,168.8 um2 / 20,668.2 um2
utilization                                 53.9%
core / die                                  328.32 x 164.16 um / 332.64 x 168.48 um
wire length / vias                          1,187,688 um / 700,340
power on the workload run, typical corner   101.4 mW, of which 81.3 mW macros
static IR drop VDD / VSS                    1.32% / 1.12%
DRC markers beyond a stock block            0
coverage, lines / branches                  99.63% / 99.62%
==========================================  ==============================

The verdict is SIGNOFF FAIL on two items.
``mutants`` stops before drawing a mutant: with no mutant on, the workload run fails on the RTL as the mutation flow reads it, flattened and simulated in Verilator, where the first report word is lost and later words come late.
The same flattened RTL, written by the run into its mutants folder, passes the workload run in the four-state simulator, and the RTL and both netlists pass every run in Verilator (bench and gatesim), so the difference lies in how that build orders the flattened netlist; the cause is not yet found and the item stands in the pending list.
``record`` fails because no record of the figures existed.
A second whole run on the same layout with ``--record`` wrote ``signoff.csv`` and ended SIGNOFF OPEN: 27 checks passed, mutants open, and record, frozen, antenna, rebuilt, levels and faults not applicable.
