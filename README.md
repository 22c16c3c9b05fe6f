# vvc_alf

`vvc_alf` is the VVC adaptive loop filter and cross-component filter unit of a
4K120 TV decoder. It takes deblocked, SAO-filtered 10-bit 4:2:0 video as one
4x4 luma block with its 2x2 Cb and Cr per 272-bit beat, filters it with the
ALF of ITU-T H.266 (25 classes, 7x7 luma and 5x5 chroma clipped diamonds) and
adds the CC-ALF correction, and returns each block on the same link. It is one
flat block on ASAP7 at 1.0 GHz with 15 SRAM macros, an AHB-Lite slave on a
400 MHz fabric clock for coefficients and configuration, and full scan.

![routed layout of release 1.2, cells shaded by unit](runs/release_4.png)

## Targets and results

Release 1.2 is commit 7e99e4b (tag `release-1.2`), on the RTL of d906573. Its figures come from
one `make signoff` from a clean checkout of that commit (release_4, recorded
in runs/ with every check that failed). The design is not signed off: the
sign-off command ends on SIGNOFF FAIL (slack and electrical), and `signoff
run --release` was not run on that build. Release 1.1 (ca58961, tag
`release-1.1`) is recorded in release_3. Release 1.0 (commit 2d48ded, tag
`release-1.0`, the frozen RTL of 423a012) is recorded in release_2. Rows
that name another run give that run's figure, recorded in runs/ with its
commit.

| target | specification | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | -109.1 ps, 544 endpoints, -25.1 ns at sign-off (`in_valid` to the input register); met at TT and FF; slack of paths into or out of a macro is an estimate | release_4 |
| hold, every corner | met | met at SS and TT; -3.45 ps at FF on 7 scan paths inside the AHB-Lite slave, in `func` and `shift`; slack of paths into or out of a macro is an estimate | release_4 |
| throughput | one block per 8 cycles | 8.000 cycles per block in steady state | release_3, bench run `workload` |
| latency without stalls | at most 28 cycles | 28, and 44 including waits | release_3, bench run `workload` |
| bench | bit-exact and cycle-exact | 12 of 12 runs pass with the checks of bench_6, and the gate-level runs pass (24 items) | release_3 |
| mutants | 85% of all, 70% of control | 27 of 30 (90.0%), 16 of 20 (80.0%) | release_3 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | release_3 |
| cells | about 50,000 estimated | 110,622 synthesized, 134,336 routed, taps aside; the plan's size table per unit explains the difference from the estimate | release_3, size_1 |
| utilization at start | 53% | 53.0% | place_17 |
| outline | about 2:1, long side west to east, die at most 64,000 um2 | die 355.43 x 179.28 um (63,721 um2), core 352.19 x 176.04 um | release_3 |
| SLVT share | at most 25% of cells | 16.0% after the swaps; LVT 76.9%, RVT 7.2% (hold delay cells) | release_4 |
| clock tree (plan's budget) | insertion at most 450 ps, register skew 80 ps, 40 ps between connected registers, SRAM lead 25 to 55 ps at FF | routed and extracted: core_clk insertion 517.4 ps, register skew 85.7 ps; fabric_clk 411.4 and 78.6 ps (met); 58.8 ps setup and 53.7 ps hold skew between connected registers; 12 of 18 SRAM pins within their lead (an estimate) | release_3 (`scripts/clock_report.tcl`) |
| port budgets in the timing model | input stream 400 ps, output stream 450 ps, AHB-Lite 1.1 ns each way | met at SS, TT and FF: input stream 518.4 ps from the mean clock arrival to the first register at SS against 570 ps | release_3 (`scripts/check_views.py`) |
| port-register skew | at most 50 ps on core_clk | 39.4 ps at SS on core_clk; 39.0 ps on fabric_clk (125 ps) | release_3 |
| clock-pin slew | at most 60 ps at TT | 45.1 ps | release_3 |
| slew and capacitance | Liberty's and the SDC's limits | 39 pins over the slew limit at SS, 15 at TT, 13 at FF, led by 0.361 ns (0.32 ns); capacitance met | release_4 |
| static IR drop | at most 3% per rail | 1.90% on VDD, 1.86% on VSS at 123.1 mW on the workload at TT (SRAM power from the specification's figures, an estimate) | release_4 |
| routing | signals M1 to M7, power M8 and M9, no violation | 140 edges over capacity after global route, then 0 router violations after 9 detailed-route iterations; the routing check finds nothing | release_3 |
| DRC and LVS | no class of error beyond a stock block's | pass (86,244 markers in 18 rules that stock blocks break too) | release_3 |

The kit's SRAM macros have a typical Liberty view only, which the flow and
the sign-off command use at every corner with a 10% derate instead of 5%.
Setup and hold on paths into or out of a macro and the SRAM clock-pin leads
therefore rest on typical SRAM timing and are estimates, as is the IR drop,
whose SRAM power is the design plan's budget figure.

The requirements estimate about 50,000 cells. Synthesis of the frozen RTL
gives 109,045 and of d906573 110,622, because the window and ring
registers, the classifier's single-cycle gradient sums and the lanes'
multipliers and adder trees take 82% of the cells (doc/plan.rst, Size;
runs/size_1.rst).

## Status

Closed:
- Interface specification with the register map and the outcome of every
  request that meets another on one register or bank, filter arithmetic,
  floorplan, budgets with the clock tree's, size per unit, and the design
  review table (`doc/`), integration notes (`doc/integration.rst`), the
  reference model (`model/`) and the bench cases (`tests/cases/`, written by
  `tests/gen_cases.py`).
- Full RTL at size with two luma lanes. The frozen RTL (423a012) was
  released as 1.0; main carries d906573, which writes the ring's context
  from the input register. On it the top-level bench passes all twelve
  runs, coverage is 99.7% of lines and 99.5% of branches, and mutants pass
  at 90.0% and 80.0% (release_3); bench_6 lists the survivors, checked with
  tools on their own module or argued.
- Constraints for the `func` and `shift` modes, ORFS synthesis at the slow
  corner without the withdrawn 256x256 macro, and the team's floorplan (pin
  order in `flow/pin_order.txt`), power grid, placement, clock tree,
  routing, repair and finishing stages, with eight scan chains.
- Threshold flavours: LVT for logic, flops and the clock tree, SLVT by
  repair, RVT only in hold delay cells (place_16).
- Hand-off views and their check (`make views`, `scripts/check_views.py`),
  seen to fail on damaged views (views_1); built by release_3, whose views
  check passes.
- Release 1.1 (release_3): `make signoff` from a clean checkout runs to the
  end. Routing, DRC and LVS find nothing on the routed database. Setup at
  TT and FF, port-register skew and clock-pin slew pass, as do bench,
  coverage, mutants, equivalence, gate-level simulation, crossings,
  constraints and exceptions, the power grid, IR drop, placement and the
  goals, and the own views check, floorplan check, scan shift simulation
  through all eight chains and four-state check.

Open (signoff/pending lists each miss with its figure):
- Release 1.2 (release_4): setup at SS -109.1 ps on 544 endpoints (-25.1
  ns), led by `in_valid`, which selects all 272 input register bits; the
  same path misses the views check's input budget (577.9 against 570 ps).
  Hold at FF -3.45 ps on 7 scan paths in the AHB-Lite slave. Slew: 39 pins
  at SS. The clock tree exceeds the plan's budget on core_clk insertion
  (505.7 ps), register skew (99.9 ps), setup skew between connected
  registers (74.1 ps) and 4 of 18 SRAM leads. An input register without
  that select (branch `iv`, route_21) ended the tree stage 35 ps better,
  but its global placement arranged the units differently and did not
  route; the units' positions are not yet held by the floorplan.
  The entries below give the earlier state.
- Setup at SS: -222.8 ps, 640 endpoints, -34.3 ns (release_3). The
  classifier's first stage leads (`class_window` to
  `u_classify.stage1_rows`), then the input register and the luma lanes'
  first stage: all of them paths from the window, in the middle of the
  core, to units that the placement spreads; the classifier is split
  between the west half and the south-east. The flavour swaps end at 16.8%
  SLVT, and the routed repair's second part (sizing and buffering with a
  second route) is not in `make signoff`.
- Hold: -13.2 ps at FF on 22 endpoints and -2.4 ps at TT on 5, in both
  modes, inside the AHB-Lite slave, where a fabric_clk leaf buffer of the
  capture registers arrives 61 ps after the launch one (release_3). The
  global route stage's hold repair ends on the margin warning (RSZ-0064).
- The routed clock tree exceeds the plan's budget on core_clk insertion
  (517.4 against 450 ps) and register skew (85.7 against 80 ps), on the
  skew between connected registers (58.8 and 53.7 against 40 ps), and on 6
  of 18 SRAM clock pins' lead (release_3).
- Slew: 997 pins at SS on signal nets whose routed wires are slower than
  the global route's estimate, and 2 outputs over the capacitance limit
  (release_3).
- `signoff run --release` fails while these are open (release_3).
- Since release 1.1, main repairs at global route with 20% slew and
  capacitance margins and a hold margin of 25 ps. Rerun from release_3's
  tree database (route_19, sign-off of slack, electrical and clocks only),
  this leaves 205 slew pins at SS instead of 997, 1 capacitance pin, hold
  met at TT and -2.4 ps on 3 endpoints at FF, and setup at SS at -211.7 ps
  on 660 endpoints (-30.3 ns), now led by the window to the luma lanes'
  first stage. No clean `make signoff` has run on it yet.
- The timing of one run does not predict the next: route_12 and release_2,
  same RTL and scripts, ended the global route stage at -69.9 and -152.6 ns
  of TNS. The placement stage's database differs in two cell orientations
  between runs at 8 threads, and the later stages amplify that.
- The filter sum's upper byte added in stage 3 (branch `fs`, route_18)
  shortens the lane's final carry chain from 16 carry cells to 7 and a
  select, but that path misses neither at global route nor routed on
  d906573, and its global route ended within the spread of two runs of the
  same scripts; it is not merged.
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
