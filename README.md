# vvc_alf

`vvc_alf` is the VVC adaptive loop filter and cross-component filter unit of a
4K120 TV decoder. It takes deblocked, SAO-filtered 10-bit 4:2:0 video as one
4x4 luma block with its 2x2 Cb and Cr per 272-bit beat, filters it with the
ALF of ITU-T H.266 (25 classes, 7x7 luma and 5x5 chroma clipped diamonds) and
adds the CC-ALF correction, and returns each block on the same link. It is one
flat block on ASAP7 at 1.0 GHz with 15 SRAM macros, an AHB-Lite slave on a
400 MHz fabric clock for coefficients and configuration, and full scan.

![routed layout of route_1](runs/route_1.png)

## Targets and results

Figures come from the runs named, recorded in runs/ with their commits. The
design is not signed off. The last full pass to GDS (route_1) and the whole
sign-off run (signoff_1) were made on the RTL of commit 84df0c2. Since then
the RTL enables the context and input-register clock gates from registered
slot state (e1204e7, 4bbb539), and placement repairs setup and builds the
scan enable tree (030b288, f43e302). The current RTL has been placed
(place_9) and taken through the clock tree (cts_3, stopped during setup
repair). The previous RTL's placement went through the tree, its repair and
a global route (cts_2). Neither has been routed in detail.

| target | specification | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | setup WNS -108.7 ps at placement and -252.7 ps after the tree, before repair, on the current RTL; -250.6 ps after the tree and repair on e1204e7; -779 ps routed and extracted on route_1 | place_9, cts_3, cts_2, route_1 |
| hold, every corner | met | +27.9 ps slow and +8.5 ps fast after the tree and repair, with placement parasitics; -123 ps slow and -122 ps fast routed on route_1 | cts_2, route_1 |
| throughput | one block per 8 cycles | 8.000 cycles per block in steady state | bench, run `workload`, f43e302 |
| latency without stalls | at most 28 cycles | 28, and 44 including waits | bench, run `workload`, f43e302 |
| bench | bit-exact and cycle-exact | 12 of 12 runs pass | bench on f43e302 |
| mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 16 of 20 (80%) | mutants on f43e302 (bench_2) |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | coverage on f43e302 (bench_2) |
| cells | about 50,000 planned | 119,919 placed on the current RTL; 128,302 routed on route_1 | place_9, route_1 |
| utilization at start | 53% | 53.0% | place_9 |
| outline | about 2:1, long side west to east | core 350.8 x 175.5 um, aspect 2.00 | place_9 |
| SLVT share | at most 25% of cells | 15.8% placed; 14.2% routed on route_1 | place_9, route_1 |
| clock trees (plan's budget) | insertion at most 600 ps over every sink, skew at most 100 ps over the registers, at SS | core_clk 644.4 ps and 154.4 ps with the gates whole, before repair; 617.6 ps and 215.8 ps with cloned gates, after repair; fabric_clk 315.0 ps and 35.1 ps; all with placement parasitics | cts_4, cts_2, `scripts/clock_report.tcl` |
| static IR drop | at most 3% per rail | 1.90% on VDD, 1.88% on VSS at 125.8 mW (supplies fed over their M9 pins; SRAM power from the specification's figures, an estimate) | signoff_1 |
| routing | signals M1 to M7, power M8 and M9, no violation | 1,066 congested edges on the current RTL in a global route without congestion iterations; 1,107 overflowed edges after five congestion iterations on e1204e7; 23,901 router violations after two detailed-route iterations on route_1 | place_9, cts_2, route_1 |

## Status

Closed:
- Interface specification, filter arithmetic, floorplan and budgets, and the
  design review table with both reviews (`doc/`), the reference model
  (`model/`) and the bench cases (`tests/cases/`, written by
  `tests/gen_cases.py`).
- Full RTL at size with two luma lanes, picture-level virtual boundaries, the
  run control and the refusal of coefficient writes to a bank in use. The
  top-level bench passes all twelve runs under `signoff run --only
  lock,design,bench`, among them a sweep of swap requests across the serving
  edge of a picture start and a core reset shorter than a core cycle.
  Coverage and mutants pass, with the survivors listed in runs/bench_2.rst.
- The four-state reset check (`scripts/fourstate.sh`) finds no unknown control
  output after reset, and fails when no reset is applied.
- Constraints for the `func` and `shift` modes, ORFS synthesis at the slow
  corner without the withdrawn 256x256 macro, and the team's floorplan, power
  grid, placement, clock tree, routing and finishing stages, with eight scan
  chains. `signoff run --early` on the placed database of place_9 passes, and
  `scripts/check_floorplan.tcl` holds it to the floorplan, scan and SLVT
  targets.

Open (also in signoff/pending):
- Timing is not closed. At placement the current RTL misses setup by
  108.7 ps (place_9), against the 50 ps wanted before the clock tree. The
  worst endpoints are the classifier's class index and the first stage of
  the chroma and luma lanes' sums. The clock gates' enables no longer lead
  the list. After the tree the class index misses by 252.7 ps (cts_3), and
  181 ps of that is skew between two clones of the engine's clock gate,
  which the tree builder balanced unevenly. The tree stage now leaves the
  gates whole, since every gate enable comes from registered state, which
  took 61 ps off the worst path after the tree on the previous RTL's
  placement (cts_4); no tree stage with whole gates has finished its repair.
- Routing has not been repeated on the current RTL. The global route of
  place_9 without congestion iterations overflows on 1,066 edges (5,189 in
  place_7), most of it over the macro row between x = 160 and 200 um, where
  only M6 runs east to west. route_1's detailed route, on the older RTL,
  stopped after two iterations with 23,901 violations.
- The clock trees miss the plan's budget (cts_4: core_clk insertion
  644.4 ps and register skew 154.4 ps, with the gates whole). The SRAM clock
  pins now lead the registers by design, which cut the hold cells from
  8,544 to 5,114 (cts_2).
- The design is about 2.4 times the planned 50,000 cells.
- The whole `signoff run` was made once, on route_1 (signoff_1), and ended
  SIGNOFF FAIL with 21 checks passing; runs/signoff.csv holds its figures
  and signoff/pending every miss. Its fixes (scan enable slew at the cloned
  gates, the reset in shift mode, clock-gate drive, the unread
  `ahb_htrans[0]`) have not yet been through a whole run.
- The scan shift simulation of place_9's netlist failed to compile: the scan
  enable tree gave a buffer and its net one name. The placement script now
  names them apart (f43e302), which has not yet been run. On route_1 the
  scan shift passed through all eight chains.
- RTL freeze is not declared. The classifier's class index and the lanes'
  first sum stage may still need an RTL change once placement settles.
- `make signoff` has not been run as one command from a clean checkout.
- CI took about an hour at its last landing, three times the 20-minute aim,
  most of it in placement, and placement now also repairs setup.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the sign-off bench, the four-state check, coverage, mutants, the flow through placement with the floorplan check, and the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place-timing` | synthesis through placement and the placed timing report |
| `make check-floorplan` | floorplan, scan and SLVT targets on the placed database |
| `make cts`, `make route`, `make final`, `make gds` | clock tree, routing, fill and extraction, GDS |
| `make views` | hand-off views: abstract LEF, a timing model for each corner, netlist, SPEF, GDS and SDC |
| `make signoff` | every result from a clean checkout to GDS and views, then the own checks (clock budget, floorplan and scan on the routed database, scan shift, four-state) and the whole `signoff run` with `--record` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make scan-shift` | the scan shift simulation on the placed netlist |
| `CHECK_ODB=build/flow/4_place.odb FLOW_BUILD=build/flow FLOW_THREADS=4 openroad -exit -no_init -threads 4 scripts/congestion_map.tcl` | global route of a database without congestion iterations, with its overflow by 20 um tile |

The design is flat, so the flat timing across a hierarchy that the
requirements ask of a partitioned design does not apply.

## Tools

The project needs the machine's EDA set: OpenROAD and OpenSTA, Yosys with
slang, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off. `.ci/run` installs what is missing from the
package registries.
