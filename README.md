# Marbachi-RXE

Marbachi-RXE is a regular-expression match engine for one 25 Gb/s flow group of a 400 Gb/s DPI SmartNIC.
It takes four payload bytes per clock at 1.0 GHz in ASAP7 and reports every byte at which one of its rules ends.
Rules are compiled offline into one-hot NFA state chains, held in symbol SRAMs and per-state flops, and 64 flows keep their state in a context store, which software can clear flow by flow.
The block is flat and carries a 512-bit feedthrough of the neighbours' datapath.
It is built at two sizes from one RTL and one flow: level `rxe` (top `rxe_top`) with 384 states, about 44,000 synthesized cells and 15 SRAM macros, and its derivative `rxe512` (top `rxe512_top`) with 512 states, about 56,000 cells and 19 SRAM macros.

![Placed and routed layout of rxe512 in run r37, 371.52 x 187.92 um, with the cells coloured by unit: 16 symbol SRAMs in the middle band between the state-group channels, the ingress in the west strip, the register port and feedthrough in the north band, the context and report FIFO SRAMs in the south band](doc/images/rxe512_layout.png)

This is release 1.5, the block's second base.
The per-flow clear and the reset-tail hold of release 1.4 are now in the RTL, both levels are laid out afresh with spare cells and a revision field in tie cells, and each level keeps the outline, pins and abstract of its 1.3 layout, so that a top takes it in place of 1.3 or 1.4 without change.
`rxe` is **signed off**: its release run, `signoff run signoff/rxe.toml --release` (run r40, commit 28806a0), ended SIGNOFF PASS with 28 checks passed and nothing open, after its whole run with `make signoff` and `--record` from a fresh clone with an empty build folder (run r38, commit 2924c9e) had passed too, with every own check.
`rxe512` is **signed off**: its release run (run r41, commit 28806a0) ended SIGNOFF PASS with 28 checks passed and nothing open, after its whole run with `make signoff` and `--record` in the same clone (run r39, commit 2924c9e) had passed too, with every own check.
The tables give each level's targets against its measured results, with the run and commit of each figure.

Both layouts of release 1.5 have a power-up fault that sign-off does not judge: while `rst_n` is low from power-up, `in_ready` and `rep_valid` are undefined on the first three `clk` edges, because the core reset is a register behind the synchronizer, so a host that is out of reset can hand over a beat or take a report word of random contents.
The interface and the integration notes state the rule that avoids it (`in_valid` and `rep_ready` low on those edges).
The mend, which gates both ports with the pin, is the patch `eco/power_up_gate.patch` and is not in any layout: a trial in metal alone on both 1.5 layouts routed cleanly and is equal to the patched RTL, but the pin's path to `rep_valid` misses the constraints of the base by 269.3 ps at `rxe` and 262.9 ps at `rxe512`, since they leave it 25 ps and 10 ps (run r42 at commit 7faa82f, plan section "Power-up gate").

## Since release 1.5

- The interface, plan and integration notes were corrected where they said something false or left a rule to guess: the decode of configuration words beyond the state count, a core access answered during an AHB reset, `hreadyout` after the fall of `hresetn`, withdrawal of an untaken beat, holding of an untaken report word, the rate of beats outside a packet, unlisted addresses during a core reset, the ignored bits of `TABLE_CMD`, the lag of `CORE_RESET`, the bound of a core access's wait, the `hclk` frequency, the order of a `FLOW_CLEAR` write against the beats of the old and new connection, and the power-up behaviour of both domains.
- `eco/power_up_gate.patch` gates `in_ready` and `rep_valid` with `rst_n` in the RTL, holds the report queue while the pin is low, sets the revision to 0x04, restores the bench's check of both outputs from the first edge of the start-up reset and adds a power-up bench (`make powerup`, in `make test` at both levels). The released RTL and layouts fail that bench and the patched RTL passes it (run r42).
- `make metal-trial` makes the same change in metal alone on a level's final layout with spare gates and the revision's partner tie cells, and routes only the touched nets with every other net held. It is not a release, because the layout misses timing (above).
- The locked limits of the planned metal-only levels `rxe_metal` and `rxe512_metal` are in `signoff/`; those levels have no configuration, since their layout stopped.

## What changed since release 1.4

- `rtl/` and `tb/` are the sources of 1.4 with its patch (`eco/flow_clear.patch` at commit 250e4a5) applied (commit b4d652e), so `FLOW_CLEAR` (0x024) and the hold of an address phase in the `hresetn` reset tail hold at both levels.
- `ID` reads 0x5258_4503, and bits [7:0] are the revision (0x03), driven by one kit tie cell per bit in `rtl/rxe_revision.sv`. `make rtl-equivalence` proves the RTL equal to the patched RTL of 1.4 on every output and register with the reference's `ID` constant set to the new value, the one named difference.
- The layout flow places every pin from the pin table of the level's 1.3 layout (`flow/pins/`, written by `scripts/pin_table.py`), uses the locked outline, and sets both feedthrough clock gates to `ICGx5_ASAP7_75t_L` after the tree, where 1.3 left their size to the tree builder.
- A spare stage after global placement adds 60 groups (1,020 cells) at `rxe` and 82 groups (1,394 cells) at `rxe512`, 2% of the placed cells, half of them in the north band. Gates and tie cells are kept from repair, and spare flops are clocked by the tree and stitched into the chains of their clock. Each revision tie cell has a tie cell of the other kind beside it. The plan and the integration notes give the groups, their bands and how a change in metal alone takes them (`make spare-picture` marks them on the layout).
- The routed repair runs in two rounds (`eco` and `eco_close`) and repairs setup with `scan_en` held low, as the functional mode holds it.
- The interface and integration notes state the AHB-Lite rule that `hresetn` is the bus reset, with the outcome of a transfer that breaks it, and the constraints and the crossing entry give the reason why the path from `hresetn` into `ahb.tail_pending` needs no timing (review findings S1, S2 and S5).
- The bench's mid-traffic AHB resets follow that rule, the run that drives transfers while the pin is low is named as a case beyond it, and a fall of the pin on each edge of the tail with a transfer held is checked. `make test` also runs the three runs beyond sign-off's twelve (`make bench-extra`).
- The ECO levels `rxe_eco` and `rxe512_eco`, their patch, design files, configurations and ECO scripts have left the tree.

Releases 1.3 (commit 4347201) and 1.4 (commit 250e4a5) stay buildable from their commits: check out the commit in a fresh clone and run `make LEVEL=rxe signoff` or `make LEVEL=rxe512 signoff` there, or `make LEVEL=rxe_eco signoff` and `make LEVEL=rxe512_eco signoff` at 250e4a5. Their README files give their figures.

## rxe, 384 states

Figures come from the layout of run r36, rebuilt in a fresh clone of commit 2924c9e with an empty build folder, and its whole sign-off with `--record` there (run r38), unless the table says otherwise.
The 1.3 figures are those of runs r15 to r17 and the 1.4 figures those of `rxe_eco` (runs r30 and r31).

| target | limit | measured | 1.3 / 1.4 | source | run, commit |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +59.8 ps | +74.7 / +7.7 ps | sign-off slack | r38, 2924c9e |
| hold at the fast corner | >= 0 | +11.3 ps (func and shift) | +12.1 / +12.2 ps | sign-off slack | r38, 2924c9e |
| setup at the fast corner, hold at the slow corner | >= 0 | +237.0 ps, +24.8 ps | not recorded | sign-off slack | r38, 2924c9e |
| AHB clock, asynchronous | 500 MHz | met, crossings bounded at 1.0 ns | met | sign-off slack, crossings | r38, 2924c9e |
| scan shift | 100 MHz | +204.7 ps setup at the slow corner | +197.1 / +50.4 ps | sign-off slack | r38, 2924c9e |
| uncertainty setup / hold | 30 / 8 ps | in the SDC | in the SDC | sign-off sdc | r38, 2924c9e |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | met | sign-off sdc and slack | r38, 2924c9e |
| port register skew, `clk` | <= 50 ps | 24.7 ps at the slow corner | 35.7 / 35.4 ps | sign-off clocks | r38, 2924c9e |
| SLVT share | <= 32% of cells | 0% (45.3% LVT, 54.7% RVT) | 0% | `make vt-share` | r38, 2924c9e |
| static IR drop | <= 3% per rail | 1.22% VDD, 1.14% VSS | 1.13% / 1.13% | sign-off ir | r38, 2924c9e |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | 4.000 | sign-off bench | r38, 2924c9e |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | 9, 11 | sign-off bench and `make bench-latency` | r38, 2924c9e |
| feedthrough latency | exactly 2 cycles | 2 in all 12 runs | 2 | sign-off bench and `make bench-latency` | r38, 2924c9e |
| outline and pins | those of 1.3 | die 332.64 x 168.48 um, core 328.32 x 164.16 um; LEF abstract and pin list byte-identical to 1.3's | - | comparison (`cmp`) | r38, 2924c9e |
| cell count | about 48,000 planned, at most 72,000 | 43,901 synthesized (buffers and ties aside), 56,380 placed | 43,711, 54,262 | sign-off size and placement | r38, 2924c9e |
| spare cells | about 2% of the placed cells | 1,020 in 60 groups (1.91%), 30 groups in the north band | none | floorplan check | r36, 2924c9e |
| coverage | 90% lines and branches | 100% / 100% | 100% / 100% | sign-off coverage | r38, 2924c9e |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 17 of 20 (default draw); 30 of 30 and 20 of 20, 29 of 30 and 18 of 20 (seeds 1 and 2) | 29 of 30, 17 of 20 | sign-off mutants | r38; r35, ca20aab |
| netlist simulation | every run passes from reset | 24 of 24 | 24 of 24 | sign-off gatesim | r38, 2924c9e |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | clean | sign-off | r38, 2924c9e |
| power on the workload | none set | 101.1 mW at the typical corner | 100.9 / 101.0 mW | sign-off power | r38, 2924c9e |
| release run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record 18 of 18 | - | sign-off `--release` | r40, 28806a0 |

## rxe512, 512 states

Figures come from the layout of run r37, rebuilt byte for byte in the fresh clone of run r38, and its whole sign-off with `--record` there (run r39), unless the table says otherwise.
The 1.3 figures are those of runs r19 to r22 and the 1.4 figures those of `rxe512_eco` (runs r32 to r34).

| target | limit | measured | 1.3 / 1.4 | source | run, commit |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +3.2 ps | +72.6 / +14.0 ps | sign-off slack | r39, 2924c9e |
| hold at the fast corner | >= 0 | +10.1 ps (func and shift) | +12.2 / +12.2 ps | sign-off slack | r39, 2924c9e |
| setup at the fast corner, hold at the slow corner | >= 0 | +233.4 ps, +31.3 ps | not recorded | sign-off slack | r39, 2924c9e |
| AHB clock, asynchronous | 500 MHz | met, crossings bounded at 1.0 ns | met | sign-off slack, crossings | r39, 2924c9e |
| scan shift | 100 MHz | +238.6 ps setup at the slow corner | +238.7 / +31.1 ps | sign-off slack | r39, 2924c9e |
| uncertainty setup / hold | 30 / 8 ps | in the SDC | in the SDC | sign-off sdc | r39, 2924c9e |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | met | sign-off sdc and slack | r39, 2924c9e |
| port register skew, `clk` | <= 50 ps | 29.8 ps at the slow corner | 26.3 ps / - | sign-off clocks | r39, 2924c9e |
| SLVT share | <= 32% of cells | 0% (47.3% LVT, 52.7% RVT) | 0% | `make vt-share` | r39, 2924c9e |
| static IR drop | <= 3% per rail | 0.65% VDD, 0.89% VSS | 0.72% and 0.81% / 0.80% | sign-off ir | r39, 2924c9e |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | 4.000 | sign-off bench | r39, 2924c9e |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | 9, 11 | sign-off bench and `make bench-latency` | r39, 2924c9e |
| feedthrough latency | exactly 2 cycles | 2 in all 12 runs | 2 | sign-off bench and `make bench-latency` | r39, 2924c9e |
| outline and pins | those of 1.3 | die 371.52 x 187.92 um, core 367.20 x 183.60 um; LEF abstract and pin list byte-identical to 1.3's | - | comparison (`cmp`) | r37, r39 |
| cell count | 56,000 planned, at most 84,000 | 55,784 synthesized (buffers and ties aside), 71,577 placed | 55,738, 71,126 | sign-off size and placement | r39, 2924c9e |
| spare cells | about 2% of the placed cells | 1,394 in 82 groups (2.00%), 41 groups in the north band | none | floorplan check | r37, 2924c9e |
| channel fill beside the read pins | at most 40% | 22.9 to 24.7% with the spares | 22.9 to 26.0% | floorplan check | r37, 2924c9e |
| coverage | 90% lines and branches | 100% / 100% | 100% / 100% | sign-off coverage | r39, 2924c9e |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants | r39, 2924c9e |
| netlist simulation | every run passes from reset | 24 of 24 | 24 of 24 | sign-off gatesim | r39, 2924c9e |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | clean | sign-off | r39, 2924c9e |
| power on the workload | none set | 128.3 mW at the typical corner | 127.6 / 127.7 mW | sign-off power | r39, 2924c9e |
| release run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record 18 of 18 | - | sign-off `--release` | r41, 28806a0 |

## Open

Release 1.5:
- In both layouts `in_ready` and `rep_valid` are undefined on the first three `clk` edges at power-up while `rst_n` is low, so the port can accept a beat or offer a random report word while the logic behind it has not been reset (run r42). The mend in `eco/power_up_gate.patch` cannot be made in metal alone under the constraints of the base: they start the pin's paths at the mean clock arrival (424.6 ps at `rxe`, 439.7 ps at `rxe512`) and bound them by 1,000 ps with the port's output delay of 550 ps inside, which leaves 25.4 ps and 10.3 ps from the pin to `rep_valid`. It needs a bound on those two paths that counts from the pin.
- The metal trial also misses at `rep_ready` (-28.0 ps at `rxe`, -13.5 ps at `rxe512`), and at `rxe512` on the paths into `in_ready` (-49.0 ps from the core reset register) and `rep_valid` (-4.7 ps), with the slew of `rst_n` at the far gates above its limit; none of these was repaired, since the layout stopped (run r42).
- The project bench of the patch found a fault of the patch's first form that Verilator, and so sign-off's bench, passed: only the simulator's runs failed (run r42).
- The bound of a core access's wait without report back-pressure (at most 10 `hclk` cycles, interface section Local and core accesses) is derived from the RTL and not tested by the bench.
- The setup slack of `rxe512` is +3.2 ps, against +72.6 ps in 1.3, and that of `rxe` +59.8 ps against +74.7 ps. At `rxe512` the report unit carries it: its rank counts, prefix adders and the symbol read into chunk 12's hit register, whose cells global placement put under the other channel of group 0 and partly in the north band. The cells of that unit map within 1% of 1.3's, the spares do not cause it (a scratch placement without them read worse), and no placement setting was changed to chase the figure (run r37).
- Sign-off's mutant draws did not reach the 0x024 decode itself, `cmd_kind[2]`, the forwarding compare into the restore, `context_empty` or the next state of `ahb.tail_pending` in the default draw or with seeds 1 and 2; every drawn mutant of that logic was caught, two of them (seed 1 number 3 and seed 2 number 12) only after the bench gained tests for them (run r35).
- Mutants that survive within the bars and have no test: at `rxe` 19, 92, 100 and 106 of the default draw (as in run r16), and 20 (by reasoning equivalent, not proved), 94 (lengthens a core access's wait, which the interface does not bound) and 102 (by reasoning saves only zeros after a core reset) of seed 2; at `rxe512` 11 of the default draw, as in run r21 (run r35).
- The three bench runs beyond the design file's twelve run in `make test` for `rxe` only; at `rxe512` they ran by hand (run r35).
- The raw `hresetn` pin reaches `ahb.tail_pending` besides its synchronizer. The crossing is listed as scheme other with its reason, and sign-off does not verify it. A fall of the pin inside the setup window of an edge in the tail can leave the flop unsettled, which simulation cannot show.
- The flow's own stage reports from the eco stage on time the scan enable in the functional mode and read about -31 ps at spare flops' scan enable pins at `rxe512`; sign-off's functional mode holds `scan_en` low and its shift mode has ten times the period, so neither times that path as the flow does.
- The lock compares as not applicable in a fresh clone outside the project's tree; `signoff lock` in the tree passes.
- The rows of `rxe_eco` and `rxe512_eco` have left `runs/signoff.csv` with their levels; their figures stand in the README and records of commit 250e4a5.

Known limitations:
- The SRAMs have typical-only timing views and abstract power figures, so their paths, the power and the IR drop are estimates.
- The views' clock tree paths carry no derate, and a top that reads the derated views must not derate the instance again. No top's timer has read the views.
- The LEF abstract obstructs M9 over the whole outline, so a top connects to its supply straps from the Pad layer.
- The report latency is exactly at its limit of 11 cycles in the worst case, at both levels.
- No capture mode, test patterns or fault coverage exist for the scan chains.
- The spare pool serves a change of a few tens of gates and a handful of flops in one band in metal alone; a change the size of the 1.4 clear does not fit (plan, section Second base).

## Building and testing

The test command is `make test`, which `.ci/run` calls.
For `rxe` it runs `signoff run signoff/rxe.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its stage checks, the floorplan check, the equivalence check of the placed netlist against the RTL and the early sign-off on the placed DEF, and the three bench runs beyond the design file's twelve.
For `rxe512` it synthesizes the derivative, runs the early sign-off on its synthesized netlist and the same function checks.
It then runs the power-up bench on the patched RTL of both levels and the tests of the model and of the own checks.
Fresh clones with an empty home folder passed `.ci/run` at commits d689dcb (265 s), 95de8a5 (324 s), ebc8dd0 (480 s) and 2924c9e (526 s).

Every target takes `LEVEL=rxe512` for the derivative and builds `rxe` without it.

| command | result |
|---|---|
| `make sim` | the bench in Verilator, every run of the design file |
| `make bench-extra` | the three bench runs beyond the design file's twelve (`flowclear`, `backpressureclear`, `ahbtail`) |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make gds` | the layout to its final database and GDS |
| `make views` | the hand-off views of the final layout and their check |
| `make signoff` | everything from synthesis to GDS, the views, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` renews the level's rows of `runs/signoff.csv`) |
| `make signoff-all` | `make signoff` of `rxe` and then of `rxe512` |
| `make own-checks` | the project's checks beyond the sign-off command |
| `make rtl-equivalence` | the proof that the RTL equals the patched RTL of release 1.4 but for the revision in `ID` |
| `make risk-paths` | slack and track use of the plan's known risks on the final layout |
| `make scan-hold-paths` | the scan-input hold paths of the final layout, by how each link shares its clock |
| `make hold-buffers` | the final layout's hold buffers by the paths that they delay |
| `make port-clocks` | the clock arrival at each port's registers against the port reference, by corner |
| `make hold-margin` | the flow's hold slack against the last sign-off run's, endpoint by endpoint, held to the hold margin |
| `make port-slack-gap` | every port's slack with the hand-off SPEF against the last sign-off run's extraction, by interface |
| `make spef-compare` | the hand-off SPEF against the last sign-off run's extraction, net by net |
| `make abstract-trial` | a top that places and routes the block from its LEF abstract, outside CI |
| `make picture` | a layout picture of the level |
| `make spare-picture` | the final layout with the spare groups by band and the revision tie cells marked |
| `make patched-sources`, `make patched-synth` | the RTL and bench with `eco/power_up_gate.patch` applied in `build/patched`, and their synthesis |
| `make powerup` | the power-up bench on the patched RTL |
| `make powerup-released` | the power-up bench on the released RTL, which fails (the open fault) |
| `make powerup-netlist POWERUP_NETLIST=FILE` | the power-up bench on a flat netlist |
| `make metal-trial` | the power-up gate in metal alone on the level's final layout, with its timing, outside CI |
| `make metal-equivalence` | the metal trial's netlist against the patched RTL |

A stage is redone when the content of its inputs or the thread count changes, so `build/` may be kept between checkouts.
The flow needs the installed `signoff` command, the four tools listed in `tools/README.rst`, OpenROAD, Yosys and Verilator, the ASAP7 platform under `$FLOW_HOME`, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the derivative's wrapper |
| `designs/` | the design file of the derivative (`design.json` at the root is that of `rxe`) |
| `tb/` | the testbench, its scan and reset benches, and behavioural models of the SRAM macros, the clock-gate cell and the tie cells |
| `eco/` | the patch of the power-up gate against the RTL and bench of release 1.5 |
| `model/`, `tests/` | reference model, rule compiler, case generator and their tests, and the tests of the own checks; `tests/cases/` holds generated inputs, among them the replay cases of both sizes |
| `constraints/` | SDC for the func and shift modes, shared by both levels |
| `flow/`, `scripts/` | one layout script per stage, the pin tables of 1.3, the hand-off views, the floorplan check and the own checks |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits and the sign-off configuration of each level |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table and a record of each run |
