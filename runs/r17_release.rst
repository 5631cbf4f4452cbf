r17 and r18 release runs of 1.2
===============================

Release run
-----------

``signoff run signoff/rxe.toml --release`` ran once over the r15 layout at commit 990418e, which holds the bench change of commit 92ee855 and the figures that run r16 recorded.
It took 64 minutes while other jobs shared the machine and ended SIGNOFF PASS with 29 checks passed and nothing open, ``record`` among them, which found its 18 items within 2% of ``runs/signoff.csv``.
The netlist simulation, the one failure of r16, passed all 24 runs, and the mutant check passed with the sharpened bench.
Commits after 990418e change documents and records only.

Verdicts, in the order the run printed them::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  bench        16 of 16 items passed, 106 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    5 of 5 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  placement    4 of 4 items passed, 980 s
    PASS  lvs          7 of 7 items passed, 1090 s
    PASS  rtl          7 of 7 items passed, 1114 s
    PASS  grid         7 of 7 items passed, 1315 s
    PASS  electrical   13 of 13 items passed, 1568 s
    PASS  parasitics   3 of 3 items passed, 1582 s
    PASS  slack        36 of 36 items passed, 1588 s
    PASS  corners      11 of 11 items passed, 1588 s
    PASS  power        4 of 4 items passed, 1946 s
    PASS  macros       15 of 15 items passed, 2017 s
    PASS  drc          3 of 3 items passed, 2281 s
    PASS  ir           2 of 2 items passed, 2556 s
    PASS  routing      6 of 6 items passed, 2792 s
    PASS  exceptions   3 of 3 items passed, 3799 s
    PASS  constrained  19 of 19 items passed, 3799 s
    PASS  clocks       16 of 16 items passed, 3799 s
    PASS  sdc          23 of 23 items passed, 3802 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Items from the report::

    pass lines: 100 % (at least 90), 542 of 542 covered
    pass branches: 100 % (at least 90), 264 of 264 covered
    pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    pass setup/func/SS: 0.074711 ns (at least 0), report.chunks[11].encoder.hit_reg[4]$_DFF_P_/QN to report.chunks[11].encoder.halves[6]$_DFF_P_/D
    pass hold/func/FF: 0.012108 ns (at least 0), report.chunks[1].encoder.hit_reg[14]$_DFF_P_/QN to report.chunks[1].encoder.hit_reg[122]$_DFF_P_/SI

The layout figures are those of run r16, since the layout is the same.
The own checks were not run on this build after the release run; ``make hold-margin``, ``make vt-share`` and ``make xprop`` had passed on it before, and all of them passed in run r18.

Clean checkout
--------------

Run r18: commit dba2c5f was cloned into a new folder with an empty build folder, and ``make signoff`` ran there once at 8 threads, from synthesis through every layout stage to GDS, the hand-off views, ``signoff run signoff/rxe.toml`` and ``make own-checks``.
It took 63 minutes and exited 0.
The synthesized netlist and the final DEF are byte for byte those of run r15.

The sign-off run ended SIGNOFF PASS with 29 checks passed, ``record`` among them, in 46 minutes of its own::

    PASS  gatesim      24 of 24 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 433 s
    PASS  sdc          23 of 23 items passed, 2753 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed::

    rtl-equivalence took 30 s
    SCAN SHIFT PASS: 16 of 16 chains shift (clk 14 chains of 675-676, hclk 2 chains of 121-121 flops), build 6 s, total 13 s
    XPROP PASS: 0 unknown control outputs after reset, 0 wrong levels in reset, over 503 clk and 252 hclk edges (0 s)
    VT SHARE PASS: SLVT 0.00% (limit 32%), LVT 42.48%, RVT 57.52% of 54262 cells, 15 macros apart
    LAYOUT FIGURES PASS: utilization 53.1% (cells 23.9% of the area outside macros); clk insertion 322/361/389 ps min/mean/max at 9457 flops and 261/298/337 ps at 15 macros, skew 164 ps setup -187 ps hold
    BENCH LATENCY PASS: report latency worst 11 cycles (limit 11) over 12 runs, feedthrough 2 cycles required in all 12 runs, 12 of 12 runs pass the bench (5 s)
    views: pass, 10040 arcs within the limit

The views check compared 1,255 of the 1,287 ports without a clock at both corners, 10,040 arcs, in 346 s::

    corner arc      arcs            most optimistic (ps)           most pessimistic (ps)
    slow   setup    1252     +0.4 in_valid rise              -0.6 haddr[4] rise
    slow   hold     1252     +0.1 hwrite rise                -0.4 in_data[15] fall
    slow   late     1258     +2.9 ft_out_data[206] rise      -0.2 rep_valid fall
    slow   early    1258     -0.3 rep_valid rise             -3.0 ft_out_data[206] rise
    fast   setup    1252     +0.2 ft_in_data[400] rise       -0.2 haddr[9] rise
    fast   hold     1252     +0.2 ft_in_data[483] rise       -0.1 rep_ready rise
    fast   late     1258     +1.0 ft_out_data[206] rise      -0.5 rep_valid fall
    fast   early    1258     -0.1 rep_valid rise             -1.4 ft_out_data[206] rise

The late arc of ``ft_out_data[206]`` at the slow corner is 2.9 ps optimistic against the 3 ps that the check allows, and its cause was not found.
The 30 ports left out reach no timing point (the unread upper ``haddr`` bits, ``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]`` and ``scan_en``), and ``rst_n`` and ``hresetn`` are timed under a maximum delay alone.

``make test``, the CI command, passed on a fresh clone of commit 9ccd3ab with an empty ``HOME`` in 911 s while other runs shared the machine.
