Release 1.2: clean make signoff at 7e99e4b (release_4)
======================================================

release_4 is ``make signoff`` from a clean checkout of 7e99e4b, with an
empty build folder (8 threads a stage, 14 for the detailed route). Against
release 1.1 it carries the global route stage's repair margins (route_19)
and the partial blockages over the six SRAM channels during global
placement (route_20), on the same RTL (d906573). Up to the global route
stage it repeats route_20 exactly. A trial (route_21) ran beside it at 6
threads during the global placement, placement, tree and global route
stages, so those stage times are longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (h:mm after the start)
     - Slow corner setup WNS (ps), TNS (ns)
     - Hold WNS at FF (ps)
   * - Synthesis (110,622 cells), floorplan, grid
     - 0:13
     - not timed
     - not timed
   * - Placement, after setup repair (ideal clocks)
     - 1:08
     - -39.5, -5.2
     - not judged
   * - Clock tree, after its repair
     - 1:41
     - -95.8, -20.0
     - +14.1
   * - Global route, end (3 congested edges)
     - 2:57
     - -112.4, -27.4
     - +6.4
   * - Detailed route (0 violations, 1 h 17 min, peak 27.0 GB)
     - 4:24
     - -102.4, -37.5 extracted
     - -3.4
   * - Flavour swaps on the routed database
     - 4:32
     - -102.4, -23.2
     - -3.4
   * - GDS, views, own checks
     - 5:03
     - as above
     - as above

The flavour swaps took SLVT from 15.2% to 16.0% of 135,017 cells (LVT
76.9%, RVT 7.2%). The routed and extracted design reads 10 ps better than
the global route's estimate, where release_3 lost 55 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check (SS unless named)
     - release_3
     - release_4
   * - Setup, func at SS
     - -222.8 ps, 640 endpoints, -34.3 ns
     - -109.1 ps, 544 endpoints, -25.1 ns
   * - Hold at TT, both modes
     - -2.4 ps, 5 endpoints
     - met
   * - Hold at FF, both modes
     - -13.2 ps, 22 endpoints
     - -3.45 ps, 7 endpoints
   * - Slew pins over the limit (SS, TT, FF)
     - 997, 606, 638
     - 39, 15, 13
   * - Capacitance pins over the limit
     - 2
     - 0
   * - core_clk insertion, register skew at SS
     - 517.4, 85.7 ps
     - 505.7, 99.9 ps
   * - Setup and hold skew between connected registers
     - 58.8, 53.7 ps
     - 74.1, 38.0 ps
   * - SRAM clock pins outside their lead at FF
     - 6 of 18
     - 4 of 18
   * - Input stream in the slow timing model (570 ps)
     - 518.4 ps
     - 577.9 ps (``in_valid``)

The worst setup path is ``in_valid`` to ``u_stripe.beat_data[159]``:
``in_valid`` selects the data of all 272 input register bits, and the
placement puts that register beside the window, about 150 um from the west
pins. The same path fails the views check's input budget by 7.9 ps. The
classifier's and the luma lanes' first stages no longer lead. Hold at FF
misses on seven scan paths inside the AHB-Lite slave by at most 3.45 ps.
Setup at TT and FF, hold at SS and TT, capacitance, DRC (130 of 648
windows drawn by the command), LVS, IR drop, the power grid, bench,
coverage, mutants, equivalence, gate-level simulation and crossings pass.
Routing (0 violations, 0 opens) and the clocks check pass: core_clk
port-register skew 33.9 ps at SS (50 ps), clock-pin slew 47.6 ps at TT (60
ps). IR drop is 1.90% on VDD and 1.86% on VSS at 123.1 mW. The command took
about 47 minutes and ended::

   SIGNOFF FAIL vvc_alf (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It also asked to remove the pending rows for hold at TT and for
capacitance, under which nothing fails; the commit that records this run
removes them.

Own checks: VIEWS FAIL (1, the input budget above), CLOCK FAIL (7: core_clk
insertion and register skew, setup skew between connected registers, and
four SRAM leads), FLOORPLAN PASS, SCAN PASS (2,126 shift cycles on each
clock), FOURSTATE PASS.

Not run: ``signoff run --release`` on this build.
