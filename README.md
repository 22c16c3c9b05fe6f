# vvc_alf

`vvc_alf` is the VVC adaptive loop filter and cross-component filter unit of a
4K120 TV decoder. It takes deblocked, SAO-filtered 10-bit 4:2:0 video as one
4x4 luma block with its 2x2 Cb and Cr per 272-bit beat, filters it with the
ALF of ITU-T H.266 (25 classes, 7x7 luma and 5x5 chroma clipped diamonds) and
adds the CC-ALF correction, and returns each block on the same link. It is one
flat block on ASAP7 at 1.0 GHz with 15 SRAM macros, an AHB-Lite slave on a
400 MHz fabric clock for coefficients and configuration, and full scan.

![routed layout of route_10, cells shaded by unit](runs/route_10.png)

## Targets and results

Figures come from the runs named, recorded in runs/ with their commits. The
design is not signed off. The RTL is frozen at commit 423a012, whose bench,
coverage and mutant runs pass (bench_4, and bench_6 with two more bench
checks). On it, the scripts of 7a5224e
(LVT base flavour, one clock tree down to the leaf drivers, SRAM clock
branches, stage margins and a fresh global route before hold repair) route
the block without a violation (route_10), and SLVT swaps on the routed
database take it to -152.3 ps at SS (eco_4). Its sign-off run is signoff_4,
and eco_5 repeats eco_4 with the repair stage of 63cfd40.
Where a row names signoff_3 or route_5, the figure is of the previous RTL
(e339747). Since 87f2387 the global route stage routes the block afresh
after hold repair. From clean build folders, route_12 (frozen RTL) and
route_13 (the input register of b9fea14, not merged) ran those scripts
through the global route stage, and their figures appear in the status
below. Release 1.0 has not been made.

| target | specification | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | routed and extracted: -168.9 ps, TNS -147.5 ns; after SLVT swaps on the routed database -152.3 ps, 2,524 endpoints, -79.6 ns at sign-off; met at TT and FF | route_10, eco_4, signoff_4 |
| hold, every corner | met | met at SS; -2.7 ps at TT (1 endpoint) and -19.6 ps at FF (13 endpoints), in both modes | signoff_4 |
| throughput | one block per 8 cycles | 8.000 cycles per block in steady state | bench_4, bench run `workload` |
| latency without stalls | at most 28 cycles | 28, and 44 including waits | bench_4, bench run `workload` |
| bench | bit-exact and cycle-exact | 12 of 12 runs pass on 423a012; the gate-level runs passed with the bench of bench_4 (24 items) | bench_6; signoff_4 |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 (85.0%) | bench_6 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | bench_6 |
| cells | about 50,000 estimated | 109,060 synthesized, 123,281 placed and 134,314 after global route, taps aside (423a012); the plan's size table per unit explains the difference | size_1, place_17, route_9 |
| utilization at start | 53% | 53.0% | place_17 |
| outline | about 2:1, long side west to east, die at most 64,000 um2 | die 355.05 x 179.28 um (63,653 um2), core 351.81 x 176.04 um | place_17 |
| SLVT share | at most 25% of cells | 17.3% after the swaps; LVT 77.3%, RVT 5.3% (hold delay cells) | eco_4 |
| clock tree (plan's budget) | insertion at most 450 ps, register skew 80 ps, 40 ps between connected registers, SRAM lead 25 to 55 ps at FF | routed and extracted: core_clk insertion 582.3 ps, register skew 118.9 ps, 115.1 ps between connected registers, 4 of 18 SRAM pins within their lead; 485.9, 70.3 and 45.6 ps on the tree stage's estimate | route_10, cts_16 (`scripts/clock_report.tcl`) |
| port budgets in the timing model | input stream 400 ps, output stream 450 ps, AHB-Lite 1.1 ns each way | input stream 570.2 ps from the mean clock arrival to the first register at SS against 570 ps (`in_valid`); met at TT and FF; output stream and AHB-Lite met | views_2 |
| port-register skew | at most 50 ps on core_clk | 69.8 ps at SS, 95 of 3,206 port registers over | signoff_4 |
| clock-pin slew | at most 60 ps at TT | 73.3 ps, 1 of 13,366 pins | signoff_4 |
| slew and capacitance | Liberty's and the SDC's limits | 1,051 pins over the slew limit at SS, led by the scan enable tree's leaves (0.54 ns); 1 over the capacitance limit | signoff_4 |
| static IR drop | at most 3% per rail | 1.92% on VDD, 1.87% on VSS at 127 mW on the workload at TT (SRAM power from the specification's figures, an estimate) | signoff_4 |
| routing | signals M1 to M7, power M8 and M9, no violation | 215 edges over capacity after global route, then 0 router violations after 17 detailed-route iterations; the sign-off run on the repaired database fails the routing rules for the lost patch shapes. With the scripts of 87f2387 the global route leaves 271 edges (69 on b9fea14) | route_9, route_10, signoff_4, route_12, route_13 |
| DRC and LVS | no class of error beyond a stock block's | pass on eco_5 (`--only drc,lvs`). eco_4 failed six rule classes and 12 GDS shapes, because its extraction dropped the router's patch shapes before the database was written (fixed in 63cfd40) | eco_5, signoff_4 |

The requirements estimate about 50,000 cells. Synthesis of the frozen RTL
gives 109,060, because the window and ring registers, the classifier's
single-cycle gradient sums and the lanes' multipliers and adder trees take
82% of the cells (doc/plan.rst, Size; runs/size_1.rst).

## Status

Closed:
- Interface specification with the register map and the outcome of every
  request that meets another on one register or bank, filter arithmetic,
  floorplan, budgets with the clock tree's, size per unit, and the design
  review table (`doc/`), integration notes (`doc/integration.rst`), the
  reference model (`model/`) and the bench cases (`tests/cases/`, written by
  `tests/gen_cases.py`).
- Full RTL at size with two luma lanes, frozen at commit 423a012. The
  top-level bench passes all twelve runs, coverage is 99.7% of lines and
  99.5% of branches, and mutants pass at 93.3% and 85% (bench_6, which
  lists the five survivors, three of them checked with tools on their own
  module and two argued).
- Constraints for the `func` and `shift` modes, ORFS synthesis at the slow
  corner without the withdrawn 256x256 macro, and the team's floorplan (pin
  order in `flow/pin_order.txt`), power grid, placement, clock tree,
  routing, repair and finishing stages, with eight scan chains.
- Threshold flavours: LVT for logic, flops and the clock tree, SLVT by
  repair, RVT only in hold delay cells. On the same placement the LVT base
  took the slow corner from -210.2 ps and -147.4 ns to -22.2 ps and -0.02 ns
  (place_16).
- Hand-off views and their check (`make views`, `scripts/check_views.py`),
  seen to fail on damaged views (views_1), built from the routed frozen RTL
  (views_2).
- On the routed frozen RTL (signoff_4): bench, coverage, mutants,
  equivalence, gate-level simulation, crossings, constraints and exceptions,
  the power grid, IR drop, placement and the goals pass; the floorplan check,
  the scan shift simulation through all eight chains and the four-state check
  pass.

Open (signoff/pending lists each miss with its figure):
- Setup at SS: -152.3 ps, 2,524 endpoints, -79.6 ns (signoff_4). Most of the
  TNS is the input stream into the ring's context registers: the 400 ps
  input delay leaves about 570 ps to more than 2,000 registers across the
  logic band (route_9). Then come the classifier's first stage, the engine
  queue's head entries and the luma lanes' final sums. The routed repair's
  second part (sizing and buffering with a second route) was not run.
- Hold: -19.6 ps at FF on 13 endpoints, the worst a scan input, and -2.7 ps
  at TT on one.
  The global route stage's hold repair found 696 endpoints and inserted two
  buffers (route_9).
- Routing rules, DRC and LVS failed on eco_4, because its extraction dropped
  the router's patch shapes before the database was written (signoff_4).
  With the fix (63cfd40) eco_5 keeps every patch and passes DRC and LVS in a
  partial run; the routing rules and the full run have not been rerun on it.
- The routed clock tree is 96 ps later than its estimate at its latest
  register: insertion 582.3 ps against the plan's 450 ps, register skew
  118.9 ps, port-register skew 69.8 ps against 50 ps, one clock pin at
  73.3 ps of slew against 60 ps at TT (route_10, signoff_4). The clock nets
  share M4 to M7 with the signals and detour round the congestion at the
  macro row (route_9).
- Slew: 1,051 pins at SS, led by the scan enable tree's leaves, which the
  functional mode's case analysis keeps out of repair.
- The design loses a median 39 ps per endpoint between the placement
  estimate and the global route, more than the tree stage's 40 ps margin
  covers (route_8).
- The input stream misses its budget in the slow timing model by 0.2 ps
  (views_2).
- Release 1.0. `make signoff` from a clean checkout of f8dbe7c stopped at
  the global route stage, which then failed on any overflow, with 183
  congested edges (release_1). The stage now stops above 250 edges, but
  with the scripts of 87f2387 the frozen RTL's global route leaves 271
  (route_12), so a clean `make signoff` of the frozen RTL still stops there.
  A clean run from synthesis to the end of the global route stage took 64
  minutes in route_13 and 2 hours 20 minutes in release_1. The detailed
  route took about 110 minutes in route_10, and the sign-off run about 85
  minutes in signoff_4.
- The input register ahead of the ring context (b9fea14, not merged) takes
  the global route stage to -147.7 ps, -49.7 ns and 69 congested edges,
  against -192.5 ps, -69.9 ns and 271 edges on the frozen RTL (route_12,
  route_13). Its bench and coverage pass (bench_5) and its mutants pass at
  90.0% and 80.0% of control mutants (route_13). The bench case
  `extra_gaps` now exercises the ring's extra-row path (bench_6), but it
  has not been run on b9fea14, and its control survivors (the ring's read
  enable, the queue's age limit and the line store's `near_valid`) are
  answered only by the arguments and proofs of bench_6 on the frozen RTL.
- The metal ECO of the routed repair (`FLOW_ECO_REROUTE=1`) estimates
  -69.5 ps before its route, but its detailed route from the kept wires
  held about 4,900 violations from its 20th iteration and was stopped
  (eco_6). Routing the whole block again from the guides has not been
  tried.
- The global route stage's hold repair leaves -28.6 ps at FF on the frozen
  RTL and -25.7 ps on b9fea14, ending on the margin warning, with the scan
  inputs of the ring's registers in the lead (route_12, route_13).

## Use

| command | does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the pin order table, the sign-off bench, the four-state check, coverage, mutants, the flow through CI's global placement with the floorplan check, and the early sign-off run on that placement |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place-timing` | synthesis, global placement, repair and legalization, and the placed timing report |
| `make check-place`, `make check-floorplan` | CI's global placement, which leaves out the timing-driven passes, and the floorplan, scan and SLVT targets on it |
| `make cts`, `make global-route`, `make route` | clock tree, global route with repairs, detailed route |
| `make eco` | repair on the extracted routed database: SLVT swaps on the failing paths, which keep every wire; with `FLOW_ECO_REROUTE=1` also the metal ECO (`flow/eco_metal.tcl`: electrical repair, hold, setup, locked legalization and a detailed route from the kept wires) for what the swaps leave |
| `make final`, `make gds` | fill and extraction of the repaired database, GDS |
| `make layout-picture` | `build/flow/layout.png` from the routed database: the macros outlined and named, and the standard cells shaded by unit with a legend. A cell whose name lacks the hierarchy takes the unit of the cells it drives |
| `make views` | hand-off views in `build/flow/views`: GDS, abstract LEF, a timing model for SS, TT and FF, the routed netlist with scan, SPEF for the slow and fast corners and the SDC of each mode, then `make check-views` |
| `make write-views`, `make check-views` | the views alone, from the routed database in the build folder, and the check of the views against the RTL ports, the floorplan's pin edges, layers and order, the port budgets and the withdrawn macro (`scripts/check_views.py`) |
| `make signoff` | every result from a clean checkout to GDS and views, then the own checks (clock budget, floorplan and scan on the routed database, scan shift, four-state) and the whole `signoff run` with `--record` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make pin-table` | checks the pin order table of `doc/integration.rst` against `flow/pin_order.txt` (`scripts/pin_table.py`, which also rewrites the table when run without `--check`) |
| `make scan-shift` | the scan shift simulation on the placed netlist |
| `CHECK_ODB=build/flow/4_place.odb FLOW_BUILD=build/flow FLOW_THREADS=4 openroad -exit -no_init -threads 4 scripts/congestion_map.tcl` | global route of a database without congestion iterations, with its overflow by 20 um tile |

The abstract obstructs M1 to M8, where M8 carries the block's own straps, and
has its supply pins on M9. The timing model's arcs count from the clock ports
without the SDC's driving cells. ASAP7 has one set of extraction rules in
this flow, so the slow and fast SPEF files hold the same extraction. The SDC
files source the sign-off command's `sdc.tcl` for the mean clock arrival.

The design is flat, so the flat timing across a hierarchy that the
requirements ask of a partitioned design does not apply.

## Tools

The project needs the machine's EDA set: OpenROAD and OpenSTA, Yosys with
slang, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off. `.ci/run` installs what is missing from the
package registries.
