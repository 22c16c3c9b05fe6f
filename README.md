# vvc_alf

`vvc_alf` is the VVC adaptive loop filter and cross-component filter unit of a
4K120 TV decoder. It takes deblocked, SAO-filtered 10-bit 4:2:0 video as one
4x4 luma block with its 2x2 Cb and Cr per 272-bit beat, filters it with the
ALF of ITU-T H.266 (25 classes, 7x7 luma and 5x5 chroma clipped diamonds) and
adds the CC-ALF correction, and returns each block on the same link. It is one
flat block on ASAP7 at 1.0 GHz with 15 SRAM macros, an AHB-Lite slave on a
400 MHz fabric clock for coefficients and configuration, and full scan.

![routed layout of release_7, cells shaded by unit](runs/release_7.png)

## Targets and results

The design is not signed off. Main carries the RTL of c57d1d2. It repairs
three faults of 42aa763 against the interface specification (the AHB-Lite
slave's view of the core reset, the engine queue's drops and `out_data`
through a core reset), and takes the core reset at clock edges on both
clocks, so that no flop sees `core_rst_n` fall at another edge than its
neighbours. The figures below come from release_7, a `make signoff` of
fc1ffc0 (that RTL, with a global placement that holds the luma lanes east
of the window, seed_1) whose stages through the detailed route came from
release_6's run of the same inputs, and which ended on SIGNOFF FAIL (slack
and electrical open, clocks failed only on a pending row that no longer
applies and is removed), and from bench_8 for the tests. `signoff run
--release` was not run.

Release 1.2 is commit 7e99e4b (tag `release-1.2`), on the RTL of d906573
from before those repairs. Its figures come from one `make signoff` from a
clean checkout of that commit (release_4), which ended on SIGNOFF FAIL
(slack and electrical); `signoff run --release` was not run on that build.
Release 1.1 (ca58961, tag `release-1.1`) is recorded in release_3, and
release 1.0 (2d48ded, tag `release-1.0`, the frozen RTL of 423a012) in
release_2. Each row names the run that gives its figure, recorded in runs/
with its commit.

| target | specification | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | -7.9 ps, 3 endpoints, -0.010 ns at sign-off (window to the classifier's first stage); met at TT and FF; slack of paths into or out of a macro is an estimate | release_7 |
| hold, every corner | met | met: +0.3 ps at FF, +8.7 ps at TT, +11.9 ps at SS in both modes; slack of paths into or out of a macro is an estimate | release_7 |
| throughput | one block per 8 cycles | 8 cycles per block in steady state | bench_8, bench run `workload` |
| latency without stalls | at most 28 cycles | 28, and 44 including waits | bench_8, bench run `workload` |
| bench | bit-exact and cycle-exact | 12 of 12 runs pass on the RTL of c57d1d2, among them the core reset during an access and with a slow `fabric_clk`, the overloaded schedule, `out_data` through a core reset and the classifier's main direction; gate-level runs of the sign-off command not yet on this RTL | bench_8 |
| core reset at gate level | ERROR in two cycles, OKAY only when served, no hang | 0 of 15,984 falls of `core_rst_n` fail in `make reset-sweep` (`alf_regs` in generic cells, two state encodings), against 84 and 142 of each 1,332 on 42aa763 | bench_8 |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 (85.0%) | bench_8 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | bench_8 |
| cells | about 50,000 estimated | 107,215 synthesized, 127,336 placed, taps aside; the plan's size table per unit explains the difference from the estimate | release_7, size_1 |
| utilization at start | 53% | 53.0% | place_17 |
| outline | about 2:1, long side west to east, die at most 64,000 um2 | die 353.27 x 178.20 um (62,952 um2), core 350.03 x 174.96 um | release_7 |
| SLVT share | at most 25% of cells | 15.0% after the swaps; LVT 76.8%, RVT 8.1% (hold delay cells and slowed clock tree cells) | release_7 |
| clock tree (plan's budget) | insertion at most 450 ps, register skew 80 ps, 40 ps between connected registers, SRAM lead 25 to 55 ps at FF | routed and extracted: core_clk insertion 457.2 ps, register skew 55.6 ps; fabric_clk 310.0 and 40.9 ps; 36.9 ps setup and 30.2 ps hold skew between connected registers; 16 of 18 SRAM pins within their lead, the others at 62.8 and 61.2 ps (an estimate) | release_7 (`scripts/clock_report.tcl`) |
| port budgets in the timing model | input stream 400 ps, output stream 450 ps, AHB-Lite 1.1 ns each way | met at SS, TT and FF: `in_valid` reaches the first register 435.7 ps after the mean clock arrival at SS (570 ps) | release_7 (`scripts/check_views.py`) |
| port-register skew | at most 50 ps on core_clk | 18.1 ps at SS, 17.9 ps at TT, 19.0 ps at FF | release_7 |
| clock-pin slew | at most 60 ps at TT | 35.7 ps | release_7 |
| slew and capacitance | Liberty's and the SDC's limits | 45 pins over the slew limit at SS, 43 at TT, 44 at FF, all on one net, led by 0.427 ns (0.32 ns); capacitance met | release_7 |
| static IR drop | at most 3% per rail | 1.89% at 119.5 mW on the workload at TT (SRAM power from the specification's figures, an estimate) | release_7 |
| routing | signals M1 to M7, power M8 and M9, no violation | 3 edges over capacity after global route, then 0 router violations after the detailed route and after the metal ECO's route; the routing check finds nothing | release_7 |
| DRC and LVS | no class of error beyond a stock block's | pass | release_7 |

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
  released as 1.0, and release 1.2 carries d906573. Main carries c57d1d2,
  which repairs four faults: an access waiting for the core when
  `core_rst_n` fell was served after the reset and answered OKAY, an
  overloaded picture dropped a block with a wait of exactly 24 and started
  one that the schedule drops, `out_data` took a new beat at the first edge
  of a core reset, and the slave's state and the output register took the
  asynchronous fall of the core reset at different edges in different flops.
  Each repair has a test that fails on the RTL before it
  (`core_reset_access`, `overload`, `output_hold`, `core_reset_slow_fabric`
  and `make reset-sweep`). The bench passes all twelve runs, and coverage
  and mutants pass (bench_8); survivors are listed in bench_6 and bench_7,
  checked with tools on their own module or argued.
- Constraints for the `func` and `shift` modes, ORFS synthesis at the slow
  corner without the withdrawn 256x256 macro, and the team's floorplan (pin
  order in `flow/pin_order.txt`), power grid, placement, clock tree,
  routing, repair and finishing stages, with eight scan chains.
- Threshold flavours: LVT for logic, flops and the clock tree, SLVT by
  repair, RVT only in hold delay cells (place_16) and in the clock tree cells
  that the routed tree's balance slows down.
- Hand-off views and their check (`make views`, `scripts/check_views.py`),
  seen to fail on damaged views (views_1).
- release_7 (fc1ffc0, RTL of c57d1d2): `make signoff` runs to the end.
  Routing, DRC, LVS, IR drop, the power grid, hold at every corner, port
  skew, clock-pin slew, bench, coverage, mutants, equivalence, the RTL
  comparison, gate-level simulation and crossings pass, as do the own views
  check, floorplan check, scan shift simulation through all eight chains,
  four-state check and core reset sweep. The routed clock trees are
  balanced by threshold flavour on the extracted parasitics (`make swap`),
  which meets the plan's register skew and the skew between connected
  registers on both clocks.

Open (signoff/pending lists each miss with the figures of release_7, the
last sign-off run):
- Setup at SS: -7.9 ps on 3 endpoints (-0.010 ns), from the window to the
  classifier's first stage.
- Slew: 45 pins over the limit at SS, 43 at TT and 44 at FF, all on
  `net23737` (a BUFx8 with 49 loads). The metal ECO's electrical repair
  runs without wire parasitics (`EST-0027`), so it sees only the loads'
  capacitance and leaves nets whose slew comes from their routed wire.
- Hold at FF holds by +0.3 ps, on a scan hop in the ring whose capture
  clock the tree balance moved 38 ps later than its launch; the balance's
  connected-register pass does not weigh hold slack.
- The clock tree misses the plan's budget on core_clk insertion (457.2 ps),
  because the balance aims at the median arrival, and on 2 of 18 SRAM leads
  (62.8 and 61.2 ps), whose branch cells are already RVT.
- The global route stage's setup repair moves clock tree cells to SLVT
  with the data cells; the `swap` stage balances the tree as it arrives.
- Whether the unit seeds of the global placement hold the units against
  later netlist changes is not known (seed_1).
- Release 1.2 (7e99e4b, release_4) remains the last tagged release, on the
  RTL of d906573 from before the repairs; its views are not those of the
  current RTL.
- The timing of one run does not predict the next: route_12 and release_2,
  same RTL and scripts, ended the global route stage at -69.9 and -152.6 ns
  of TNS, because the placement stage's database differs in two cell
  orientations between runs at 8 threads.
- The wait-state bounds are checked only on the accesses of the core reset
  sweep (the first after a core reset at most 16, the others at most 9, at
  two clock phases). The edges of `STATUS`, `ERROR_COUNT` and `BANK[2]`
  that the interface specification gives come from the RTL (worked out,
  and for the first from a simulation of `alf_regs` with random clock phase
  and resets, outside the repository); no bench test checks them.
- The core reset sweep covers `alf_regs` only. `out_valid` and `out_data`
  take the core's reset from one plain flop, so both see it at one edge,
  but no gate-level simulation of them was run (bench_8). The sweep's flops
  have no setup window and never take an extra cycle to resolve.
- The metal ECO's hold and setup repair (`make eco FLOW_ECO_TIMING_REPAIR=1`)
  stays outside `make signoff` and CI. It ran at 9eb1e9f on release 1.0's
  routed database (eco_7), where the incremental global route detoured the
  touched nets and the extracted result (-892.6 ps at SS) was not used.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the pin order table, the sign-off bench, the four-state check, the core reset sweep, coverage, mutants, the flow through CI's global placement with the floorplan check, and the early sign-off run on that placement |
| `make bench` | `signoff run --only lock,design,bench` |
| `make reset-sweep` | the gate-level core reset sweep of `alf_regs` (`scripts/reset_sweep.sh`, about two minutes) |
| `make place-timing` | synthesis, global placement, repair and legalization, and the placed timing report |
| `make check-place`, `make check-floorplan` | CI's global placement, which leaves out the timing-driven passes, and the floorplan, scan and SLVT targets on it |
| `make cts`, `make global-route`, `make route` | clock tree, global route with repairs, detailed route |
| `make eco` | the metal ECO on the extracted routed database (`flow/eco_metal.tcl`): electrical repair, legalization of the new cells alone and a detailed route from the kept wires; with `FLOW_ECO_TIMING_REPAIR=1` also hold and setup repair, and with `FLOW_ECO_FULL_REROUTE=1` a route from the guides alone |
| `make swap` | threshold flavours on the extracted database, which keep every wire: each clock tree balanced from the root down, the SRAM clock leads, then SLVT swaps on the paths that miss setup |
| `make final`, `make gds` | fill and extraction of the repaired database, GDS |
| `make layout-picture` | `build/flow/layout.png` from the routed database: the macros outlined and named, and the standard cells shaded by unit with a legend. A cell whose name lacks the hierarchy takes the unit of the cells it drives |
| `make views` | hand-off views in `build/flow/views`: GDS, abstract LEF, a timing model for SS, TT and FF, the routed netlist with scan, SPEF for the slow and fast corners and the SDC of each mode, then `make check-views` |
| `make write-views`, `make check-views` | the views alone, from the routed database in the build folder, and the check of the views against the RTL ports, the floorplan's pin edges, layers and order, the port budgets and the withdrawn macro (`scripts/check_views.py`) |
| `make signoff` | every result from a clean checkout to GDS and views, then the own checks (clock budget, floorplan and scan on the routed database, scan shift, four-state, core reset sweep) and the whole `signoff run` with `--record` |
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
