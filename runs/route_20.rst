Partial blockages over the SRAM channels (route_20)
===================================================

release_3's layout picture shows the two luma lanes in the six 24 um
channels between the SRAMs of the macro row, 60 to 140 um above the window
that feeds their first stage, and the worst paths at SS of release_3 and
route_19 carry 150 to 250 ps of wire and buffering between the window and
the lanes and the classifier (route_19: ``luma_center[3]`` through seven
buffers to ``g_luma[0].u_luma_lane.u_sum.stage1_pair_sum[81]``, whose last
net alone takes 150 ps). The channels' mouths also held most of release_3's
140 congested edges.

route_20 adds a partial blockage of 20% over each channel to the global
placement (``flow/global_place.tcl``), beside the two existing 40% ones,
and removes them after it, as the others are. Everything else is main at
1dbde7a. The run started from release_3's synthesis (same RTL, d906573)
and ran floorplan, grid, global placement, placement, tree and global
route at 6 threads, with the blockage density passed by an environment
variable that the committed script replaces by the constant 20.

.. list-table::
   :header-rows: 1

   * - Step (SS setup WNS in ps, TNS in ns)
     - release_3 (and 1dbde7a to this step, the same)
     - route_20
   * - Global placement: routing overflow, overflowed tiles
     - 640.6, 5.96%
     - 174.6, 1.91%
   * - Placement, before and after setup repair (ideal clocks)
     - -185.1, -35.7; -17.2, -0.5
     - -186.2, -42.7; -39.5, -5.2
   * - Tree stage: after the tree, after balancing, after repair
     - -167.6, -186.0, -61.5 (-12.3)
     - -121.1, -104.7, -95.8 (-20.0)
   * - First global route
     - -179.6, -53.5; 174 overflow
     - -142.3, -36.7; 0 overflow
   * - After setup repair and the fresh route
     - -199.4, -39.3
     - -131.0, -45.0
   * - End of the global route stage
     - -201.9, -42.7; hold at FF -33.4; 140 congested edges
     - -112.4, -27.4; hold at FF +6.4; 3 congested edges
   * - Cells, flavours at the end of the stage
     - 134,336
     - 135,017; LVT 77.7%, RVT 7.2%, SLVT 15.2%

The global placement puts the lanes east of the window instead of in the
channels, where line store, coefficient and register logic remain at low
density. The estimate at placement reads worse than release_3's (the input
register ``u_stripe.beat_data`` leads at the tree stage, from ``in_valid``
through its enable's fan-out), but the global route, which release_3 lost
about 120 ps to against the tree stage, loses little here: the stage ends
90 ps better in WNS and 15 ns in TNS, hold at FF is met on the estimate,
and only 3 edges are left over capacity.

Not run on route_20: detailed route, extraction and sign-off. The change is
on main with this record, and the next clean ``make signoff`` carries it.
