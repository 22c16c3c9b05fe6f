# vvc_alf

`vvc_alf` is the VVC adaptive loop filter and cross-component filter unit of a
4K120 TV decoder. It takes deblocked, SAO-filtered 10-bit 4:2:0 video as one
4x4 luma block with its 2x2 Cb and Cr per 272-bit beat, filters it with the
ALF of ITU-T H.266 (25 classes, 7x7 luma and 5x5 chroma clipped diamonds) and
adds the CC-ALF correction, and returns each block on the same link. It is one
flat block on ASAP7 at 1.0 GHz with 15 SRAM macros, an AHB-Lite slave on a
400 MHz fabric clock for coefficients and configuration, and full scan.

![placed layout](runs/place_5.png)

## Targets and results

Figures come from the runs named, recorded in runs/ with their commits. The
design is not signed off: the whole `signoff run` has not been made, because
no routed database exists yet.

| target | specification | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | setup WNS -104 ps at placement | place_5 |
| throughput | one block per 8 cycles | 8.000 cycles per block in steady state | bench_1, run `workload` |
| latency without stalls | at most 28 cycles | 28, and 44 including waits | bench_1, run `workload` |
| bench | bit-exact and cycle-exact | 12 of 12 runs pass | bench_1 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | bench_1, repeated on 8555ff2 |
| coverage | 90% of lines and branches | 99.0% of lines, 98.9% of branches | coverage run on 8555ff2 |
| cells | about 50,000 planned | 100,457 synthesized, 113,368 placed | place_2, place_5 |
| utilization at start | 53% | 53.0% | place_5 |
| outline | about 2:1, long side west to east | 349.7 x 177.1 um die | place_5 |
| SLVT share | at most 25% of cells | 14.7% | place_5 |
| static IR drop | at most 3% per rail | not measured | |
| routing | signals M1 to M7, power M8 and M9 | global route overflows | cts_1 |

## Status

Closed:
- Interface specification, filter arithmetic, floorplan and budgets, and the
  design review table (`doc/`), the reference model (`model/`) and the bench
  cases (`tests/cases/`, written by `tests/gen_cases.py`).
- Full RTL at size with two luma lanes. The top-level bench passes all twelve
  runs under `signoff run --only lock,design,bench`. Coverage passes, and the
  mutant check passes with seven survivors, listed in runs/bench_1.rst as
  weaknesses of the bench.
- The four-state reset check (`scripts/fourstate.sh`) finds no unknown
  control output after reset, and fails when no reset is applied.
- Constraints for the `func` and `shift` modes, ORFS synthesis at the slow
  corner without the withdrawn 256x256 macro, and the team's floorplan, power
  grid and placement stages with eight scan chains. `signoff run --early` on
  the placed database passes, and `scripts/check_floorplan.tcl` holds it to the
  floorplan targets.
- The scan shift simulation (`scripts/scan_shift.sh`) passes a pattern through
  all eight chains of the placed netlist and fails on a broken chain (scan_1).

Open (also in signoff/pending):
- Setup at placement misses by 104 ps (place_5, the current commit's RTL).
  The lane sums' second stage, the window context and the classifier's first
  stage are the worst groups. A second round of RTL changes to the classifier
  and lanes made it worse (place_4) and was taken back.
- The design is about twice the planned size, and global routing overflows
  in the dense west half of the logic band (cts_1). Placement density, the
  unbuffered scan enable and the size of the clock-gated groups come next.
- Routing, GDS, the scan shift on a routed netlist and the whole sign-off
  run have not been made. Static IR drop has not been measured.
- The design is flat, so flat timing across a hierarchy does not apply.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the sign-off bench, the four-state check, coverage, mutants, the flow through placement with the floorplan check, and the early sign-off run (about an hour) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place-timing` | synthesis through placement and the placed timing report |
| `make check-floorplan` | floorplan targets on the placed database |
| `make cases` | regenerates `tests/cases/` from the model |
| `make cts`, `make route` | clock tree and routing stages on the placed database |
| `make scan-shift` | the scan shift simulation on the placed netlist |

## Tools

The project needs the machine's EDA set: OpenROAD and OpenSTA, Yosys with
slang, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off. `.ci/run` installs what is missing from the
package registries.
