# Marbachi-RXE

Marbachi-RXE is a regular-expression match engine for one 25 Gb/s flow group of a 400 Gb/s DPI SmartNIC.
It takes four payload bytes per clock at 1.0 GHz in ASAP7 and reports every byte at which one of its rules ends.
Rules are compiled offline into one-hot NFA state chains, held in 12 symbol SRAMs and per-state flops, and 64 flows keep their state in a context store.
The block is flat (level `rxe`, top `rxe_top`) with 384 states, about 44,000 synthesized cells and 15 SRAM macros, and carries a 512-bit feedthrough of the neighbours' datapath.

![Placed and routed layout of run r15, 332.64 x 168.48 um, with the cells coloured by unit: the symbol SRAMs in the middle band between the state-group channels, the context and report FIFO SRAMs in the south band](doc/images/rxe_layout.png)

This is release 1.2, and it is **signed off**: the release run of sign-off (`signoff run signoff/rxe.toml --release`, run r17) ended SIGNOFF PASS with 29 checks passed and nothing open.
Figures below come from the layout of run r15 (RTL frozen at c7b04c3, layout flow of commit 2091958) and its whole sign-off with `--record`, run r16, unless the table says otherwise, and runs r17 and r18 repeated them.

| target | limit | measured | source | run, commit |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +74.7 ps | sign-off slack | r16, 2091958 |
| hold at the fast corner | >= 0 | +12.1 ps (func and shift) | sign-off slack | r16, 2091958 |
| AHB clock, asynchronous | 500 MHz | met, crossings bounded at 1.0 ns | sign-off slack, crossings | r16, 2091958 |
| scan shift | 100 MHz | +197.1 ps setup at the slow corner | sign-off slack | r16, 2091958 |
| uncertainty setup / hold | 30 / 8 ps | in the SDC | sign-off sdc | r16, 2091958 |
| port budgets (stream, report, feedthrough, AHB) | 400, 550, 500, 900 ps | met | sign-off sdc and slack | r16, 2091958 |
| port register skew, `clk` | <= 50 ps | 35.7 ps at the slow corner | sign-off clocks | r16, 2091958 |
| SLVT share | <= 32% of cells | 0% (42.5% LVT, 57.5% RVT) | `make vt-share` | r15, 2091958; r18, dba2c5f |
| static IR drop | <= 3% per rail | 1.13% VDD, 1.10% VSS | sign-off ir | r16, 2091958 |
| throughput | 4 bytes per cycle net of allowed idles | 4.000 | sign-off bench | r16, 2091958 |
| byte to report latency | <= 11 cycles | 9 typical, 11 worst | sign-off bench and `make bench-latency` | r16, 2091958; r18, dba2c5f |
| feedthrough latency | exactly 2 cycles | 2 in all 12 runs | sign-off bench and `make bench-latency` | r16, 2091958; r18, dba2c5f |
| outline | 2:1 at 50% starting utilization | die 332.64 x 168.48 um, core 328.32 x 164.16 um, 49.4% at floorplan | floorplan; die area goal of sign-off | r05, cd5e1dc; r16, 2091958 |
| cell count | about 48,000 planned, at most 72,000 | 43,711 synthesized (buffers and ties aside), 54,262 placed | sign-off size and placement | r16, 2091958 |
| coverage | 90% lines and branches | 100% / 100% | sign-off coverage | r17, 990418e |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 (one more proved equivalent) and 17 of 20 | sign-off mutants | r17, 990418e |
| netlist simulation | every run passes from reset | 24 of 24 | sign-off gatesim | r17, 990418e |
| DRC, LVS, routing | clean | 0 markers beyond a stock block, LVS clean, 0 router violations | sign-off | r16, 2091958 |
| power on the workload | none set | 100.9 mW at the typical corner | sign-off power | r16, 2091958 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model, the RTL at full size, the testbench (twelve runs, all passing in Verilator and the four-state simulator), constraints by mode, the layout flow from synthesis to GDS, the hand-off views with their check on every port, a trial top that routes the block from its abstract, the integration notes (`doc/integration.rst`), and the whole sign-off run in both modes.

The RTL was frozen again at commit c7b04c3, with the outline of the first freeze (commit cd5e1dc, die area 56,043.2 um2, which the locked goal holds).
The one change is the `TABLE_DATA` word write of `rxe_ahb`, written as one constant slice a word where it was an indexed part-select.
Yosys flattened that part-select, for sign-off's mutant check, into a part-select with a negative signed base, which Verilator 5.046 places at bit 0, so every bench run failed with no mutant on and release 1.1 could not be signed off.
`make rtl-equivalence` proves the new RTL equal to that of cd5e1dc, every output and every register's next state, and the mutant check now runs.

Run r16, the whole sign-off with `--record` on the r15 layout, failed one check, the netlist simulation: from one random power-up state of the synthesized netlist the bench took a report word at the first clock edge, before the start-up reset had taken effect, which the interface leaves undefined.
The bench now takes a report word only once its outputs are checked (run record r16), and the release run r17 passed every check, all 24 netlist runs among them.
From a clean checkout of commit dba2c5f with an empty build folder, `make signoff` rebuilt every result in 63 minutes, gave the same netlist and DEF byte for byte, ended SIGNOFF PASS with 29 checks passed, and every own check passed (run r18).

Open:
- The review of the plan asks for the state logic to spread over the full band height, which cost timing, so each group's logic stays in its own channels (run r05).
- Four mutants survive sign-off's check, within its bars, and no test answers them (run record r16): the report FIFO's SRAM write enable stuck at 1 behaves as equivalent under the memory model, one reload of the AHB settle counter changes only the wait-state count, which the interface leaves open, one needs an AHB-Lite protocol violation, and bit 27 of the beat counter needs 2^27 beats.
- The layout flow's own timer reads a gate with one net on two inputs as switching together, and sign-off one input at a time. The hand-off views are now written with the latter, but the flow's repair still uses the former, and its effect on repair was not measured.
- A top that times the block flat from the hand-off SPEF, which the layout tool extracts, reads inner hold up to 7.5 ps below the flow (run r15), within the hold margin of 8 ps by 0.5 ps. The hand-off SPEF gives port slacks up to 22.6 ps (setup, AHB-Lite outputs) and 5.6 ps (hold, report outputs) away from sign-off's extraction.
- The late arcs of the feedthrough outputs in the timing views are up to 2.9 ps optimistic against the block's timing (`ft_out_data[206]`, slow corner, r15 views), against the 3 ps that the views check allows, and the cause was not found.
- The pin placer places the pins within their regions by the netlist's connections, so the r15 netlist moved 257 signal pins along their edges against r12; a top takes the pin positions from the views of the layout that it instantiates.

## Release 1.2

| item | value |
|---|---|
| commit | the commit of this README; RTL at c7b04c3, layout flow at 2091958 |
| runs | r15 (layout), r16 (whole sign-off with `--record`: SIGNOFF FAIL on the netlist simulation, since answered), r17 (`--release`: SIGNOFF PASS), r18 (clean checkout, `make signoff`: SIGNOFF PASS, own checks pass) |
| views, built by `make views` into `build/rxe` | GDS, LEF abstract, netlist with and without supply pins, Liberty at the slow and fast corners with the 5% derate in their clock-to-output arcs, SPEF with its extraction rules, SDC of the `func` and `shift` modes, pin table |
| integration notes | `doc/integration.rst` |

Changes since release 1.1 (commit 6b5e077, which still builds as it was):
- The `TABLE_DATA` word write is written as a constant slice a word (RTL freeze at c7b04c3), and `make rtl-equivalence` proves the RTL equal to that of cd5e1dc. Sign-off's mutant check runs and passes, so its pending row and the own mutant check that stood in for it (`make mutants-own`, its script and tests) are gone.
- The bench is sharper on three survivors: every START, SELF and END word is written with a value of its own and read back, every pair of 16-state segments is swept in each group and lane, and group hit counts about the powers of two exercise the report prefix carries. A core reset now also lands while a core request is raised. Coverage rose to 100% of lines and branches.
- The bench takes no report word before the start-up reset has taken effect. Run r16 failed the netlist simulation because one random power-up state of the synthesized netlist showed the report FIFO's output valid before the reset synchronizer had set, and the interface leaves the power-up state undefined.
- The layout was built again from synthesis (run r15): hold buffers 462 to 368, placed cells 54,722 to 54,262, setup +39.6 to +74.7 ps, hold +11.3 to +12.1 ps, IR drop 1.61% to 1.13%; area, power and wire length within 0.3%.
- The eco stage reads the extracted wires before its constraints, so that its port reference is picked as sign-off picks it, and the clock tree stage lists the nets that its hold split changes.
- `make views` compares every arc of every port but the clocks at both corners, and each view is written with the inputs of a gate that share one net timed one at a time. The early falling arc of `hrdata[8]`, 23.7 ps pessimistic in the r12 views, came within 1.3 ps of the block when those views were written again, and the r15 views pass the check on all 1,255 ports.
- The integration notes warn a top that Verilator 5.046 misreads an indexed part-select with a negative signed base (`tests/cases/part_select_negative_base.v`).

Known limitations:
- The SRAMs have typical-only timing views and abstract power figures, so their paths, the power and the IR drop are estimates.
- The views' clock tree paths carry no derate, and a top that reads the derated views must not derate the instance again. No top's timer has read the views.
- The LEF abstract obstructs M9 over the whole outline, so a top connects to its supply straps from the Pad layer; a top grid that ends at M9 cannot reach them.
- The report latency is exactly at its limit of 11 cycles in the worst case.
- The block has 15 SRAM macros, against the 19 of the headline, because it is built at 384 states, the size nearest the planned cell count (run r01).
- No capture mode, test patterns or fault coverage exist for the scan chains.

## Building and testing

The test command is `make test`, which `.ci/run` calls.
It runs `signoff run signoff/rxe.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its stage checks, the floorplan check, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed DEF, and the tests of the model and of the own checks.

| command | result |
|---|---|
| `make sim` | the bench in Verilator, every run |
| `make synth` | the synthesized netlist and its cell count by unit |
| `make gds` | the layout to its final database and GDS |
| `make views` | the hand-off views of the final layout and their check |
| `make signoff` | everything from synthesis to GDS, the views, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | the project's checks beyond the sign-off command |
| `make rtl-equivalence` | the proof that the RTL equals the RTL of the first freeze, commit cd5e1dc |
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
| `model/`, `tests/` | reference model, rule compiler, case generator and their tests, and the tests of the own checks; `tests/cases/` holds generated inputs and the smallest case of the part-select fault |
| `constraints/` | SDC for the func and shift modes |
| `flow/`, `scripts/` | one layout script per stage, the hand-off views, the floorplan check and the own checks |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table and a record of each run |
