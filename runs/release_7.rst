Clock tree balanced on the routed design, slew repaired by a metal ECO (release_7)
===================================================================================

release_7 is ``make signoff`` of fc1ffc0 (RTL of c57d1d2) on release_6's
build folder. The stages through the detailed route kept release_6's
results, because their hash inputs are unchanged, and the new ``eco`` and
``swap`` stages, the finishing stage and every check ran again. The stages
were pinned at 7 threads and the routes at 14.

Cause of the clock misses
-------------------------

On release_6's routed and extracted database the core clock's registers
fell into two groups at the slow corner, split at the first level of the
tree (``scripts/clock_report.tcl`` arrivals, grouped by the tree cells
above each register)::

   subtree                      registers  mean   min    max (ps)
   clkbuf_1_0 / clkbuf_2_0_0      4,993     450    368    486
   clkbuf_1_0 / clkbuf_2_1_0      2,116     431    352    455
   clkbuf_1_1 / clkbuf_2_2_0      3,748     397    381    417
   clkbuf_1_1 / clkbuf_2_3_0      2,021     409    308    440

The tree stage had balanced the leaf branches to within 49 ps on
placement estimates (branch means 436.1 to 485.0 ps). The global route
stage's setup repair then changed threshold flavours on 1,741 cells
(``RSZ-0051 Resized 1828 instances: 87 up, 0 up match, 0 down, 1741 VT``),
15 of them in the clock tree: the root buffer, the east trunk
(``clkbuf_1_1_0``, ``clkbuf_1_1_1``, ``clkbuf_2_2_0``, ``clkbuf_3_4_0``,
``clkbuf_4_8``), three east leaf buffers and four balance buffers went to
SLVT, and no cell of the west half. ``5_cts.odb`` has all 15 in LVT and
``6_global.odb`` in SLVT. The east half therefore saw the edge about 45 ps
before the west half, where the input register, the ring and the line
store's registers sit. That split gives the register skew (121.0 ps), the
setup and hold skew between connected registers that cross it, and the
port-register skew of the input register (``u_stripe.beat_data[219]`` late,
against a mean pulled early by the east half). Putting the 15 cells back to
LVT alone, on the same extracted parasitics, took the slow corner from
-41.2 ps and -1.40 ns to -12.4 ps and -0.06 ns, and the register skew to
108.8 ps, but the insertion rose to 497.4 ps with the root back in LVT.

The tree stage's balance was calibrated on placement estimates, so the
fix balances the whole tree again on the extracted parasitics, by
threshold flavour alone (new stage ``make swap``, ``flow/swap.tcl`` with
``flow/clock_flavours.tcl``), which keeps every footprint and wire.

Cause of the slew misses
------------------------

The 138 pins over the limit at SS sat on eight nets, five of them driven by
the placement stage's repair buffers with 35 to 102 loads in boxes of
about 20 by 12 to 41 by 18 um, two long nets (97 by 77 and 120 by 25 um)
on BUFx5, and one register output over 49 um. The global route stage
repaired them to the limit with a 20% margin on the global route's wire
estimate, and their routed wires came out slower. The count of pins follows
the loads of those few nets (46 of 49 on ``net23737``), so it moves a lot
between layouts with the same cause. No stage repaired slew on the routed
wires, because the metal ECO was off by default. The ``eco`` stage now runs
it whenever the extracted routed design has a slew or capacitance
violation, with the electrical repair alone and a 10% margin.

The run
-------

The ``eco`` stage found 162 pins over the limit in the flow's own timing.
The electrical repair inserted 21 buffers on 22 nets
(``RSZ-0038 Inserted 21 buffers in 22 nets``), and 42 nets lost their
wires. The first detailed route from the kept wires stopped at 30% of its
first pass::

   [ERROR DRT-1231] Pin u_stripe.u_ring.g_context\[1\].middle\[22\]$_DFF_P_/SE does not have access point

Restarted in the same session, as the stage then did, the router kept the
310 violations of the stopped pass through all 64 iterations, and again
after their 156 nets had lost their wires. The stage was stopped, and each
route now runs in a session of its own (``flow/eco_route.tcl``). The second
session started without the stopped pass's state and ended clean in
19:36 at 14 threads::

   [INFO DRT-0199]   Number of violations = 1074.
   [INFO DRT-0199]   Number of violations = 121.
   [INFO DRT-0199]   Number of violations = 38.
   ...
   [INFO DRT-0199]   Number of violations = 0.

After the route, 45 pins were still over the limit, all on ``net23737``
(``place23745``, BUFx8, 49 loads). The repair ran without wire parasitics
(``EST-0027 no estimated parasitics. Using wire load models.``), so it
saw the load capacitance of each net but not its wire, and the 22 nets that
it did repair were those whose loads alone broke the 10% margin. The slew
on ``net23737`` comes from its wire. Estimating the repaired design's wires
from the incremental global route ahead of the repair is the next attempt.

The ``swap`` stage then balanced the trees and swapped the critical paths
(flow timing on the extracted parasitics)::

   routed and extracted
   slow  setup worst slack    -76.5 ps
   fast  hold  worst slack     -0.4 ps
   clock tree flavours balanced
   slow  setup worst slack    -38.5 ps
   fast  hold  worst slack      0.3 ps
   critical paths swapped
   slow  setup worst slack     -7.9 ps
   fast  hold  worst slack      0.3 ps
   tns max -9.92

On the core clock, 33, 40, 95, 41, 178 and 68 tree cells moved in the six
rounds of steps of 25, 18 and 12 ps, two leaf cells for connected
registers and nine SRAM branch cells. The two SRAM pins still outside their
lead (``g_chroma[1]`` and ``g_luma_group[0].u_luma_ls2``) hang on branches
two cells below the east trunk, and both branch cells are already RVT, the
slowest flavour, so a further delay needs a cell and a route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_6
     - release_7
     - Limit
   * - Setup at SS (sign-off)
     - -41.2 ps, 121 endpoints, -1.40 ns
     - -7.9 ps, 3 endpoints, -0.010 ns
     - 0
   * - Hold at FF, TT, SS (sign-off)
     - +2.7, +14.3, +15.9 ps
     - +0.3, +8.7, +11.9 ps
     - 0
   * - Port-register skew on core_clk, SS (sign-off)
     - 51.2 ps, 2 of 672 over
     - 18.1 ps (19.0 at FF), none over
     - 50 ps
   * - Pins over the slew limit at SS, TT, FF (sign-off)
     - 138, 124, 158 on eight nets, worst 0.427 ns
     - 45, 43, 44 on one net, worst 0.427 ns
     - 0
   * - core_clk insertion at SS
     - 486.5 ps
     - 457.2 ps
     - 450 ps
   * - core_clk register skew at SS
     - 121.0 ps
     - 55.6 ps
     - 80 ps
   * - Setup skew between connected registers
     - 78.3 ps
     - 36.9 ps
     - 40 ps
   * - Hold skew between connected registers
     - 45.6 ps
     - 30.2 ps
     - 40 ps
   * - fabric_clk insertion and register skew
     - 334.7 and 65.4 ps
     - 310.0 and 40.9 ps
     - 450 and 80 ps
   * - SRAM clock pins outside 25 to 55 ps at FF
     - 3 of 18, up to 72.2 ps
     - 2 of 18, up to 62.8 ps
     - none
   * - Clock-pin slew at TT (sign-off)
     - 37.6 ps
     - 35.7 ps
     - 60 ps
   * - ``in_valid`` to its first register at SS (views check)
     - 432.8 ps
     - 435.7 ps
     - 570 ps
   * - Placed cells (flow count, taps and fill aside)
     - 127,315
     - 127,336
     - none
   * - SLVT share
     - 15.1%
     - 15.0%
     - 25%
   * - IR drop, worst rail
     - 1.89%
     - 1.89%
     - 3%

The stages of ``make signoff`` after the GDS (views and their check, the
clock report, the floorplan and scan checks on the routed database, the
scan shift simulation, the four-state check, the core reset sweep and
``signoff run --record``) ran side by side on that build's database, not
one after another. The sign-off command ended on SIGNOFF FAIL: slack and
electrical open as listed, and clocks failed only on the pending row for
port skew, which no longer fails and is removed. Routing, DRC, LVS, IR,
power, bench, coverage, mutants, equivalence, crossings and gate-level
simulation pass. Own checks: views PASS, floorplan PASS, scan shift PASS,
four-state PASS, reset sweep PASS, clock report FAIL on the insertion and
two SRAM leads.

Misses
------

- Slew on ``net23737``, for the reason above.
- Two SRAM clock leads, for the reason above; release_4 had four outside,
  up to 64.9 ps.
- ``core_clk`` insertion at 457.2 ps against 450 ps. The balance moves
  cells towards the median arrival and does not aim at the insertion; the
  west trunk (``clkbuf_1_0_0``, ``clkbuf_1_0_1``) stays LVT, so moving the
  whole tree earlier is left.
- Setup at SS, 3 endpoints from the window to the classifier's first stage.
- Hold at FF fell from +2.7 to +0.3 ps. The worst hold path is now the scan
  hop from ``u_stripe.u_ring.g_extra[0].row_written[27]`` to
  ``row_written[92]``, QN straight to SI, whose capture clock arrives
  38.4 ps after its launch at FF, because the balance took
  ``clkbuf_3_0_0_core_clk`` to SLVT and the capture side runs through
  ``clkbuf_3_1_0_core_clk``. The connected-register pass stops at 36 ps of
  skew and does not weigh hold slack.
- The global route stage's setup repair still moves tree cells to SLVT;
  the ``swap`` stage balances whatever flavours the tree arrives with.
- The metal ECO adds 21 cells, so the placed count rises by 21.
