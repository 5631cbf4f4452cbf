# Marbachi-RXE

Marbachi-RXE is a regular-expression match engine for one 25 Gb/s flow group of a 400 Gb/s DPI SmartNIC.
It takes four payload bytes per clock at 1.0 GHz in ASAP7 and reports every byte at which one of its rules ends.
Rules are compiled offline into one-hot NFA state chains, held in symbol SRAMs and per-state flops, and 64 flows keep their state in a context store, which software can clear flow by flow.
The block is flat and carries a 512-bit feedthrough of the neighbours' datapath.
It is built at two sizes from one RTL and one flow: level `rxe` (top `rxe_top`) with 384 states, about 44,000 synthesized cells and 15 SRAM macros, and its derivative `rxe512` (top `rxe512_top`) with 512 states, about 56,000 cells and 19 SRAM macros.

![Placed and routed layout of rxe512_metal in run r43, the layout of rxe512 in run r37 with the change in metal alone, 371.52 x 187.92 um, with the cells coloured by unit: 16 symbol SRAMs in the middle band between the state-group channels, the ingress in the west strip, the register port and feedthrough in the north band, the context and report FIFO SRAMs in the south band](doc/images/rxe512_metal_layout.png)

This is release 1.6, a change in metal alone on both layouts of release 1.5, at the levels `rxe_metal` (top `rxe_top`) and `rxe512_metal` (top `rxe512_top`).
Spare gates now hold `in_ready` and `rep_valid` low while `rst_n` is low, from its fall and from power-up on, where the 1.5 layouts leave both undefined on the first three `clk` edges at power-up; `rst_n` must be held low for at least four `clk` cycles; and `ID` reads 0x5258_4504.
Every cell of the 1.5 layout stands where it stood, and only connections and wires change: 20 nets are rewired and one is removed.

`rxe_metal` and `rxe512_metal` are **not signed off**.
Their release runs (runs r47 and r48, commit d85f9bc), in the fresh clone of their whole sign-off runs with `--record` (runs r45 at commit 23cb564 and r46 at d85f9bc), passed 29 checks each, the record among them, every own check passed after the whole runs, and only the goals on added and removed cells stay open, as tool rows in `tb/pending`.
Sign-off counts a cell with no pin connected as absent, so the three revision tie cells that the change connects read as added and the three that it leaves open as removed, while its own frozen items find no change in placement or base layers and `make cell-changes` finds no cell added, removed, resized or moved.
The release bars refuse an open row, so both release runs end SIGNOFF FAIL on those two rows alone.

Release 1.5 is the base.
Its layouts of `rxe` and `rxe512` were signed off by their release runs (runs r40 and r41, commit 28806a0) and keep the power-up fault.
They are rebuilt byte for byte from the files of commit 8801d13 (`make release15-layout`), which the metal levels start from.
Under the corrected constraints the base levels laid out from the locked files of this commit give other layouts, which are not signed off (run r49, plan section Power-up gate).

## What changed since release 1.5

- The functional constraints from the lock start `rst_n`'s paths at the pin (input delay of zero with no reference register), so the pin's path through a gate to `in_ready` and `rep_valid` is bounded by 450 and 600 ps, and scan shift holds `rst_n` high.
- `eco/power_up_gate.patch` gates both outputs with `rst_n` in a copy of the RTL, holds the report queue as if `rep_ready` were low while the pin is low, and sets the revision to 0x04. Its bench checks both outputs low from the fall of the pin to the end of the core reset, a report word untaken at the fall withdrawn, and every core reset pulse at least four cycles long, and it adds a power-up bench (`make powerup`, in `make test` at both levels).
- `make LEVEL=rxe_metal gds` (and `rxe512_metal`) rebuilds the 1.5 layout from commit 8801d13, makes the change in metal alone with spare cells and the revision's partner tie cells, routes only the 20 touched nets with every other net held, and splices their wires into the layout (`flow/metal_edit.tcl`, `flow/metal_route.tcl`, `scripts/splice_def.py`, `flow/metal_finish.tcl`). The sign-off configurations `signoff/rxe_metal.toml` and `signoff/rxe512_metal.toml` hold the change to the 1.5 layout with a `[frozen]` table and a `[[rebuilt]]` digest.
- The interface, plan and integration notes give both outputs as the gate makes them, and the minimum low time of `rst_n`.
- `make views` compares the views' combinational arcs, which the metal levels have from `rst_n` to both outputs, with the block's timing, and `make cell-changes` compares the cells of a metal level with its start.
- The trial of run r42, which gated each output behind its logic gate, runs at commit 7faa82f (`make LEVEL=rxe metal-trial` there).

## Earlier releases

Release 1.5 took the per-flow clear and the reset-tail hold of release 1.4 into the RTL, laid out both levels afresh with the pins and outline of 1.3, spare cells and a revision field in tie cells, and set the revision to 0x03; its README (commit 95de8a5) lists the changes and its figures.
Releases 1.3 (commit 4347201), 1.4 (commit 250e4a5) and 1.5 (commit 8801d13) stay buildable from their commits: check out the commit in a fresh clone and run `make LEVEL=rxe signoff` or `make LEVEL=rxe512 signoff` there, or `make LEVEL=rxe_eco signoff` and `make LEVEL=rxe512_eco signoff` at 250e4a5.

## rxe_metal and rxe512_metal

Figures come from the whole sign-off runs r45 (`rxe_metal`, commit 23cb564) and r46 (`rxe512_metal`, commit d85f9bc) in a fresh clone with an empty build folder, which rebuilt the 1.5 start layouts and the change, and from their own checks, unless the table says otherwise.
The layout of commit d85f9bc is the one of 23cb564 byte for byte at both levels.
The release 1.5 figures are in the README of commit 95de8a5 and in runs r38 to r41.

| target | limit | `rxe_metal` | `rxe512_metal` | source |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +49.0 ps (`rep_ready`; 1.5: +59.8 ps) | +3.1 ps (report unit, as in 1.5: +3.2 ps) | sign-off slack |
| hold at the fast corner | >= 0 | +11.3 ps | +10.1 ps | sign-off slack |
| setup at the fast corner | >= 0 | +221.1 ps | +208.8 ps | sign-off slack |
| `rst_n` to `rep_valid`, `in_ready` | 450 ps, 600 ps from the pin | +117.5 ps, +368.0 ps | +85.1 ps, +385.6 ps | flow timing, run r43 |
| scan shift | 100 MHz | +204.7 ps setup | +238.6 ps setup | sign-off slack |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | met | sign-off sdc and slack |
| port register skew, `clk` | <= 50 ps | 24.7 ps | 29.8 ps | sign-off clocks |
| slew | <= 320 ps | 232.7 ps worst | 271.7 ps worst | sign-off electrical |
| SLVT share | <= 32% of cells | 0% | 0% | `make vt-share` |
| static IR drop | <= 3% per rail | 1.22% VDD, 1.14% VSS | 0.65% VDD, 0.89% VSS | sign-off ir |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | 4.000 | sign-off bench |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | 9 typical, 11 worst | sign-off bench, `make bench-latency` |
| feedthrough latency | exactly 2 cycles | 2 | 2 | sign-off bench, `make bench-latency` |
| outline, pins, placement, clock tree, M8 and M9 | those of 1.5 | 0 changes | 0 changes | sign-off frozen |
| start layout | the 1.5 layout | sha256 equal to the committed digest | equal | sign-off rebuilt |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 of 865,196 (sign-off: 3, 3, 0, 0, tool rows) | 0, 0, 0, 0 of 1,065,119 (sign-off: 3, 3, 0, 0) | `make cell-changes`, sign-off frozen |
| nets rerouted | the edit's list | 21 | 21 | sign-off frozen |
| equivalence with the patched RTL | equal | equal | equal | sign-off equiv and rtl, `make metal-equivalence` |
| power-up with `rst_n` low | both outputs low from the first edge | passes on the routed netlist | passes | `make powerup-netlist` |
| coverage | 90% lines and branches | 100% / 100% | 100% / 100% | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30, 17 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| netlist simulation | every run passes from reset | 24 of 24 | 24 of 24 | sign-off gatesim |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | the same | sign-off |
| views against the block | within 1 ps optimistic, 3 ps pessimistic | 10,048 arcs pass | 10,048 arcs pass | `make views` |
| power on the workload | none set | 101.1 mW at the typical corner | 128.3 mW | sign-off power |
| release run | SIGNOFF PASS | 29 checks pass, the record 18 of 18; FAIL on the two tool rows (r47) | the same (r48) | sign-off `--release` |

## Open

Release 1.6:
- Neither metal level is signed off: the release runs r47 and r48 failed only on the two tool rows of the next item, which the release bars refuse. The whole run r45 of `rxe_metal` also failed the bound of the rerouted nets, which was one short (20 for 21) and is corrected; the release run r47 passed it.
- Sign-off's counts of added and removed cells take a cell with no pin connected for an absent one, so the move of the three revision bits to their partner tie cells reads as 3 cells added and 3 removed at both metal levels, while its frozen items placement and base layers find no change. Both goals are tool rows in `tb/pending`, and `make cell-changes` stands in: 0 added, 0 removed, 0 resized and 0 moved of 865,196 and 1,065,119 cells (run r43).
- The base levels `rxe` and `rxe512`, laid out from the locked files of this commit under the corrected constraints, give other layouts than release 1.5 (final DEF sha256 `c9ba7b01160e9579...` and `081939475e7f1f1e...`, run r43). A sign-off run without `--record` passed 28 checks at each (setup +43.6 and +33.4 ps, hold +12.2 and +12.3 ps) and failed only the record, whose rows are those of the 1.5 layouts; no own check or release run was made of them (run r49). The released 1.5 layouts build from commit 8801d13.
- The edit's rules rest on the cells that repair built in these two layouts: a NOR2 behind each output, OR cells that read the port's term and the core reset, and hold buffers ahead of `rep_ready`'s input buffer. Another layout can stop the edit.
- The bench drops `rst_n` at a fixed phase of `clk`, so a fall close to an edge, for which the minimum low time has its fourth cycle, is not simulated, and the bench's check of both outputs after the fall assumes zero delay.
- `make views` does not compare the early tables of the combinational arcs from `rst_n`, since the constraints set no hold check from the pin and the block's timing has no early path of it.
- At `rxe512_metal` the core reset's path to `in_ready` reads +39.9 ps in sign-off and +8.6 ps in the flow's own timing of the change (runs r46 and r43); the gap is not explained.
- The patch's first form, which left the report queue advancing on `rep_ready`, failed only in the simulator's runs; Verilator, and so sign-off's bench, passed it (run r42).
- The bound of a core access's wait without report back-pressure (at most 10 `hclk` cycles, interface section Local and core accesses) is derived from the RTL and not tested by the bench.

Release 1.5 (the base):
- Both layouts leave `in_ready` and `rep_valid` undefined on the first three `clk` edges at power-up while `rst_n` is low, so a host that is out of reset can hand over a beat or take a report word of random contents (run r42). Release 1.6 mends it in metal alone.
- The setup slack of `rxe512` is +3.2 ps, against +72.6 ps in 1.3, and that of `rxe` +59.8 ps against +74.7 ps. At `rxe512` the report unit carries it: its rank counts, prefix adders and the symbol read into chunk 12's hit register, whose cells global placement put under the other channel of group 0 and partly in the north band (run r37). The metal levels keep that path.
- Sign-off's mutant draws did not reach the 0x024 decode itself, `cmd_kind[2]`, the forwarding compare into the restore, `context_empty` or the next state of `ahb.tail_pending` in the default draw or with seeds 1 and 2; every drawn mutant of that logic was caught, two of them (seed 1 number 3 and seed 2 number 12) only after the bench gained tests for them (run r35).
- Mutants that survive within the bars and have no test: at `rxe` 19, 92, 100 and 106 of the default draw (as in run r16), and 20 (by reasoning equivalent, not proved), 94 (lengthens a core access's wait, which the interface does not bound) and 102 (by reasoning saves only zeros after a core reset) of seed 2; at `rxe512` 11 of the default draw, as in run r21 (run r35).
- The three bench runs beyond the design file's twelve run in `make test` for `rxe` only; at `rxe512` they ran by hand (run r35).
- The raw `hresetn` pin reaches `ahb.tail_pending` besides its synchronizer, and from release 1.6 the raw `rst_n` pin reaches registers of the ingress and the report queue through the gated ports. Both crossings are listed as scheme other with their reasons, and sign-off does not verify them. A fall of a pin inside the setup window of an edge can leave those flops unsettled, which simulation cannot show.
- The flow's own stage reports from the eco stage on time the scan enable in the functional mode and read about -31 ps at spare flops' scan enable pins at `rxe512`; sign-off's functional mode holds `scan_en` low and its shift mode has ten times the period, so neither times that path as the flow does.
- The lock compares as not applicable in a fresh clone outside the project's tree; `signoff lock` in the tree passes.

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
For `rxe_metal` and `rxe512_metal` it synthesizes the patched RTL and runs `signoff run --only lock,design,bench` and the early sign-off on that netlist.
It then runs the power-up bench on the patched RTL of both levels and the tests of the model and of the own checks.
Fresh clones with an empty home folder passed `.ci/run` at commits e3d201e (263 s), 4c109d3 (418 s), d689dcb (265 s) and 2924c9e (526 s).

Every target takes `LEVEL=rxe512` for the derivative, `LEVEL=rxe_metal` or `LEVEL=rxe512_metal` for the levels of release 1.6, and builds `rxe` without it.
At a metal level `make gds` rebuilds the 1.5 start layout from commit 8801d13 first (`make release15-layout`, about six minutes at 8 threads).

| command | result |
|---|---|
| `make sim` | the bench in Verilator, every run of the design file |
| `make bench-extra` | the three bench runs beyond the design file's twelve (`flowclear`, `backpressureclear`, `ahbtail`) |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make gds` | the layout to its final database and GDS |
| `make views` | the hand-off views of the final layout and their check |
| `make signoff` | everything from synthesis to GDS, the views, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` renews the level's rows of `runs/signoff.csv`) |
| `make signoff-all` | `make signoff` of `rxe`, `rxe512`, `rxe_metal` and `rxe512_metal` in turn |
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
| `make powerup-released` | the power-up bench on the RTL of release 1.5, which fails (the fault of the 1.5 layouts) |
| `make powerup-netlist POWERUP_NETLIST=FILE` | the power-up bench on a flat netlist |
| `make release15-layout` | at a metal level, the final layout of release 1.5 rebuilt from commit 8801d13, with its digest |
| `make metal-equivalence` | at a metal level, its netlist against the patched RTL |
| `make cell-changes` | at a metal level, every cell of its layout against the 1.5 start: name, size, place, orientation |
| `make metal-picture` | at a metal level, the cells that the change takes, marked on the layout |

A stage is redone when the content of its inputs or the thread count changes, so `build/` may be kept between checkouts.
The flow needs the installed `signoff` command, the four tools listed in `tools/README.rst`, OpenROAD, Yosys and Verilator, the ASAP7 platform under `$FLOW_HOME`, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the derivative's wrapper |
| `designs/` | the design files of the derivative and of the metal levels (`design.json` at the root is that of `rxe`) |
| `tb/` | the testbench, its scan and reset benches, and behavioural models of the SRAM macros, the clock-gate cell and the tie cells |
| `eco/` | the patch of the power-up gate against the RTL and bench of release 1.5, which the metal levels take |
| `model/`, `tests/` | reference model, rule compiler, case generator and their tests, and the tests of the own checks; `tests/cases/` holds generated inputs, among them the replay cases of both sizes |
| `constraints/` | SDC for the func and shift modes, shared by both levels |
| `flow/`, `scripts/` | one layout script per stage and per step of the change in metal alone, the pin tables of 1.3, the hand-off views, the floorplan check and the own checks |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits and the sign-off configuration of each level, and the digests of the 1.5 layouts |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table and a record of each run |
