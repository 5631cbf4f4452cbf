# Marbachi-RXE

Marbachi-RXE is a regular-expression match engine for one 25 Gb/s flow group of a 400 Gb/s DPI SmartNIC.
It takes four payload bytes per clock at 1.0 GHz in ASAP7 and reports every byte at which one of its rules ends.
Rules are compiled offline into one-hot NFA state chains, held in 12 symbol SRAMs and per-state flops, and 64 flows keep their state in a context store.
The block is flat (level `rxe`, top `rxe_top`) with 384 states, about 44,000 synthesized cells and 15 SRAM macros, and carries a 512-bit feedthrough of the neighbours' datapath.

![Placed and routed layout, 332.64 x 168.48 um: the symbol SRAMs in the middle band with their logic channels, the context and report SRAMs in the south band](doc/images/rxe_layout.png)

The block is **not signed off**: the whole sign-off run ends SIGNOFF OPEN, with the mutant check as its only open item (see Status).
Figures below come from run r06 on commit 89ca2fc (RTL frozen at cd5e1dc) unless the table says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +57.6 ps | sign-off slack, r06 |
| hold at the fast corner | >= 0 | +5.1 ps (func and shift) | sign-off slack, r06 |
| AHB clock, asynchronous | 500 MHz | met, crossings bounded at 1.0 ns | sign-off slack, crossings, r06 |
| scan shift | 100 MHz | +215.8 ps setup at the slow corner | sign-off slack, r06 |
| uncertainty setup / hold | 30 / 8 ps | in the SDC | sign-off sdc, r06 |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | sign-off sdc and slack, r06 |
| SLVT share | <= 32% of cells | 0% (38.3% LVT, 61.7% RVT) | `make vt-share`, r06 layout |
| static IR drop | <= 3% per rail | 1.32% VDD, 1.12% VSS | sign-off ir, r06 |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | bench workload, r06 |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | bench, r06 |
| feedthrough latency | exactly 2 cycles | 2 in all 11 runs | bench, r06 |
| outline | 2:1 at 50% starting utilization | core 328.32 x 164.16 um, 49.4% at floorplan | r05 |
| cell count | about 48,000 planned | 43,854 synthesized, 60,379 placed | sign-off size and placement, r06 |
| coverage | 90% lines and branches | 99.63% / 99.62% | sign-off coverage, r06 |
| mutants | 26 of 30 and 14 of 20 caught | not run (see Status) | sign-off mutants, r06 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off, r06 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model, the RTL at full size, the testbench (eleven runs, all passing in Verilator and the four-state simulator), constraints by mode, the layout flow from synthesis to GDS, and a whole sign-off run in both modes.
RTL freeze is declared at commit cd5e1dc, with the outline above (die area 56,043.2 um2).
Every check of `signoff run signoff/rxe.toml` passed in run r06 except these two:

- `mutants`: before any mutant is drawn, the workload run fails on the RTL as the mutation flow reads it (flattened by Yosys and simulated in Verilator), losing the first report word. The same flattened RTL passes in the four-state simulator, and the RTL and both netlists pass in Verilator. The cause is not found, and the item stands in `signoff/pending`.
- `record`: no record existed before r06; a second whole run with `--record` on the same layout wrote `runs/signoff.csv` and ended SIGNOFF OPEN, with 27 checks passed and mutants open.

Also open: the review of the plan asks for the state logic to spread over the full band height, which cost timing, so each group's logic stays in its own channels (run r05); 6,400 of the placed cells are hold buffers, mostly on scan paths.
The project's own checks (`make own-checks`) pass on the r06 layout: scan shift through all 16 chains, the four-state reset simulation, the SLVT share, utilization and clock arrivals, and both latencies.

## Building and testing

The test command is `make test`, which `.ci/run` calls.
It runs `signoff run signoff/rxe.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its stage checks, the floorplan check, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed DEF, and the model's tests.

| command | result |
|---|---|
| `make sim` | the bench in Verilator, every run |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make fill`, `make gds` | the layout to its final database, hand-off views and GDS |
| `make signoff` | everything from synthesis to GDS, then the whole sign-off run |
| `make own-checks` | the project's checks beyond the sign-off command |
| `make picture` | the layout picture above |

A stage is redone when the content of its inputs changes, so `build/` may be kept between checkouts.
The flow needs the installed `signoff` command, the four tools listed in `tools/README.rst`, OpenROAD and Verilator, the ASAP7 platform under `$FLOW_HOME`, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench, its scan and reset benches, and behavioural models of the SRAM macros and the clock-gate cell |
| `model/`, `tests/` | reference model, rule compiler, case generator and their tests; `tests/cases/` holds generated inputs |
| `constraints/` | SDC for the func and shift modes |
| `flow/`, `scripts/` | one layout script per stage, the floorplan check and the own checks |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | the runs table and a record of each run |
