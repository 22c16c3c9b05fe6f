# vvc_alf

`vvc_alf` is the VVC adaptive loop filter and cross-component filter unit of a
4K120 TV decoder. It takes deblocked, SAO-filtered 10-bit 4:2:0 video as one
4x4 luma block with its 2x2 Cb and Cr per 272-bit beat, filters it with the
ALF of ITU-T H.266 (25 classes, 7x7 luma and 5x5 chroma clipped diamonds) and
adds the CC-ALF correction, and returns each block on the same link. It is one
flat block on ASAP7 at 1.0 GHz with 15 SRAM macros, an AHB-Lite slave on a
400 MHz fabric clock for coefficients and configuration, and full scan.

![placed layout](runs/place_3.png)

## Targets and results

Figures come from the runs named, on the commit given in runs/runs.rst.

| target | specification | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | setup WNS -271 ps at placement | place_2 |
| throughput | one block per 8 cycles | 8.000 cycles per block in steady state | bench_1, run `workload` |
| latency without stalls | at most 28 cycles | 28, and 44 including waits | bench_1, run `workload` |
| bench | bit-exact and cycle-exact | 12 of 12 runs pass | bench_1 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | bench_1 |
| cells | about 50,000 planned, ceiling 100,000 | 100,457 synthesized, 121,972 placed | place_2 |
| utilization at start | 53% | 53.0% | place_2 |
| outline | about 2:1, long side west to east | 349.7 x 177.1 um die | place_2 |
| SLVT share | at most 25% of cells | 11.7% | place_2 |
| static IR drop | at most 3% per rail | not measured yet | |
| routing layers | signals M1 to M7, power M8 and M9 | set in the flow, not routed yet | |

## Status

Closed:
- Interface specification, filter arithmetic and design review table
  (`doc/`), reference model (`model/`) and bench cases (`tests/cases/`).
- Full RTL at size with two luma lanes. The top-level bench passes all twelve
  runs under `signoff run --only lock,design,bench`, and the mutant check
  passes with seven survivors, listed in runs/bench_1.rst.
- The four-state reset check (`scripts/fourstate.sh`) finds no unknown
  control output after reset.
- Constraints for the `func` and `shift` modes, ORFS synthesis at the slow
  corner, and the team's floorplan, power-grid and placement stages.

Open:
- Setup timing at placement misses by 271 ps. RTL fixes for the three worst
  path groups are the next step.
- The design is about twice the planned size.
- Clock tree, routing, GDS and the whole sign-off run have not been done.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the sign-off bench, mutants, the flow through placement, the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place-timing` | synthesis through placement and the placed timing report |
| `make check-floorplan` | floorplan targets on the placed database |
| `make cases` | regenerates `tests/cases/` from the model |

## Tools

The project needs the machine's EDA set: OpenROAD and OpenSTA, Yosys with
slang, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off. `.ci/run` installs what is missing from the
package registries.
