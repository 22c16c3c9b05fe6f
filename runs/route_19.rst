Repair margins at global route, routed and signed off in part (route_19)
========================================================================

release_3 reached sign-off with 997 pins over the slew limit at SS and 2
over the capacitance limit, all on signal nets that the global route
stage's electrical repair had met on its estimate, and with hold at FF
-13.2 ps on 22 endpoints. Its global route stage repaired hold to +10.8 ps
against a margin of 15 ps and stopped on RSZ-0064, after which the fresh
global route read -33.4 ps at FF: the fresh route takes back about 40 ps
of the repair.

route_19 reruns release_3's global route stage and everything after it from
release_3's tree database (``5_cts.odb``, the same scripts otherwise, d2907d2)
with two changes in ``flow/global_route.tcl``:

- ``repair_design -slew_margin 20 -cap_margin 20``, so that the repair
  leaves room for routed wires that are slower than the estimate;
- ``repair_timing -hold -hold_margin 25`` in place of 15 ps.

The stages ran by hand at the flow's thread counts (8 for the global route,
14 for the detailed route and the repair), followed by the finishing stage
and ``signoff run --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Step (SS setup WNS in ps, TNS in ns; hold at FF in ps)
     - release_3
     - route_19
   * - Electrical repair at global route
     - 124 slew and 1 capacitance misses, 179 buffers on 117 nets
     - 414 and 12 with the margins, 581 buffers on 357 nets
   * - After setup repair and the fresh route
     - -199.4, -39.3; -8.8
     - -197.1, -41.3; -18.2
   * - Hold repair
     - 168 endpoints, +10.8 ps against 15 (RSZ-0064)
     - 2,342 endpoints, +6.8 ps against 25 (RSZ-0064)
   * - End of the global route stage
     - -201.9, -42.7; -33.4; 140 congested edges
     - -205.8, -37.5; -32.0; 239 congested edges
   * - Cells
     - 134,336
     - 136,837
   * - Detailed route
     - 9 iterations, 45 minutes, 0 violations
     - 9 iterations, 37 minutes, 0 violations
   * - Routed and extracted
     - -256.5, -57.7; -13.2
     - -220.0, -48.0; -2.4
   * - After the flavour swaps
     - -222.8, -31.5; -13.2 (SLVT 16.8%)
     - -211.7, -26.0; -2.4 (SLVT 16.5%)

The sign-off command on both databases:

.. list-table::
   :header-rows: 1

   * - Item
     - release_3
     - route_19
   * - Setup, func, SS
     - -222.8 ps, 640 endpoints, -34.31 ns
     - -211.7 ps, 660 endpoints, -30.31 ns
   * - Setup, func, TT and FF
     - +9.1 and +125.4 ps
     - +42.9 and +104.3 ps
   * - Hold, SS, TT and FF (both modes)
     - +13.1, -2.4 (5 endpoints), -13.2 ps (22)
     - +21.7, +6.9, -2.4 ps (3)
   * - Slew, pins over at SS, TT and FF (func)
     - 997, 606, 638; worst 0.709 ns
     - 205, 139, 154; worst 0.615 ns
   * - Capacitance, pins over
     - 2, worst 25.97 fF
     - 1, ``hold46069/Y`` at 26.43 fF
   * - Port skew on core_clk at SS, clock-pin slew at TT
     - 39.4 ps, 45.1 ps
     - 44.5 ps, 46.2 ps

Both changes gain: slew misses fall to a fifth, hold at TT is met and at FF
falls from 22 endpoints to 3 (``g_luma[1].u_luma_lane.u_sum.stage1_one[4]``
to the scan input of ``u_stripe.u_window.class_window[891]``), and the
worst setup and TNS at SS are a little better. The worst setup path is now the luma lanes' first stage
(``u_stripe.u_window.luma_center[3]`` to
``g_luma[0].u_luma_lane.u_sum.stage1_pair_sum[81]``), from the window to
the lanes; the classifier's first stage was not read on this database. The one capacitance miss is a
hold buffer that the margin did not reach. The hold repair at a margin of
25 ps found 14 times as many endpoints as at 15 and also stopped on the
margin warning, and the fresh route after it again read about -32 ps at FF,
yet the routed database reads -2.4 ps: the stage's last estimate is
pessimistic for hold by about 30 ps here.

Both changes are on main with this record. The run used the pending rows
of d2907d2, so the command also failed on rows for setup and hold at TT and
for the clocks items, under which nothing failed. Not run on route_19's
database: routing, DRC, LVS, power, IR drop, the views and the own checks.
They ran on release_3, which has the same RTL, floorplan, grid and tree.
