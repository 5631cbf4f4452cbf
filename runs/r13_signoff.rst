r13 whole sign-off of the layout with 462 hold buffers
======================================================

The RTL at commit cd5e1dc and the layout flow of commit a8f05e6 (run r12) were built from synthesis to GDS in the build folder at 8 threads.
``signoff run signoff/rxe.toml --record`` then ran once over all of it in both modes, in 54 minutes while other jobs shared the machine, and renewed ``runs/signoff.csv``.
``make own-checks`` ran on the same build afterwards.
The run ended SIGNOFF OPEN: 27 checks passed, and the one open item is still the mutant check.

The mutant check's simulator still misreads the negative-base part-select: with no mutant on, the workload run fails on the flattened RTL exactly as in r07 and r09 (first report word lost at 2,128.5 ns), so the ``tool:`` row in ``signoff/pending`` stands and the own mutant check stands in for it.

Verdicts, in the order the run printed them::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  bench        16 of 16 items passed, 112 s
    N/A   antenna      the kit has no antenna rules
    OPEN  mutants      0 of 1 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  crossings    5 of 5 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 366 s
    PASS  placement    4 of 4 items passed, 473 s
    PASS  grid         7 of 7 items passed, 637 s
    PASS  lvs          7 of 7 items passed, 736 s
    PASS  rtl          7 of 7 items passed, 834 s
    PASS  power        4 of 4 items passed, 863 s
    PASS  macros       15 of 15 items passed, 1041 s
    PASS  electrical   13 of 13 items passed, 1204 s
    PASS  parasitics   3 of 3 items passed, 1208 s
    PASS  slack        36 of 36 items passed, 1213 s
    PASS  corners      11 of 11 items passed, 1213 s
    PASS  ir           2 of 2 items passed, 1480 s
    PASS  drc          3 of 3 items passed, 1556 s
    PASS  routing      6 of 6 items passed, 1894 s
    PASS  clocks       16 of 16 items passed, 3212 s
    PASS  exceptions   3 of 3 items passed, 3212 s
    PASS  constrained  19 of 19 items passed, 3212 s
    PASS  sdc          23 of 23 items passed, 3214 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rxe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from the report::

    pass cells: 43854 cells (at most 72000), buffers and ties aside; 48000 planned
    pass lines: 99.63 % (at least 90), 539 of 541 covered
    pass branches: 99.621 % (at least 90), 263 of 264 covered
    pass outputs: 613 of 613 outputs proved equal to the synthesised netlist
    pass registers: 9699 of 9699 registers' next states proved equal to the synthesised netlist
    pass opens: 0 of 58988 signal nets open
    pass setup/func/SS: 0.039554 ns (at least 0), report.chunks[9].encoder.hit_reg[64]$_DFF_P_/QN to report.chunks[9].encoder.halves[12]$_DFF_P_/D
    pass hold/func/FF: 0.011313 ns (at least 0), ahb.table_data[30]$_DFFE_PP_/QN to ahb.table_data[35]$_DFFE_PP_/SI
    pass setup/shift/SS: 0.32453 ns (at least 0), ahb.request_address[5]$_DFFE_PP_/QN to regs.cmd_data[24]$_DFFE_PP_/D
    pass hold/shift/FF: 0.011313 ns (at least 0), ahb.table_data[30]$_DFFE_PP_/QN to ahb.table_data[35]$_DFFE_PP_/SI
    pass drop/VDD: 1.6087 % (at most 3), 11.3 mV at report.chunks[6].encoder.hit_reg[29]$_DFF_P_ (48.438, 24.03)
    pass drop/VSS: 1.2067 % (at most 3), 8.45 mV at clock_tap_2_south_buffer (296.028, 49.14)
    pass port_skew/func/SS/clk: 0.022624 ns (at most 0.05), feedthrough.first_data[19]$_DFF_P_/CLK at 0.3232, mean 0.3458
    pass port_skew/func/FF/clk: 0.01525 ns (at most 0.05), feedthrough.first_data[494]$_DFF_P_/CLK at 0.2022, mean 0.2174
    pass slew/func/TT: 31.502 ps (at most 60), report.chunks[5].encoder.mask[125]$_DFF_P_/CLK
    pass total: 100.8 mW on the run test=workload, mode func, corner TT

Against run r09, the layout sheds 4,526 hold buffers and 340 um2 of cells, setup gains 22.4 ps and hold gives up 9.7 ps, as the record of runs r11 and r12 explains.
The port register skew of ``clk`` at the slow corner rose from 14.6 to 22.6 ps, because the feedthrough's first stage is now clocked ahead of the mean; it stays within the limit of 50 ps.
The IR drop rose from 1.58% to 1.61% on VDD and from 1.20% to 1.21% on VSS.
Every other figure of ``runs/signoff.csv`` equals r09's.

``make hold-margin`` on this report: the flow reads hold at most 0.8 ps above sign-off and 6.6 ps above the flat reading, under its margin of 8 ps.
With the constraints read before the parasitics, as the script first read them, the first figure was 2.3 ps.
