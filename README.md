# Marbachi-RXE

Marbachi-RXE is a regular-expression match engine for one 25 Gb/s flow group of a 400 Gb/s DPI SmartNIC.
It takes four payload bytes per clock at 1.0 GHz in ASAP7 and reports every byte at which one of its rules ends.
Rules are compiled offline into one-hot NFA state chains, held in symbol SRAMs and per-state flops, and 64 flows keep their state in a context store.
The block is flat and carries a 512-bit feedthrough of the neighbours' datapath.
It is built at two sizes from one RTL and one flow: level `rxe` (top `rxe_top`) with 384 states, about 44,000 synthesized cells and 15 SRAM macros, and its derivative `rxe512` (top `rxe512_top`) with 512 states, about 56,000 cells and 19 SRAM macros.

![Placed and routed layout of rxe512 in run r19, 371.52 x 187.92 um, with the cells coloured by unit: 16 symbol SRAMs in the middle band between the state-group channels, the ingress in the west strip, the context and report FIFO SRAMs in the south band](runs/r19_rxe512_layout.png)

This is release 1.4, which adds a per-flow context clear as a functional ECO on the signed-off layouts of release 1.3.
Release 1.3 (commit 4347201) stays buildable and signed off: `make` and `make LEVEL=rxe512` rebuild its databases byte for byte from the frozen RTL, bench, constraints and flow, and its tables are below.
The ECO levels are `rxe_eco`, on the frozen layout of `rxe`, and `rxe512_eco`, on that of `rxe512`.
`rxe_eco` is **signed off**: its release run, `signoff run signoff/rxe_eco.toml --release` (run r31, commit 0d709fa), ended SIGNOFF PASS with 29 checks passed and nothing open, after its whole run with `--record` from a fresh clone (run r30) had passed too, with every own check.
`rxe512_eco` is **signed off**: its release run (run r34, commit abe8be2) ended SIGNOFF PASS with 29 checks passed and nothing open, after its whole run with `--record` in the same fresh clone (run r33) had passed too, with every own check.
The hand-off SPEF of every level now comes from the same OpenROAD extraction as sign-off's, and equals sign-off's parasitics net for net at both ECO levels (run r34, commit 3ad47c6).
The tables give each level's targets against its measured results, with the run and commit of each figure.

## What the ECO changes

- `FLOW_CLEAR` (0x024, write-only, flow in bits [5:0]) clears one flow's saved context, so that a SmartNIC can reuse a flow ID without the old connection's partial matches (see `doc/interface.rst`).
- An AHB-Lite address phase in the `hresetn` reset tail is held with `hreadyout` low until the domain leaves reset, and then performed, where 1.3 ignored it with OKAY (review finding E4).
- `ID` reads 0x5258_4502.
- The RTL and bench change is `eco/flow_clear.patch`, which make applies to a copy under the build folder. The frozen files are untouched.
- The ECO script (`eco/`) brings the changed registers' fan-in cones of the patched synthesis into the frozen routed database, sweeps the dead gates, places the new cells in gaps beside their neighbours with every start cell locked, stitches the six new flops into chains of their own clock, reroutes the touched nets, repairs in rounds, fills and writes the GDS. Pins, outline, placement of every start cell and the clock tree are frozen, and sign-off's `frozen` check holds them (plan, section ECO: per-flow context clear).

## rxe_eco, 384 states with the ECO

Figures come from the ECO layout built at commit 0e79559 in a fresh clone (run r30; the same layout figures as run r28, whose cells are marked in `runs/r28_rxe_eco_cells.png`) and its whole sign-off with `--record` at commit 43bb52e, run r30, unless the table says otherwise.

| target | limit | measured | source | run, commit |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +7.7 ps | sign-off slack | r30, 43bb52e |
| hold at the fast corner | >= 0 | +12.2 ps | sign-off slack | r30, 43bb52e |
| frozen layout | ports, pins, pin order, outline, placement and clock tree of `rxe` unchanged | 7 of 7 items; 419 swept cells and the 6 new flops excepted | sign-off frozen | r30, 43bb52e |
| cells moved | 0 | 0 | sign-off goals | r30, 43bb52e |
| cells added, removed, resized | at most 700 added | 571 added (492 of the cones and new flops, 79 of the repair), 419 removed, 43 resized; 2,186 nets rerouted | sign-off frozen and goals | r30, 43bb52e |
| equivalence with the patched synthesis and RTL | every register, output and macro input | 6 of 6 and 7 of 7 items | sign-off equiv, rtl | r30, 43bb52e |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | sign-off bench | r30, 43bb52e |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | sign-off bench and `make bench-latency` | r30, 43bb52e |
| feedthrough latency | exactly 2 cycles | 2 | sign-off bench | r30, 43bb52e |
| static IR drop | <= 3% per rail | 1.13% on the worse rail (7.916 mV), as at `rxe` | sign-off ir | r30, 43bb52e |
| coverage | 90% lines and branches | 100% / 100% | sign-off coverage | r26, r30 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20 | sign-off mutants | r26, r30 |
| netlist simulation | every run passes from reset | 24 of 24 | sign-off gatesim | r30, 43bb52e |
| scan shift | 100 MHz | +50.4 ps setup at the slow corner (+197.1 ps at `rxe`) | sign-off slack | r30, 43bb52e |
| port register skew, `clk` | <= 50 ps | 35.4 ps | sign-off clocks | r30, 43bb52e |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off | r30, 43bb52e |
| LEF abstract | that of `rxe` | byte-identical to `rxe.lef` | comparison | r29 |
| hand-off views | every port's arcs at both corners within 1 ps optimism and 3 ps pessimism | 10,040 arcs, +0.4 / -1.5 ps at the widest; SPEF equal to sign-off's on all 58,487 nets, port slack gap 0.0 ps | `make views`, `make spef-compare`, `make port-slack-gap` | r34, 3ad47c6 |
| release run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record 18 of 18 | sign-off `--release` | r31, 0d709fa |
| power on the workload | none set | 101.0 mW at the typical corner (100.9 mW at `rxe`) | sign-off power | r30, 43bb52e |

## rxe512_eco, 512 states with the ECO

Figures come from the ECO layout built at commit 0e79559 in the fresh clone of run r30 and a run of sign-off's layout checks on it (`--only frozen,equiv,gatesim,parasitics,slack,power,ir,goals`, run r32), unless the table says otherwise.
Its whole sign-off with `--record` (run r33, commit 573634b) then passed every check, DRC, LVS, routing, clocks, SDC and crossings among them, with the same timing figures, and its release run (run r34, commit abe8be2) ended SIGNOFF PASS with 29 checks and the record within its bounds, so it is **signed off**.

| target | limit | measured | source | run, commit |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +14.0 ps | sign-off slack | r32, bdebf42 |
| hold at the fast corner | >= 0 | +12.2 ps | sign-off slack | r32, bdebf42 |
| scan shift | 100 MHz | +31.1 ps setup at the slow corner (+238.7 ps at `rxe512`) | sign-off slack | r32, bdebf42 |
| frozen layout | ports, pins, pin order, outline, placement and clock tree of `rxe512` unchanged | 7 of 7 items; 425 swept cells and the 6 new flops excepted | sign-off frozen | r32, bdebf42 |
| cells moved / added | 0 / at most 750 | 0 / 622 (495 of the cones and new flops, 127 of the repair), 425 removed, 42 resized, 2,089 nets rerouted | sign-off frozen and goals | r32, bdebf42 |
| equivalence with the patched synthesis | every register, output and macro input | 6 of 6 items | sign-off equiv | r32, bdebf42 |
| netlist simulation | every run passes from reset | 24 of 24 | sign-off gatesim | r32, bdebf42 |
| static IR drop | <= 3% per rail | 0.80% on the worse rail (5.609 mV) | sign-off ir | r32, bdebf42 |
| throughput, latency, feedthrough | 4 bytes a cycle, <= 11 cycles, exactly 2 | 4.000, 9 typical and 11 worst, 2 | sign-off bench | r26 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% / 100%; 29 of 30 and 20 of 20 | sign-off coverage, mutants | r26 |
| LEF abstract | that of `rxe512` | byte-identical to `rxe512.lef` | comparison | r34 |
| hand-off views | every port's arcs at both corners within 1 ps optimism and 3 ps pessimism | 10,040 arcs, +0.2 / -1.3 ps at the widest; SPEF equal to sign-off's on all 76,580 nets, port slack gap 0.0 ps | `make views`, `make spef-compare`, `make port-slack-gap` | r34, 3ad47c6 |
| power on the workload | none set | 127.7 mW at the typical corner (127.6 mW at `rxe512`) | sign-off power | r32, bdebf42 |
| DRC, LVS, routing, clocks, SDC, crossings | clean | passed | sign-off | r33, 573634b |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off | r33, 573634b |
| release run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record 18 of 18 | sign-off `--release` | r34, abe8be2 |

## Release 1.3: rxe512, 512 states

Figures come from the layout of run r19 (RTL of c7b04c3 under the wrapper of commit 41c0181, layout flow of commit 1df0c37) and its whole sign-off with `--record`, run r21, at commit 81d8c73, unless the table says otherwise.

| target | limit | measured | source | run, commit |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +72.6 ps | sign-off slack | r21, 81d8c73 |
| hold at the fast corner | >= 0 | +12.2 ps (func and shift) | sign-off slack | r21, 81d8c73 |
| AHB clock, asynchronous | 500 MHz | met, crossings bounded at 1.0 ns | sign-off slack, crossings | r21, 81d8c73 |
| scan shift | 100 MHz | +238.7 ps setup at the slow corner | sign-off slack | r21, 81d8c73 |
| uncertainty setup / hold | 30 / 8 ps | in the SDC | sign-off sdc | r21, 81d8c73 |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | sign-off sdc and slack | r21, 81d8c73 |
| port register skew, `clk` | <= 50 ps | 26.3 ps at the slow corner | sign-off clocks | r21, 81d8c73 |
| SLVT share | <= 32% of cells | 0% (46.1% LVT, 53.9% RVT) | `make LEVEL=rxe512 vt-share` | r19, 1df0c37 |
| static IR drop | <= 3% per rail | 0.72% VDD, 0.81% VSS | sign-off ir | r21, 81d8c73 |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | sign-off bench | r21, 81d8c73 |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | sign-off bench and `make bench-latency` | r21, 81d8c73 |
| feedthrough latency | exactly 2 cycles | 2 in all 12 runs | sign-off bench and `make bench-latency` | r21, 81d8c73 |
| outline | 2:1 at 50% starting utilization | die 371.52 x 187.92 um, core 367.20 x 183.60 um, 50.2% at the first synthesis | floorplan; die area goal of sign-off | 41c0181; r21, 81d8c73 |
| cell count | 56,000 planned, at most 84,000 | 55,738 synthesized (buffers and ties aside), 71,126 placed | sign-off size and placement | r21, 81d8c73 |
| coverage | 90% lines and branches | 100% / 100% | sign-off coverage | r21, 81d8c73 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | sign-off mutants | r21, 81d8c73 |
| netlist simulation | every run passes from reset | 24 of 24 | sign-off gatesim | r21, 81d8c73 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off | r21, 81d8c73 |
| power on the workload | none set | 127.6 mW at the typical corner | sign-off power | r21, 81d8c73 |

`rxe512` is **signed off**: its release run, `signoff run signoff/rxe512.toml --release` (run r22, commit 890cfc2), ended SIGNOFF PASS with 29 checks passed and nothing open, after its whole run with `--record` (run r21) had passed too.
Its own checks passed on the same layout: the views check on all 1,255 ports with arcs (10,040 arcs), scan shift through all 16 chains, the four-state simulation after reset, VT share, layout figures, both latencies, the hold margin (worst gap 5.9 ps against 8 ps) and a top that places and routes it from its abstract (`make LEVEL=rxe512 own-checks` at commit a7af4fe, on the layout of run r19).
The plan's known risks at 512 states, with their worst setup slack at the slow corner (run r19): chain links between groups +127.4 ps, byte address from the ingress to the symbol SRAMs +243.3 ps (+296.8 ps to the farthest), context restore +83.9 ps and save +354.8 ps, feedthrough +140.0 ps.
M6 over the middle pair of a group is the busiest layer over the macros, at up to 36.0% of its tracks.

## Release 1.3: rxe, 384 states

Figures come from the layout of run r15 (RTL frozen at c7b04c3, layout flow of commit 2091958) and its whole sign-off with `--record`, run r16, unless the table says otherwise.
With the flow scripts of both levels the layout of `rxe` is byte for byte that of r15 (runs r20 and r24), so its recorded figures stand, and the release run r23 compared them again.

| target | limit | measured | source | run, commit |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +74.7 ps | sign-off slack | r16, 2091958 |
| hold at the fast corner | >= 0 | +12.1 ps (func and shift) | sign-off slack | r16, 2091958 |
| AHB clock, asynchronous | 500 MHz | met, crossings bounded at 1.0 ns | sign-off slack, crossings | r16, 2091958 |
| scan shift | 100 MHz | +197.1 ps setup at the slow corner | sign-off slack | r16, 2091958 |
| uncertainty setup / hold | 30 / 8 ps | in the SDC | sign-off sdc | r16, 2091958 |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | sign-off sdc and slack | r16, 2091958 |
| port register skew, `clk` | <= 50 ps | 35.7 ps at the slow corner | sign-off clocks | r16, 2091958 |
| SLVT share | <= 32% of cells | 0% (42.5% LVT, 57.5% RVT) | `make vt-share` | r15, 2091958 |
| static IR drop | <= 3% per rail | 1.13% VDD, 1.10% VSS | sign-off ir | r16, 2091958 |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | sign-off bench | r23, 890cfc2 |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | sign-off bench and `make bench-latency` | r23, 890cfc2 |
| feedthrough latency | exactly 2 cycles | 2 in all 12 runs | sign-off bench and `make bench-latency` | r23, 890cfc2 |
| outline | 2:1 at 50% starting utilization | die 332.64 x 168.48 um, core 328.32 x 164.16 um, 49.4% at floorplan | floorplan; die area goal of sign-off | r05, cd5e1dc; r16, 2091958 |
| cell count | about 48,000 planned, at most 72,000 | 43,711 synthesized (buffers and ties aside), 54,262 placed | sign-off size and placement | r16, 2091958 |
| coverage | 90% lines and branches | 100% / 100% | sign-off coverage | r23, 890cfc2 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20 | sign-off mutants | r23, 890cfc2 |
| netlist simulation | every run passes from reset | 24 of 24 | sign-off gatesim | r23, 890cfc2 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off | r16, 2091958 |
| power on the workload | none set | 100.9 mW at the typical corner | sign-off power | r16, 2091958 |

`rxe` is **signed off** again for release 1.3: its release run (run r23, commit 890cfc2) ended SIGNOFF PASS with the bench of 1.3, which checks the outputs from the edge at which the start-up reset acts.
Its own checks passed on the same layout (`make own-checks` at commit a7af4fe): the RTL equivalence with the first freeze, scan shift, the four-state simulation after reset, VT share, layout figures, both latencies, the views check on all 1,255 ports with arcs, the hold margin (worst gap 7.5 ps against 8 ps) and the abstract trial.

## Changes since release 1.3

- The ECO levels `rxe_eco` and `rxe512_eco`, with their patch, design files, ECO stages, sign-off configurations and run records r25 to r30.
- The integration notes give the cause of the lower static drop of `rxe512` (0.72% and 0.81% against 1.13% and 1.10%): at both levels the worst node lies at a row end past the last M2 to M9 via stack, fed from one side, and the shorter strap pitch of `rxe512` (11.087 against 13.180 um) shortens those rail ends and their current (run r27).
- `make port-slack-gap` compares the port slacks of the hand-off SPEF with sign-off's extraction (run r29).
- The hand-off SPEF comes from OpenROAD's extraction of the final layout, as sign-off's does, in place of the router's own, which read a net's total capacitance a tenth higher at the median and so port setup up to 34.8 ps lower and port hold up to 15.6 ps higher than sign-off. `make spef-compare` compares the hand-off SPEF with sign-off's net by net. With the new SPEF the views check passes at all four levels, and the port slacks of all four equal sign-off's (run r34).
- The integration notes give the cause of the lower shift-mode setup of the ECO levels: the command register's new decode and data-select gates stand in the free gaps of the frozen layout, up to 82 um from their flops, on a crossing under its 1,000 ps bound (runs r30 and r33).
- CI also runs the early checks of `rxe_eco`.

## Changes since release 1.2

Release 1.2 is commit ad9ece3, which still builds as it was.

- The derivative `rxe512` is added: its locked limits, the wrapper `rtl/rxe512_top.sv`, `designs/rxe512.json` and `signoff/rxe512.toml`. The outline follows from its first synthesis by the rule of `rxe` (55,928 cells, commit 41c0181). The make targets take `LEVEL=rxe512`, with `rxe` the default, and one set of flow scripts and own checks serves both levels, finding the core's instance path below the wrapper by query.
- Placement at 512 states compared the west ingress strip with the ingress at the west end of the north band. The strip met fill and timing (rows beside the read pins 22.9 to 26.0% full, setup +19.8 ps, 106 congestion edges against 396), so both levels keep the arrangement of `rxe` (run r19).
- The layout of `rxe` is unchanged: with the scripts of both levels its netlist and the DEF of every stage are byte-identical to those of run r15 (run r20).
- The bench selects its design under test by the define `RXE_DUT`, reads the replay case of the size that the `STATES` register gives, and derives from the size the directed steps that were set for 384 states. It checks `in_ready` and `rep_valid` from the edge at which the start-up reset acts, where it waited for edge 40, and fails on a report word emitted after that reset. The backpressure run holds its first words to the 9 edges of a flow without writes.
- `make risk-paths` reports the slack and track use of the plan's known risks on a final layout (record r19).
- The views check looks up an output arc at the outside load plus the pin's own capacitance. The 2.9 ps optimism of the `ft_out_data` late arcs was the lookup's, not the views', and the check now allows 1 ps of optimism and 3 ps of pessimism, where it allowed 3 and 18 ps.
- CI also synthesizes `rxe512` and runs its early sign-off on the synthesized netlist and its function checks.
- The integration notes give the causes of the `clk` port register skew of r15 (the tree builder sized the feedthrough's first-stage gate faster for the r15 netlist) and of the shift-mode setup figure (a crossing held by its 1,000 ps maximum delay), and a section on the derivative.

## Open

Release 1.4 (ECO levels `rxe_eco` and `rxe512_eco`):
- The hand-off SPEF and timing views changed at commit d5dd994, after both release runs of 1.4. Sign-off reads neither, and the views check, the port slack gap and the hold margin ran again on the new ones at all four levels (run r34).
- Fresh clones of commits 3ad47c6 and 6b32b63 with an empty home folder passed `.ci/run` in 518 s and 386 s.
- The first start of the release run of `rxe_eco` was stopped by the machine's out-of-memory killer with other jobs beside it; the second passed (run r31).
- The figures of 1.3 for the hand-off SPEF's port slack gap at `rxe` (22.6 ps setup, 5.6 ps hold) were not reproduced by the scripts of this release, which read 38.6 ps and 16.7 ps on that SPEF (run r29); with the hand-off SPEF of this release the gap is 0.0 ps at all four levels (run r34, against a slack-only sign-off run at `rxe` and `rxe512`).
- The setup slack of `rxe_eco` is +7.7 ps, against +74.7 ps at `rxe`, on `context_store.restore_valid[2]` behind the new clear logic, and the scan shift setup fell from +197.1 ps to +50.4 ps (+238.7 to +31.1 ps at `rxe512_eco`), on a crossing through the ECO's cells, placed in the frozen layout's free gaps; the ECO's repair works only on negative slack and left both.
- The bench's three extra runs (`flowclear`, `backpressureclear`, `ahbtail`) are not in the design files, since the design check allows at most 12 runs; the twelve runs carry their steps, and the three ran by hand (run r26).
- The patched bench expects the new ID, so every run of the patched bench fails on the frozen RTL on its first ID read; the bench's showing of the recycled-flow and reset-tail faults on the frozen RTL reads past that failure (run r26).
- Sign-off's mutant draw did not reach the 0x024 decode, `cmd_kind[2]`, the forwarding compare into the restore, `context_empty` or the next state of `tail_pending`; every drawn mutant of the new logic was caught (run r26).
- In the patched RTL the raw `hresetn` pin reaches `ahb.tail_pending` besides its synchronizer; the crossing is listed as scheme other with its reason, and sign-off does not verify it.
- The first ECO builds of this release differed from the patched synthesis at every changed endpoint and held a combinational loop at `rxe512_eco`; sign-off's equivalence and netlist simulation found it, and run record r28 gives the cause and the fix.

Release 1.3:

- The record of `rxe` was not written again in this release. Its layout and its bench figures did not change, the bench's runs give the same figures, and its release run compared them with the rows that run r16 wrote.
- No `make signoff` of either level ran from a clean checkout in this release. A fresh clone of commit 2e7b055 with an empty build folder and home folder passed `.ci/run`, and then rebuilt both levels to GDS, whose netlists and DEFs of every stage are byte-identical to those that the release runs judged; its GDS files differ only in their date fields. No whole sign-off or own check ran in that clone.
- Five mutants survive sign-off's check, within its bars, and no test answers them. At 384 states: the report FIFO's SRAM write enable stuck at 1, which the memory model makes equivalent, one reload of the AHB settle counter that changes only the wait-state count, which the interface leaves open, one that needs an AHB-Lite protocol violation, and bit 27 of the beat counter, which needs 2^27 beats (run record r16). At 512 states the draw differs: `!request` dropped from the request raise of `rxe_ahb` reloads the request registers only from values that an AHB-Lite master holds (run record r21).
- The layout flow's own timer reads a gate with one net on two inputs as switching together, and sign-off one input at a time. The views are written with the latter, but the flow's repair still uses the former, and its effect on repair was not measured.
- A top that times `rxe` flat from the hand-off SPEF reads inner hold up to 7.5 ps below the flow (run r15), within the hold margin of 8 ps by 0.5 ps; at `rxe512` the gap is 5.9 ps (run r21). The hand-off SPEF gives port slacks of `rxe` up to 22.6 ps (setup, AHB-Lite outputs) and 5.6 ps (hold, report outputs) away from sign-off's extraction, and this was not measured at `rxe512`. Both came from the router's own extraction, which the hand-off SPEF of release 1.4 no longer uses; the views of 1.3's levels, written again with it, pass their check, their port slacks equal sign-off's, and the hold margin's worst gap is 5.35 ps at `rxe` and 0.72 ps at `rxe512` (run r34).
- The `clk` port register skew follows the size that the tree builder gives the feedthrough's first-stage clock gate, which the flow does not set (35.7 ps at `rxe`, 26.3 ps at `rxe512`, limit 50 ps).
- The pin placer places the pins within their regions by the netlist's connections, so a top takes the pin positions of each level from that level's pin table.

Known limitations:
- The SRAMs have typical-only timing views and abstract power figures, so their paths, the power and the IR drop are estimates.
- The views' clock tree paths carry no derate, and a top that reads the derated views must not derate the instance again. No top's timer has read the views.
- The LEF abstract obstructs M9 over the whole outline, so a top connects to its supply straps from the Pad layer.
- The report latency is exactly at its limit of 11 cycles in the worst case, at both levels.
- No capture mode, test patterns or fault coverage exist for the scan chains.

## Building and testing

The test command is `make test`, which `.ci/run` calls.
For `rxe` it runs `signoff run signoff/rxe.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its stage checks, the floorplan check, the equivalence check of the placed netlist against the RTL and the early sign-off on the placed DEF.
For `rxe512` it synthesizes the derivative, runs the early sign-off on its synthesized netlist and the same function checks.
For `rxe_eco` it applies the patch to a copy of the frozen sources and runs `signoff run signoff/rxe_eco.toml --only lock,design,bench`.
It then runs the tests of the model and of the own checks.
A fresh clone of commit d7a385f with an empty home folder passed `.ci/run` in 502 s.

Every target takes `LEVEL=rxe512` for the derivative, `LEVEL=rxe_eco` or `LEVEL=rxe512_eco` for an ECO level, and builds `rxe` without it.
At an ECO level `make gds` first builds the frozen level to its final database, then the ECO stages on it.

| command | result |
|---|---|
| `make sim` | the bench in Verilator, every run |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make gds` | the layout to its final database and GDS |
| `make views` | the hand-off views of the final layout and their check |
| `make signoff` | everything from synthesis to GDS, the views, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` renews the level's rows of `runs/signoff.csv`) |
| `make signoff-all` | `make signoff` of `rxe` and then of `rxe512` |
| `make own-checks` | the project's checks beyond the sign-off command |
| `make rtl-equivalence` | the proof that the RTL of `rxe` equals the RTL of the first freeze, commit cd5e1dc |
| `make risk-paths` | slack and track use of the plan's known risks on the final layout |
| `make scan-hold-paths` | the scan-input hold paths of the final layout, by how each link shares its clock |
| `make hold-buffers` | the final layout's hold buffers by the paths that they delay |
| `make port-clocks` | the clock arrival at each port's registers against the port reference, by corner |
| `make hold-margin` | the flow's hold slack against the last sign-off run's, endpoint by endpoint, held to the hold margin |
| `make abstract-trial` | a top that places and routes the block from its LEF abstract, outside CI |
| `make picture` | a layout picture of the level |
| `make eco-picture` | at an ECO level, the final layout with the ECO's cells marked |
| `make eco-paths` | at an ECO level, the worst setup and hold at both corners through the cells that the ECO added |
| `make frozen-except` | at an ECO level, the swept cells written into the except list of the sign-off configuration |
| `make port-slack-gap` | every port's slack with the hand-off SPEF against the last sign-off run's extraction, by interface |
| `make spef-compare` | the hand-off SPEF against the last sign-off run's extraction, net by net |

A stage is redone when the content of its inputs or the thread count changes, so `build/` may be kept between checkouts.
The flow needs the installed `signoff` command, the four tools listed in `tools/README.rst`, OpenROAD, Yosys and Verilator, the ASAP7 platform under `$FLOW_HOME`, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the derivative's wrapper |
| `designs/` | the design files of the derivative and the ECO levels (`design.json` at the root is that of `rxe`) |
| `eco/` | the RTL and bench patch of release 1.4 and the ECO script's stages |
| `tb/` | the testbench, its scan and reset benches, and behavioural models of the SRAM macros and the clock-gate cell |
| `model/`, `tests/` | reference model, rule compiler, case generator and their tests, and the tests of the own checks; `tests/cases/` holds generated inputs, among them the replay cases of both sizes, and the smallest case of the part-select fault |
| `constraints/` | SDC for the func and shift modes, shared by both levels |
| `flow/`, `scripts/` | one layout script per stage, the hand-off views, the floorplan check and the own checks |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits and the sign-off configuration of each level |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table and a record of each run |
