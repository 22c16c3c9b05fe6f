Layout of the repaired RTL (release_5)
======================================

release_5 is ``make signoff`` from a clean checkout of 52af52b, the RTL
repairs of the AHB-Lite slave's core reset view, the engine queue and
``out_data``, with an empty build folder (8 threads a stage, 14 for the
detailed route). The checkout was moved to 323aa9c after synthesis, which
changes only the bench, its cases and the documents, so that the sign-off
command runs the bench of that commit. The flow scripts and constraints are
those of release_4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (h:mm after the start)
     - Slow corner setup WNS (ps), TNS (ns)
     - Hold WNS at FF (ps)
   * - Synthesis, floorplan, grid
     - 0:11
     - not timed
     - not timed
   * - Global placement
     - 0:42
     - not timed
     - not timed
   * - Placement, after setup repair (ideal clocks)
     - 1:05
     - -49.1
     - not judged
   * - Clock tree, after its repair
     - 1:34
     - -110.9, -1.4
     - +15.0
   * - Global route, first route
     - 
     - -223.7, -108.0
     - -16.6
   * - Global route, setup repaired and routed afresh
     - 
     - -174.3, -42.0
     - -22.0
   * - Global route, end (299 congested edges)
     - 3:26
     - -157.2, -38.2
     - +8.6

Against release_4 (-112.4 ps and -27.4 ns with 3 congested edges at the end
of the global route stage) the layout is 45 ps and 11 ns worse, and the
global route leaves 299 congested edges (limit 400), 91 of the 159
overflowing edges of the first route on M4 and 37 on M2::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1348303        737903           54.73%             2 /  0 / 37
   M4             1338916        694399           51.86%             5 /  0 / 91
   M6             1166123        554980           47.59%             2 /  0 / 31
   Total          8304262       3081511           37.11%             9 /  0 / 159

Cause
-----

The RTL change is small (the engine queue shrinks from eight entries with
age counters to four, the slave's view of the core reset becomes a reset
synchronizer, and the core's request gate gains a two-bit count), but the
global placement arranged the units differently from release_4. The luma
lanes moved from the east end to the west half, the ring to the south-west,
and the window and classifier to the middle and south-east (picture
below). The global placement's routability passes ended at 355 of total
routing overflow, against 175 in release_4. The setup repair at global route
ended on the lanes' first adder stage (``g_luma[0].u_luma_lane.u_sum``)
before the block was routed afresh. This repeats route_21, where another
small netlist change moved the units and did not route: the floorplan does
not hold the units' positions, so a netlist change can undo the placement
that earlier runs were closed on.

.. image:: release_5.png

The picture is the database at the end of the global route stage, cells
shaded by unit.

Hold repair at global route ran about 2,000 iterations with its worst
endpoint stuck at -1.479 ps (a scan input in the ring's context,
``u_stripe.u_ring.g_context[1].middle[203]``) while it buffered the other
endpoints to the 25 ps margin. The stage took 1 h 52 min, against 1 h 16 min
in release_4.

Stopped
-------

The detailed route started at 3:26. Its first iteration (the router's 0th)
ended on 107,788 violations, its second on 41,346 and its third on 37,636,
about 30 minutes each, where release_4's whole detailed route took 1 h 17
min. The run was stopped at 5:07, in the fourth iteration, because it could
not reach the end and the sign-off command within the session. The routed
timing, the flavour swaps, the GDS, the views, the own checks and the
sign-off command did not run, so the repaired RTL has no sign-off figures
yet and release_4's remain the last.
