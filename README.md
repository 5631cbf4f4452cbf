# Marbachi-RXE

Marbachi-RXE is a regular-expression match engine for one 25 Gb/s flow group of a 400 Gb/s DPI SmartNIC.
It takes four payload bytes per clock at 1.0 GHz in ASAP7 and reports every byte at which one of its rules ends.
Rules are compiled offline into one-hot NFA state chains, held in 12 symbol SRAMs and per-state flops, and 64 flows keep their state in a context store.
The block is flat (level `rxe`, top `rxe_top`) with 384 states, about 44,000 synthesized cells and 15 SRAM macros, and carries a 512-bit feedthrough of the neighbours' datapath.

![Placed and routed layout of run r09, 332.64 x 168.48 um, with the cells coloured by unit: the symbol SRAMs in the middle band between the state-group channels, the context and report FIFO SRAMs in the south band](doc/images/rxe_layout.png)

This is release 1.0. It is **not signed off**: the whole sign-off run ends SIGNOFF OPEN, and its one open item, the mutant check, is a fault of the sign-off command's simulator, for which the project's own mutant check stands in (see Status).
Figures below come from run r09, the layout of commit 41952ee (RTL frozen at cd5e1dc), and were repeated from a clean checkout of commit 58b8936 in run r10, unless the table says otherwise.

| target | limit | measured | source | run, commit |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +17.2 ps | sign-off slack | r09, 41952ee |
| hold at the fast corner | >= 0 | +21.0 ps (func and shift) | sign-off slack | r09, 41952ee |
| AHB clock, asynchronous | 500 MHz | met, crossings bounded at 1.0 ns | sign-off slack, crossings | r09, 41952ee |
| scan shift | 100 MHz | +321.7 ps setup at the slow corner | sign-off slack | r09, 41952ee |
| uncertainty setup / hold | 30 / 8 ps | in the SDC | sign-off sdc | r09, 41952ee |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | sign-off sdc and slack | r09, 41952ee |
| port register skew, `clk` | <= 50 ps | 14.6 ps at the slow corner | sign-off clocks | r09, 41952ee |
| SLVT share | <= 32% of cells | 0% (36.9% LVT, 63.1% RVT) | `make vt-share` | r09, 41952ee |
| static IR drop | <= 3% per rail | 1.58% VDD, 1.20% VSS | sign-off ir | r09, 41952ee |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | sign-off bench | r09, 41952ee |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | sign-off bench and `make bench-latency` | r09, 41952ee |
| feedthrough latency | exactly 2 cycles | 2 in all 12 runs | `make bench-latency` | r09, 41952ee |
| outline | 2:1 at 50% starting utilization | die 332.64 x 168.48 um, core 328.32 x 164.16 um, 49.4% at floorplan | floorplan; die area goal of sign-off | r05, cd5e1dc; r09, 41952ee |
| cell count | about 48,000 planned, at most 72,000 | 43,854 synthesized, 59,419 placed | sign-off size; `make vt-share` | r09, 41952ee |
| coverage | 90% lines and branches | 99.63% / 99.62% | sign-off coverage | r09, 41952ee |
| mutants | 26 of 30 and 14 of 20 caught | sign-off: open (tool fault); own check: 26 of 30, 19 of 20 | sign-off mutants and `make mutants-own` | r09, 41952ee |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off | r09, 41952ee |
| power on the workload | none set | 101.4 mW at the typical corner, 81.3 mW of it estimated for the SRAMs | sign-off power | r09, 41952ee |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model, the RTL at full size, the testbench (twelve runs, all passing in Verilator and the four-state simulator), constraints by mode, the layout flow from synthesis to GDS, the hand-off views with their check, the integration notes (`doc/integration.rst`), and the whole sign-off run in both modes.
RTL freeze is declared at commit cd5e1dc, with the outline above (die area 56,043.2 um2, which the locked goal holds).
Every check of `signoff run signoff/rxe.toml` passed in runs r09 and r10 except the mutant check, which stands open in `signoff/pending` as a fault of the command:

- `mutants`: the command writes the flattened RTL with Yosys and simulates it in Verilator 5.046, which reads an indexed part-select with a negative signed base (`data[$signed(base) +: 128]`, the form that Yosys writes for the TABLE_DATA word write) as if the base were zero. Table words 1 to 3 are then never written, and all 12 bench runs fail with no mutant on. `tests/cases/part_select_negative_base.v` is the smallest case, and with that one line of the command's netlist written as a shift all 12 runs pass (run r07, repeated with signoff 1.6d). The RTL and both netlists pass every run in Verilator.
- Standing in for it, `make mutants-own` draws 30 mutants over the design and 20 in control logic with Yosys, builds them into one netlist with shifts lowered to multiplexers, and runs every bench run on each. It catches 26 of 30 and 19 of 20, and runs in `make test` and `make own-checks`. Its five survivors change no output, which Yosys proofs outside the repository showed (run r07). It proves and sets aside nothing itself, and its draw follows Yosys's cell names, so it is no substitute for the command's check.

From a clean checkout, `make signoff` ended SIGNOFF OPEN with 28 checks passed, `record` among them, and the own checks passed (run r10). The release run, `signoff run signoff/rxe.toml --release`, ended SIGNOFF FAIL on the mutant check alone, since the release bars leave nothing open, so release 1.0 goes out not signed off.
The project's own checks (`make own-checks`) pass on the r09 layout: scan shift through all 16 chains, the four-state reset simulation, the SLVT share, utilization and clock arrivals, both latencies, the own mutant check and the hand-off views.

Also open:
- The review of the plan asks for the state logic to spread over the full band height, which cost timing, so each group's logic stays in its own channels (run r05).
- 4,988 of the 59,419 placed cells are hold buffers. Stitching the scan chains by clock gate took those on scan-input paths from 4,262 to 2,461 (run r08). On links within one clock leaf the clock-to-output delay, less the hold time and the uncertainty, leaves about 11 ps against the flow's 20 ps margin, so 1,674 buffers stay there. Another 1,098 sit at the feedthrough inputs, whose first stage is clocked 36 ps after the register to which the port budgets refer, at the fast corner.

## Release 1.0

| item | value |
|---|---|
| commit | the commit of this README; layout flow at 41952ee, RTL at cd5e1dc |
| runs | r09 (whole sign-off with `--record`: SIGNOFF OPEN, mutants open), r10 (clean checkout: SIGNOFF OPEN; release run: SIGNOFF FAIL on mutants alone) |
| views, built by `make views` into `build/rxe` | GDS, LEF abstract, netlist with and without supply pins, Liberty at the slow and fast corners (one corner a session, functional SDC without driving cells), SPEF with its extraction rules, SDC of the `func` and `shift` modes, pin table |
| integration notes | `doc/integration.rst` |

Known limitations:
- Not signed off, since the mutant check stands open as a fault of the command (see Status).
- The SRAMs have typical-only timing views and abstract power figures, so their paths, the power and the IR drop are estimates.
- The Liberty views' clock-to-output arcs leave out the 5% OCV derate, which the views check allows for.
- The LEF abstract blocks M9 over the whole outline, and the supply pins stand 2.15 um inside the die edge; a connection from above has not been tried.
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
