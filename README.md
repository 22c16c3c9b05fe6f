# vvc_alf

`vvc_alf` is the VVC adaptive loop filter and cross-component filter unit of a
4K120 TV decoder. It takes deblocked, SAO-filtered 10-bit 4:2:0 video as one
4x4 luma block with its 2x2 Cb and Cr per 272-bit beat, filters it with the
ALF of ITU-T H.266 (25 classes, 7x7 luma and 5x5 chroma clipped diamonds) and
adds the CC-ALF correction, and returns each block on the same link. It is one
flat block on ASAP7 at 1.0 GHz with 15 SRAM macros, an AHB-Lite slave on a
400 MHz fabric clock for coefficients and configuration, and full scan.

![routed layout of release 1.0, cells shaded by unit](runs/release_2.png)

## Targets and results

Release 1.0 is commit 2d48ded (tag `release-1.0`), on the frozen RTL of
423a012. Since f6b4603, main carries the RTL of d906573, which writes the
ring's context from the input register and has not yet been through a
detailed route (route_15, route_16). Its figures come from one `make signoff` from a clean checkout of
that commit (release_2, recorded in runs/ with every check that failed). The
design is not signed off: `make signoff` ends on SIGNOFF FAIL, and
`signoff run --release` on the same build fails (release_2). Rows that name
another run give that run's figure, recorded in runs/ with its commit.

| target | specification | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | routed and extracted: -163.0 ps, TNS -163.8 ns; after SLVT swaps on the routed database -153.3 ps, 2,821 endpoints, -115.5 ns at sign-off; -19.2 ps at TT (57 endpoints); met at FF | release_2 |
| hold, every corner | met | met at SS; -1.3 ps at TT (1 endpoint) and -22.1 ps at FF (32 endpoints) in `func`, -10.6 and -26.5 ps in `shift` | release_2 |
| throughput | one block per 8 cycles | 8.000 cycles per block in steady state | release_2, bench run `workload` |
| latency without stalls | at most 28 cycles | 28, and 44 including waits | release_2, bench run `workload` |
| bench | bit-exact and cycle-exact | 12 of 12 runs pass, and the gate-level runs pass (24 items); the bench of bench_6 adds two checks and passes on the same RTL | release_2, bench_6 |
| mutants | 85% of all, 70% of control | 27 of 30 (90.0%), 17 of 20 (85.0%); 28 of 30 with the bench of bench_6 | release_2, bench_6 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | release_2 |
| cells | about 50,000 estimated | 109,045 synthesized, 135,678 routed, taps aside; the plan's size table per unit explains the difference | release_2, size_1 |
| utilization at start | 53% | 53.0% | place_17 |
| outline | about 2:1, long side west to east, die at most 64,000 um2 | die 355.05 x 179.28 um (63,653 um2), core 351.81 x 176.04 um | release_2 |
| SLVT share | at most 25% of cells | 16.6% after the swaps; LVT 77.6%, RVT 5.8% (hold delay cells) | release_2 |
| clock tree (plan's budget) | insertion at most 450 ps, register skew 80 ps, 40 ps between connected registers, SRAM lead 25 to 55 ps at FF | routed and extracted: core_clk insertion 572.9 ps, register skew 115.9 ps; fabric_clk 490.8 and 179.3 ps; 151.5 ps between connected registers of the slave; 6 of 18 SRAM pins within their lead | release_2 (`scripts/clock_report.tcl`) |
| port budgets in the timing model | input stream 400 ps, output stream 450 ps, AHB-Lite 1.1 ns each way | input stream 604.0 ps from the mean clock arrival to the first register at SS against 570 ps (`in_valid`); met at TT and FF; output stream and AHB-Lite met | release_2 (`scripts/check_views.py`) |
| port-register skew | at most 50 ps on core_clk | 59.6 ps at SS, 34 of 3,206 port registers over; fabric_clk 128.7 ps against 125 ps | release_2 |
| clock-pin slew | at most 60 ps at TT | 64.9 ps, 3 of 13,366 pins | release_2 |
| slew and capacitance | Liberty's and the SDC's limits | 967 pins over the slew limit at SS, led by the scan enable pins of the clock gate clones (0.669 ns); 2 over the capacitance limit | release_2 |
| static IR drop | at most 3% per rail | 1.93% on VDD, 1.87% on VSS at 127.4 mW on the workload at TT (SRAM power from the specification's figures, an estimate) | release_2 |
| routing | signals M1 to M7, power M8 and M9, no violation | 333 edges over capacity after global route, then 0 router violations after 8 detailed-route iterations; the routing check finds nothing | release_2 |
| DRC and LVS | no class of error beyond a stock block's | pass (86,859 markers in 16 rules that stock blocks break too) | release_2 |

The requirements estimate about 50,000 cells. Synthesis of the frozen RTL
gives 109,045, because the window and ring registers, the classifier's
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
- Full RTL at size with two luma lanes, frozen at commit 423a012 for
  release 1.0. The top-level bench passes all twelve runs, coverage is
  99.7% of lines and 99.5% of branches, and mutants pass at 93.3% and 85%
  with the bench of bench_6, which lists the five survivors, three of them
  checked with tools on their own module and two argued. On main the RTL of
  d906573 passes the same bench, 99.7% and 99.5% of coverage, the
  four-state check, and mutants at 90.0% and 80.0% (bench_5, route_15).
- Constraints for the `func` and `shift` modes, ORFS synthesis at the slow
  corner without the withdrawn 256x256 macro, and the team's floorplan (pin
  order in `flow/pin_order.txt`), power grid, placement, clock tree,
  routing, repair and finishing stages, with eight scan chains.
- Threshold flavours: LVT for logic, flops and the clock tree, SLVT by
  repair, RVT only in hold delay cells (place_16).
- Hand-off views and their check (`make views`, `scripts/check_views.py`),
  seen to fail on damaged views (views_1), built by release_2.
- Release 1.0 (release_2): `make signoff` from a clean checkout runs to the
  end. Routing, DRC and LVS find nothing on the routed database. Bench,
  coverage, mutants, equivalence, gate-level simulation, crossings,
  constraints and exceptions, the power grid, IR drop, placement and the
  goals pass, and so do the floorplan check, the scan shift simulation
  through all eight chains and the four-state check.

Open (signoff/pending lists each miss with its figure):
- Setup at SS: -153.3 ps, 2,821 endpoints, -115.5 ns, and at TT -19.2 ps on
  57 endpoints (release_2). Most of the TNS is the input stream into the
  ring's context registers, then the classifier's first stage, the engine
  queue's head entries and the luma lanes' final sums. The flavour swaps
  ran out of candidates at 16.6% SLVT. The routed repair's second part
  (sizing and buffering with a second route) is not in `make signoff`.
- Hold: -22.1 ps at FF on 32 endpoints in `func`, -26.5 ps in `shift`, and
  -1.3 and -10.6 ps at TT on one endpoint (release_2). The global route
  stage's hold repair ends on the margin warning (RSZ-0064).
- The routed clock tree exceeds the plan's budget: core_clk insertion 572.9
  ps against 450 ps, register skew 115.9 ps, port-register skew 59.6 ps
  against 50 ps, fabric_clk port skew 128.7 ps against 125 ps, and 3 clock
  pins at up to 64.9 ps of slew against 60 ps at TT (release_2).
- Slew: 967 pins at SS, led by the scan enable pins of the clock gate
  clones, which the tree stage connects to their gate's scan enable leaf
  net, and 2 outputs over the capacitance limit (release_2).
- The input stream misses its budget in the slow timing model by 34 ps
  (604.0 against 570 ps, release_2).
- `signoff run --release` fails while these are open (release_2).
- The timing of one run does not predict the next: route_12 and release_2,
  same RTL and scripts, ended the global route stage at -69.9 and -152.6 ns
  of TNS. The placement stage's database differs in two cell orientations
  between runs at 8 threads, and the later stages amplify that.
- Since the release, the following have landed and are measured only up to
  the global route: the RTL of d906573, whose global route ends at -35.6
  and -40.9 ns of TNS against -152.6 ns for the frozen RTL and with 249
  congested edges once the scan enable tree is rebuilt (route_15,
  route_16); the scan enable tree built again on the final placement, which
  takes its wire from 51,380 to 13,819 um (route_14); and the tree built again after the tree stage's gate clones, which
  halves its worst leaf net and leaves 41 congested edges on release_2's
  global placement (route_17). Their effect on the sign-off slew figure is
  not yet measured.
- The metal ECO on release 1.0's routed database, routed again from the
  guides alone (`FLOW_ECO_FULL_REROUTE=1`), estimated -113.2 ps and -30.8
  ns before its route and reached 0 router violations, but its extracted
  timing came out at -892.6 ps at SS and -407.2 ps at FF (eco_7). The cause
  is the incremental global route, which routed the repair's touched nets
  again on a congested block: the worst path's first net grew from 40.7 to
  114.5 fF, and 20 nets more than doubled their resistance, while the clock
  nets stayed as they were. Its database is not used.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the pin order table, the sign-off bench, the four-state check, coverage, mutants, the flow through CI's global placement with the floorplan check, and the early sign-off run on that placement |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place-timing` | synthesis, global placement, repair and legalization, and the placed timing report |
| `make check-place`, `make check-floorplan` | CI's global placement, which leaves out the timing-driven passes, and the floorplan, scan and SLVT targets on it |
| `make cts`, `make global-route`, `make route` | clock tree, global route with repairs, detailed route |
| `make eco` | repair on the extracted routed database: SLVT swaps on the failing paths, which keep every wire; with `FLOW_ECO_REROUTE=1` also the metal ECO (`flow/eco_metal.tcl`: electrical repair, hold, setup, locked legalization and a detailed route from the kept wires, or with `FLOW_ECO_FULL_REROUTE=1` from the guides alone) for what the swaps leave |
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
