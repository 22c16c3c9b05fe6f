Clean run of make signoff at f8dbe7c (release_1)
================================================

release_1 is ``make signoff`` from a clean checkout of f8dbe7c, with its
build folder empty, on the machine's 15 cores (8 threads a stage, 14 for the
detailed route). It was meant as the run of release 1.0. It stopped at the
global route stage after 2 hours 20 minutes::

   global route: 183 congested edges, listed in build/flow/reports/6_congestion.rpt
   Error: global_route.tcl, 90 global route leaves overflow, with 183 congested edges listed in build/flow/reports/6_congestion.rpt
   make: *** [flow/route.mk:13: global-route] Error 1

The stage stopped on any overflow unless ``FLOW_ALLOW_OVERFLOW`` was set in
the environment, as it was by hand for route_9, whose 215 congested edges
the detailed router then cleared (route_10). A clean ``make signoff`` could
therefore not pass the stage. Since 694bc4f the stage stops above 250
congested edges (``FLOW_OVERFLOW_LIMIT``, which is in the stage's hash).

Up to the tree stage the run gave the same reports as cts_16. The global
route stage, with the same scripts and thread count, did not give route_9's
figures:

.. list-table::
   :header-rows: 1

   * - Global route stage
     - route_9
     - release_1
   * - First global route, setup WNS at SS (ps)
     - -280.0
     - -271.1
   * - After setup repair and the fresh route (ps)
     - -206.7
     - -165.7
   * - After hold repair, setup WNS at SS (ps)
     - -234.9
     - -282.9
   * - After hold repair, setup TNS (ns)
     - -120.5
     - -119.7
   * - Hold WNS at FF (ps)
     - -23.5
     - -4.4
   * - Congested edges
     - 215
     - 183

The databases of synthesis, floorplan, power grid and global placement are
byte for byte those of route_9's build, but the placement stage's database is
not, with the same scripts, input database and thread count, and nor are the
later ones. The tree stage's timing report came out the same. The cause of
the difference in the placement stage was not looked into. Hold repair at
global route cost 117 ps of setup WNS in release_1 against 28 ps in route_9.

Not run: detailed route, the repair and final stages, the views, the own
checks on the routed database, ``signoff run`` and ``signoff run
--release``. Release 1.0 has therefore not been made.
