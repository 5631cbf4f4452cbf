# Marbachi-RXE

Marbachi-RXE is a regular-expression match engine for one 25 Gb/s flow group of a 400 Gb/s DPI SmartNIC.
It takes four payload bytes per clock at 1.0 GHz in ASAP7 and reports every byte at which one of its rules ends.
Rules are compiled offline into one-hot NFA state chains, held in 12 symbol SRAMs and per-state flops, and 64 flows keep their state in a context store.
The block is flat (level `rxe`, top `rxe_top`) with 384 states, about 44,000 synthesized cells and 15 SRAM macros, and carries a 512-bit feedthrough of the neighbours' datapath.

![Placed and routed layout of run r12, 332.64 x 168.48 um, with the cells coloured by unit: the symbol SRAMs in the middle band between the state-group channels, the context and report FIFO SRAMs in the south band](doc/images/rxe_layout.png)

This is release 1.1. It is **not signed off**: the whole sign-off run ends SIGNOFF OPEN, and its one open item, the mutant check, is a fault of the sign-off command's simulator, for which the project's own mutant check stands in (see Status).
Figures below come from the layout of run r12 (layout flow of commit a8f05e6, RTL frozen at cd5e1dc) and its whole sign-off, run r13, and were repeated from a clean checkout of commit a6be712 in run r14, unless the table says otherwise.

| target | limit | measured | source | run, commit |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +39.6 ps | sign-off slack | r13, a8f05e6 |
| hold at the fast corner | >= 0 | +11.3 ps (func and shift) | sign-off slack | r13, a8f05e6 |
| AHB clock, asynchronous | 500 MHz | met, crossings bounded at 1.0 ns | sign-off slack, crossings | r13, a8f05e6 |
| scan shift | 100 MHz | +324.5 ps setup at the slow corner | sign-off slack | r13, a8f05e6 |
| uncertainty setup / hold | 30 / 8 ps | in the SDC | sign-off sdc | r13, a8f05e6 |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | sign-off sdc and slack | r13, a8f05e6 |
| port register skew, `clk` | <= 50 ps | 22.6 ps at the slow corner | sign-off clocks | r13, a8f05e6 |
| SLVT share | <= 32% of cells | 0% (39.6% LVT, 60.4% RVT) | `make vt-share` | r13, a8f05e6 |
| static IR drop | <= 3% per rail | 1.61% VDD, 1.21% VSS | sign-off ir | r13, a8f05e6 |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | sign-off bench | r13, a8f05e6 |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | sign-off bench and `make bench-latency` | r13, a8f05e6 |
| feedthrough latency | exactly 2 cycles | 2 in all 12 runs | `make bench-latency` | r13, a8f05e6 |
| outline | 2:1 at 50% starting utilization | die 332.64 x 168.48 um, core 328.32 x 164.16 um, 49.4% at floorplan | floorplan; die area goal of sign-off | r05, cd5e1dc; r13, a8f05e6 |
| cell count | about 48,000 planned, at most 72,000 | 43,854 synthesized, 54,722 placed | sign-off size; `make vt-share` | r13, a8f05e6 |
| coverage | 90% lines and branches | 99.63% / 99.62% | sign-off coverage | r13, a8f05e6 |
| mutants | 26 of 30 and 14 of 20 caught | sign-off: open (tool fault); own check: 26 of 30, 19 of 20, all five survivors proved equivalent | sign-off mutants and `make mutants-own` | r13, a8f05e6 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off | r13, a8f05e6 |
| power on the workload | none set | 100.8 mW at the typical corner | sign-off power | r13, a8f05e6 |
| hold buffers (release 1.1 goal) | at most 2,500 | 462 | `make hold-buffers` | r12, a8f05e6 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model, the RTL at full size, the testbench (twelve runs, all passing in Verilator and the four-state simulator), constraints by mode, the layout flow from synthesis to GDS, the hand-off views with their check, a trial top that routes the block from its abstract, the integration notes (`doc/integration.rst`), and the whole sign-off run in both modes.
RTL freeze is declared at commit cd5e1dc, with the outline above (die area 56,043.2 um2, which the locked goal holds).
Every check of `signoff run signoff/rxe.toml` passed in runs r13 and r14 except the mutant check, which stands open in `signoff/pending` as a fault of the command:

- `mutants`: the command writes the flattened RTL with Yosys and simulates it in Verilator 5.046, which reads an indexed part-select with a negative signed base (`data[$signed(base) +: 128]`, the form that Yosys writes for the TABLE_DATA word write) as if the base were zero. Table words 1 to 3 are then never written, and all 12 bench runs fail with no mutant on. `tests/cases/part_select_negative_base.v` is the smallest case, and with that one line of the command's netlist written as a shift all 12 runs pass (run r07). Runs r13 and r14, with signoff 1.6d, failed the same way, so the fault is still there. The RTL and both netlists pass every run in Verilator.
- Standing in for it, `make mutants-own` draws 30 mutants over the design and 20 in control logic with Yosys, builds them into one netlist with shifts lowered to multiplexers, and runs every bench run on each. It catches 26 of 30 and 19 of 20, and runs in `make test` and `make own-checks`. It then proves each survivor with Yosys and ABC: three change nothing for any register state, and two can never differ from the all-zero start, by PDR over one clock's registers with the other clock's registers and the SRAM outputs left free. Its draw follows Yosys's cell names, so it is no substitute for the command's check.

From a clean checkout, `make signoff` ended SIGNOFF OPEN with 28 checks passed, `record` among them, and the own checks passed (run r14).
The project's own checks (`make own-checks`) pass on the r12 layout: scan shift through all 16 chains, the four-state reset simulation, the SLVT share, utilization and clock arrivals, both latencies, the own mutant check and the hand-off views.

Also open:
- The review of the plan asks for the state logic to spread over the full band height, which cost timing, so each group's logic stays in its own channels (run r05).
- On the r12 views one arc, the early falling arc of `hrdata[8]` at the slow corner, is 23.7 ps more pessimistic than the block's own timing, beyond the 18 ps that the views check allows. `make views` checks eight ports and does not see it; all ports were compared outside make.
- The eco stage reads the constraints before its SPEF, so its port reference is picked without extracted wires. In `make hold-margin`, reading them the other way took the worst gap against sign-off from 2.3 to 0.8 ps on the r12 layout; the effect on the eco stage's repair was not measured. The hand-off constraints had the same fault, by which their `clk` reference sat 8.5 ps after the mean at the slow corner; they now read the hand-off SPEF first, and their references lie within 0.1 ps of the mean (views rebuilt from the r12 layout and checked with `make views` after run r14).
- A top that times the block flat from the hand-off SPEF, which the layout tool extracts, reads inner hold up to 6.6 ps below the flow, which extracts with OpenROAD as sign-off does; the hold margin of 8 ps covers it.

## Release 1.1

| item | value |
|---|---|
| commit | the commit of this README; layout flow at a8f05e6, RTL at cd5e1dc |
| runs | r12 (layout), r13 (whole sign-off with `--record`: SIGNOFF OPEN, mutants open), r14 (clean checkout, `make signoff`: SIGNOFF OPEN, own checks pass) |
| views, built by `make views` into `build/rxe` | GDS, LEF abstract, netlist with and without supply pins, Liberty at the slow and fast corners with the 5% derate in their clock-to-output arcs, SPEF with its extraction rules, SDC of the `func` and `shift` modes, pin table |
| integration notes | `doc/integration.rst` |

Changes since release 1.0 (commit 31df390, which still builds as it was):
- The hold buffers fell from 4,988 to 462 and the placed cells from 59,419 to 54,722 (runs r11 and r12). The flow's hold margin is derived from measurement (design plan, section Timing closure) and is now 8 ps, the eco stage extracts with OpenROAD as sign-off does, hold is no longer repaired on global-route estimates, the feedthrough's clock gates take their clock one buffer earlier so both stages are clocked ahead of the port reference, and hold-needing loads are split off nets that carry a setup-critical pin.
- Setup in sign-off rose from +17.2 to +39.6 ps, hold fell from +21.0 to +11.3 ps, cell area from 8,081 to 7,741 um2 and power from 101.4 to 100.8 mW.
- The Liberty views carry the 5% derate in their clock-to-output arcs, and their check allows 3 ps of optimism and 18 ps of pessimism. The 9.3 ps by which the views' maximum clock path exceeded the insertion table came from the table's midpoint of early and late arrivals, not from the views.
- `make abstract-trial` places the block from its LEF abstract in a larger die, connects a top grid on the Pad layer to its M9 supply straps, and routes all 1,289 signal pins with 0 router violations.
- The own mutant check proves its survivors.
- New measurements: `make hold-margin`, `make hold-buffers`, `make port-clocks`.

Known limitations:
- Not signed off, since the mutant check stands open as a fault of the command (see Status).
- The SRAMs have typical-only timing views and abstract power figures, so their paths, the power and the IR drop are estimates.
- The views' clock tree paths carry no derate, and a top that reads the derated views must not derate the instance again. No top's timer has read the views.
- The LEF abstract obstructs M9 over the whole outline, so a top connects to its supply straps from the Pad layer; a top grid that ends at M9 cannot reach them.
- The report latency is exactly at its limit of 11 cycles in the worst case.
- No capture mode, test patterns or fault coverage exist for the scan chains.

## Building and testing

The test command is `make test`, which `.ci/run` calls.
It runs `signoff run signoff/rxe.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its stage checks, the floorplan check, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed DEF, the own mutant check, and the tests of the model and of the own checks.

| command | result |
|---|---|
| `make sim` | the bench in Verilator, every run |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make gds` | the layout to its final database and GDS |
| `make views` | the hand-off views of the final layout and their check |
| `make signoff` | everything from synthesis to GDS, the views, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | the project's checks beyond the sign-off command |
| `make mutants-own` | the own mutant check |
| `make scan-hold-paths` | the scan-input hold paths of the final layout, by how each link shares its clock |
| `make hold-buffers` | the final layout's hold buffers by the paths that they delay |
| `make port-clocks` | the clock arrival at each port's registers against the port reference, by corner |
| `make hold-margin` | the flow's hold slack against the last sign-off run's, endpoint by endpoint, held to the hold margin |
| `make abstract-trial` | a top that places and routes the block from its LEF abstract, outside CI |
| `make picture` | the layout picture above |

A stage is redone when the content of its inputs or the thread count changes, so `build/` may be kept between checkouts.
The flow needs the installed `signoff` command, the four tools listed in `tools/README.rst`, OpenROAD, Yosys and Verilator, the ASAP7 platform under `$FLOW_HOME`, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench, its scan and reset benches, and behavioural models of the SRAM macros and the clock-gate cell |
| `model/`, `tests/` | reference model, rule compiler, case generator and their tests, and the tests of the own checks; `tests/cases/` holds generated inputs and the smallest case of the simulator fault |
| `constraints/` | SDC for the func and shift modes |
| `flow/`, `scripts/` | one layout script per stage, the hand-off views, the floorplan check and the own checks |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table and a record of each run |
