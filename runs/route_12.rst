Fresh global route after hold repair (route_12, route_13)
=========================================================

In release_1 and route_11 the global route stage lost 117 and 100 ps of
setup WNS between its fresh route after setup repair and its end. In
between, hold repair inserted its buffers and the stage routed them
incrementally, with the detours round the congestion that the fresh route
after setup repair had been added to remove (route_8). The hold repair
itself keeps setup slack, so the loss pointed at the incremental route.
The stage now legalizes the hold repair's cells and routes the whole block
afresh with five congestion iterations.

Both runs started from empty build folders, side by side at eight threads,
on this fix. route_12 is the frozen RTL (423a012, as on main), route_13 the
input register ahead of the ring context (b9fea14, on a branch, not
merged). route_13 took 64 minutes from synthesis to the end of the global
route stage, and route_12 stopped there two minutes earlier::

   route_12: Error: global_route.tcl, 93 global route leaves 271 congested edges, more than 250
   route_13: global route: 69 congested edges (at most 250)

.. list-table::
   :header-rows: 1

   * - Global route stage, slow corner
     - release_1
     - route_12
     - route_11
     - route_13
   * - RTL
     - 423a012
     - 423a012
     - b9fea14
     - b9fea14
   * - First route, WNS (ps)
     - -271.1
     - -238.6
     - -149.2
     - -129.4
   * - After setup repair and the fresh route, WNS (ps) and TNS (ns)
     - -165.7, -89.3
     - -195.2, -70.4
     - -110.1, -30.3
     - -122.0, -30.2
   * - End of stage, WNS (ps) and TNS (ns)
     - -282.9, -119.7
     - -192.5, -69.9
     - -210.5, -51.5
     - -147.7, -49.7
   * - Hold WNS at FF at the end (ps)
     - -4.4
     - -28.6
     - -20.3
     - -25.7
   * - Congested edges
     - 183
     - 271
     - 75
     - 69

The fresh route removed the loss on the frozen RTL (+2.7 ps) and cut it to
25.7 ps on b9fea14. It did not improve the hold figures. The hold repair
found 243 endpoints in route_12 and 174 in route_13, led by scan inputs of
the ring's registers, and mostly resized cells (18 and 14, with 10 buffers
in route_13), ending on the margin warning::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The placement stage again did not repeat release_1's database, so the
figures before hold repair differ between release_1 and route_12 by more
than the change. The frozen RTL's global route now ends above the stage's
limit of 250 congested edges, which was set from the 215 that route_10's
detailed router cleared. A clean ``make signoff`` of the frozen RTL
therefore stops at this stage, as release_1 did. route_13 ends with 69 edges
and 49.7 ns of TNS, the best global route of the block so far.

Mutants on b9fea14, ``signoff run --only mutants`` in route_13's build::

   PASS  mutants      2 of 2 items passed, 152 s
   90 % (at least 85), 27 of 30 caught
   80 % (at least 70), 16 of 20 caught

The frozen RTL gives 90.0% and 85.0% (bench_4). The extra control survivor
is the ring's read enable (``alf_ring.sv`` line 170, stuck at 1), and the
engine queue's age limit and the line store's ``near_valid`` also survive.
These need better tests before b9fea14 can replace the frozen RTL.

Not run: the detailed route of either database, the tree stage's clock
report, and the bench case for the ring's extra-row path that bench_5 lists
as unexercised.
