r09 whole sign-off
==================

The RTL at commit cd5e1dc and the layout flow at commit 41952ee, which stitches the scan chains by clock gate (r08), were built from synthesis to GDS in the build folder at 8 threads.
``make signoff SIGNOFF_ARGS=--record`` then built the hand-off views, ran ``signoff run signoff/rxe.toml --record`` once over all of it in both modes, in 35 minutes, and ran the project's own checks.
The run ended SIGNOFF OPEN: 27 checks passed, and the one open item is the mutant check, whose fault lies in the sign-off command's simulator and which the own mutant check stands in for (r07).

Verdicts, in the order the run printed them::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  bench        16 of 16 items passed, 110 s
    N/A   antenna      the kit has no antenna rules
    OPEN  mutants      0 of 1 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  crossings    5 of 5 items passed, 224 s
    PASS  gatesim      24 of 24 items passed, 350 s
    PASS  grid         7 of 7 items passed, 536 s
    PASS  placement    4 of 4 items passed, 550 s
    PASS  lvs          7 of 7 items passed, 588 s
    PASS  rtl          7 of 7 items passed, 637 s
    PASS  macros       15 of 15 items passed, 675 s
    PASS  electrical   13 of 13 items passed, 748 s
    PASS  parasitics   3 of 3 items passed, 756 s
    PASS  corners      11 of 11 items passed, 759 s
    PASS  slack        36 of 36 items passed, 759 s
    PASS  power        4 of 4 items passed, 913 s
    PASS  drc          3 of 3 items passed, 953 s
    PASS  ir           2 of 2 items passed, 1267 s
    PASS  routing      6 of 6 items passed, 1382 s
    PASS  clocks       16 of 16 items passed, 2073 s
    PASS  constrained  19 of 19 items passed, 2073 s
    PASS  exceptions   3 of 3 items passed, 2073 s
    PASS  sdc          23 of 23 items passed, 2074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rxe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from the report::

    pass cells: 43854 cells (at most 72000), buffers and ties aside; 48000 planned
    pass lines: 99.63 % (at least 90), 539 of 541 covered; not rtl/rxe_ahb.sv:206, rtl/rxe_ahb.sv:207
    pass branches: 99.621 % (at least 90), 263 of 264 covered; not rtl/rxe_ahb.sv:206 (elsif)
    error run: with no mutant on, run test=workload of rxe_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 2128500 ns [workload] report word ffc000004216001d, expected ffc000005e560018
    pass outputs: 613 of 613 outputs proved equal to the RTL
    pass registers: 9554 of 9704 registers' next states proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    pass opens: 0 of 63675 signal nets open
    pass shorts: 0 shorts
    pass setup/func/SS: 0.017176 ns (at least 0), in_valid to ingress.slot[1][38]$_DFFE_PP_/D
    pass hold/func/FF: 0.021022 ns (at least 0), feedthrough.first_data[268]$_DFF_P_/QN to feedthrough.first_data[269]$_DFF_P_/SI
    pass setup/shift/SS: 0.32168 ns (at least 0), ahb.request_address[5]$_DFFE_PP_/QN to regs.cmd_data[24]$_DFFE_PP_/D
    pass hold/shift/FF: 0.021022 ns (at least 0), feedthrough.first_data[268]$_DFF_P_/QN to feedthrough.first_data[269]$_DFF_P_/SI
    pass port_skew/func/SS/clk: 0.014575 ns (at most 0.05), ingress.slot[1][40]$_DFFE_PP_/CLK at 0.3307, mean 0.3453; 0 of 1219 port registers over
    pass slew/func/TT: 31.635 ps (at most 60), report.chunks[11].encoder.mask[29]$_DFF_P_/CLK; 0 of 9699 pins over
    pass total: 101.4 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 1.5837 % (at most 3), 11.1 mV at clkbuf_leaf_0_clock_tap_0_south (47.466, 24.03)
    pass drop/VSS: 1.2003 % (at most 3), 8.4 mV at clock_tap_2_south_buffer (296.028, 49.14)

The rtl check proves 9,554 of 9,704 registers' next states; the other 150, the report encoders' halves, rest on 20,000 random cycles.
The DRC deck ran on 116 of the die's 578 windows, which the command draws; 63,452 markers lie in 16 rules that stock blocks break too and are not judged.

Figures of the run, against r06:

==========================================  ====================  ====================
figure                                      r06                   r09
==========================================  ====================  ====================
setup slack, func, slow corner              +57.6 ps              +17.2 ps
hold slack, fast corner                     +5.1 ps               +21.0 ps
setup slack, shift, slow corner             +215.8 ps             +321.7 ps
port skew, clk, slow corner                 18.1 ps               14.6 ps
clock slew at the pins, typical corner      32.9 ps               31.6 ps
synthesized cells (buffers and ties aside)  43,854                43,854
placed cells (fill and taps aside)          60,379                59,419
cell area / macro area                      8,168.8 / 20,668.2    8,081.0 / 20,668.2
wire length                                 1,187,688 um          1,193,490 um
power on the workload run, typical corner   101.4 mW              101.4 mW
static IR drop VDD / VSS                    1.32% / 1.12%         1.58% / 1.20%
coverage, lines / branches                  99.63% / 99.62%       99.63% / 99.62%
==========================================  ====================  ====================

The worst setup path of the functional mode at the slow corner is a stream input, whose budget counts from the mean register arrival (``groups[2].state_group.state[101]`` stands for it, at 370.4 ps)::

    0.3704 ^ groups[2].state_group.state[101]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
    0.7704 v input external delay
    0.8132 v input13633/Y (BUFx4_ASAP7_75t_R)
    0.8597 v ingress._1429_/Y (AND2x2_ASAP7_75t_L)
    0.9296 v hold43600/Y (BUFx4_ASAP7_75t_R)
    0.9719 v hold43601/Y (BUFx4_ASAP7_75t_R)
    1.0104 v ingress._1520_/Y (AND2x2_ASAP7_75t_L)
    1.0913 v rebuffer5348/Y (BUFx4_ASAP7_75t_R)
    1.1598 v ingress._1598_/Y (AO32x1_ASAP7_75t_R)
    1.2030 v hold43631/Y (BUFx4_ASAP7_75t_R)
    1.2437 v hold43632/Y (BUFx4_ASAP7_75t_R)
    1.2438 v ingress.slot[1][38]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
    1.3067 ^ ingress.slot[1][38]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    -0.0300   clock uncertainty
    -0.0158   library setup time
     0.0172   slack (MET)

The worst hold path at the fast corner is a scan link between two flops on one leaf of the feedthrough's first stage, with no hold buffer::

    0.2025 ^ feedthrough.first_data[268]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2384 v feedthrough.first_data[268]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.2385 v feedthrough.first_data[269]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.2320 ^ feedthrough.first_data[269]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0080   clock uncertainty
    -0.0291   clock reconvergence pessimism
     0.0066   library hold time
     0.0210   slack (MET)

The own checks (``make own-checks``) passed on this layout::

    SCAN SHIFT PASS: 16 of 16 chains shift (clk 14 chains of 675-676, hclk 2 chains of 121-121 flops), build 5 s, total 10 s
    XPROP PASS: 0 unknown control outputs after reset, 0 wrong levels in reset, over 503 clk and 252 hclk edges (0 s)
    VT SHARE PASS: SLVT 0.00% (limit 32%), LVT 36.93%, RVT 63.07% of 59419 cells, 15 macros apart
    LAYOUT FIGURES PASS: utilization 53.8% (cells 25.0% of the area outside macros); clk insertion 340/359/376 ps min/mean/max at 9457 flops and 260/292/329 ps at 15 macros, skew 163 ps setup -178 ps hold
    BENCH LATENCY PASS: report latency worst 11 cycles (limit 11) over 12 runs, feedthrough 2 cycles required in all 12 runs, 12 of 12 runs pass the bench (3 s)
    MUTANTS PASS
    views: pass, 64 arcs within the limit
    own checks passed

The layout picture in the README was drawn again from this layout (``make picture``).
