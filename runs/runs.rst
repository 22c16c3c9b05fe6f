Runs
====

Each row is one run of the flow on the commit named. Slack is at the slow
corner with the 5% derates, 10% on the SRAM macros, and the clock
uncertainty. Before the clock tree the clocks are ideal, so hold figures are
only indicative.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place_1
     - before 6558ec9
     - detailed placement
     - -314
     - -395.2
     - -15.6
     - not routed
     - not routed
     - 32,845 (design area)
   * - place_2
     - 6558ec9
     - detailed placement
     - -271
     - -386.5
     - -15.2
     - not routed
     - not routed
     - 33,879 (design area)
   * - place_3
     - eaadeea
     - detailed placement
     - -218
     - -59.4
     - -15.8
     - not routed
     - not routed
     - 33,388 (design area)
   * - place_4
     - feb97c0
     - detailed placement
     - -316
     - -136.6
     - -15.5
     - not routed
     - not routed
     - 34,464 (design area)
   * - place_5
     - 8555ff2
     - detailed placement
     - -104
     - -29.9
     - -15.7
     - not routed
     - not routed
     - 33,208 (design area)
   * - c1 (route_0)
     - 8555ff2 RTL, paired floorplan
     - global route, tree
     - -170 (global route estimate)
     - not measured
     - -136.6 after the tree
     - 8,794
     - not routed
     - not measured
   * - place_6
     - fe3fe2c with 24c9989's lane and ring files
     - detailed placement
     - -148
     - -34.9
     - -15.6
     - not routed
     - not routed
     - 33,042 (design area)
   * - route_1
     - 84df0c2 RTL, scripts of 045b5bf
     - placement (density 0.50)
     - -196
     - -186.5
     - -10.8
     - 20,702 (estimate, no congestion iterations)
     - not routed
     - 33,686 (design area)
   * - route_1
     - same
     - clock tree and repair
     - -269.8
     - -349.0
     - -26.3 (fast -40.5)
     - not routed
     - not routed
     - 35,291 (design area)
   * - route_1
     - same
     - global route (5 congestion iterations)
     - -547.6 (estimate)
     - -994.6
     - -97.1 (fast -103.8)
     - 2,137
     - not routed
     - 35,291 (design area)
   * - route_1
     - same
     - detailed route (2 iterations), fill, extraction, GDS
     - -779.4
     - -1445.2
     - -122.6 (fast -121.5)
     - 2,137
     - 23,901 router violations
     - 35,291 (design area)
   * - place_7
     - 24c9989, scripts of 045b5bf at density 0.60
     - detailed placement
     - -175
     - -115.8
     - -10.6
     - 5,189 (estimate, no congestion iterations)
     - not routed
     - 33,418 (design area)
   * - signoff_1
     - 84df0c2 RTL, configuration of 324a18d
     - whole sign-off run on route_1
     - -779.4 (SS), -428.9 (TT), -301.3 (FF)
     - -1444 (SS)
     - -122.6 (SS), -121.5 (FF)
     - 2,137
     - 23,901 router violations, 14 DRC rules, 1,436 shorts
     - 17,386 cells, die 62,378 um2
   * - place_8a
     - e1204e7, placement with setup repair
     - detailed placement
     - -284
     - -504.0
     - -0.6
     - 10,000 or more (estimate, no congestion iterations)
     - not routed
     - 34,102 (design area)
   * - place_8b
     - e1204e7, place_8a with partial blockages
     - detailed placement
     - -253
     - -478.2
     - -1.2
     - 9,604 (estimate, no congestion iterations)
     - not routed
     - 34,159 (design area)
   * - cts_2
     - place_8b through the tree stage of 030b288
     - clock tree and repair
     - -250.6
     - -664.6
     - +27.9 (fast +8.5)
     - not routed
     - not routed
     - 35,863 (design area)
   * - cts_2
     - same
     - global route (5 congestion iterations)
     - -624.1 (estimate)
     - -1458.2
     - -4.4 (fast -41.6)
     - 1,107
     - not routed
     - 35,863 (design area)
   * - place_9
     - 4bbb539 RTL, scripts of 030b288
     - detailed placement
     - -109
     - -21.2
     - -8.4
     - 1,066 edges, overflow 1,267 (estimate, no congestion iterations)
     - not routed
     - 33,947 (design area)
   * - cts_3
     - place_9 through the tree stage of 030b288
     - clock tree, stopped during setup repair
     - -252.7 (after the tree)
     - not recorded
     - -133.7 (fast -81.3), after the tree
     - not routed
     - not routed
     - not recorded
   * - cts_4
     - place_8b through the tree stage with the gates whole
     - clock tree, before repair
     - -349.0 (after the tree)
     - not recorded
     - -164.5 (fast -127.6), after the tree
     - not routed
     - not routed
     - not recorded
   * - place_10
     - uncommitted variant of 7d756f5 (luma lane registers kept apart)
     - detailed placement
     - -178
     - -164.1
     - -1.2
     - not estimated
     - not routed
     - 34,363 (design area)
   * - place_11
     - 7d756f5
     - detailed placement
     - -82
     - -0.6
     - -10.9
     - not estimated
     - not routed
     - 34,070 (design area)
   * - cts_5
     - place_9 through the tree and global route stages of 9b0fedf
     - clock tree and repair
     - -185.6
     - -143.5
     - +27.8 (fast -103.1)
     - not routed
     - not routed
     - 35,573 (design area)
   * - cts_5
     - same
     - global route (5 congestion iterations)
     - -274.1 (estimate)
     - -350.0
     - -2.9 (fast -29.9)
     - 46 edges, overflow 49
     - not routed
     - 35,573 (design area)
   * - cts_6
     - place_9, tree only, script outside the repository
     - clock tree, balanced, before repair
     - -186.7 (after the tree)
     - -211.1
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - place_13
     - e339747
     - detailed placement
     - -3.1
     - -0.006
     - -11.5
     - not estimated
     - not routed
     - 34,146 (design area)
   * - cts_7
     - place_11 through the tree stage of 33eba14
     - clock tree, balanced, stopped during setup repair
     - -195.0 (after balancing)
     - -100.8
     - -70.2 (fast -66.4), after balancing
     - not routed
     - not routed
     - 34,420 (design area)
   * - route_2
     - place_9 and cts_5, scripts of 9b0fedf
     - detailed route, fill, extraction, GDS and views
     - -343.9
     - -597.4
     - +8.2 (fast -26.3)
     - 46 edges (global route)
     - 0 router violations
     - 35,573 (design area)
   * - cts_8
     - place_13 through the tree stage of 33eba14
     - clock tree, balanced, stopped during setup repair
     - -200.4 (after balancing)
     - -112.8
     - -78.0 (fast -63.1), after balancing
     - not routed
     - not routed
     - 34,493 (design area)
   * - signoff_2
     - 4bbb539 RTL, route_2, configuration of dee0cd1
     - whole sign-off run on route_2
     - -343.9 (SS), -90.8 (TT), -10.1 (FF)
     - -597.5 (SS)
     - +8.2 (SS), -12.4 (TT), -26.3 (FF); shift -38.3 (SS)
     - 46 (global route)
     - 0 router violations, 0 DRC beyond stock rules, 0 shorts and opens
     - 133,897 cells, die 63,595 um2
   * - cts_9
     - place_13 through a trial of the tree stage with gate clones (record cts_9)
     - clock tree, balanced, stopped during setup repair
     - -258.2 (after balancing); -66 to -70 in repair
     - -195.6 (after balancing)
     - -58.4 (fast -45.2), after balancing
     - not routed
     - not routed
     - not recorded
   * - cts_10
     - place_13 through the tree stage of 9c6b951
     - clock tree, balanced and repaired
     - -86.8
     - -46.7
     - +26.7 (fast -0.7)
     - not routed
     - not routed
     - 36,899 (design area)
   * - route_3
     - cts_10 through the global route stage of 5cba3e6
     - global route with repairs
     - -143.0
     - -90.4
     - +17.0 (fast -15.4)
     - 56 edges
     - not routed
     - 36,991 (design area)
   * - eco_1
     - route_2 through flow/eco.tcl of b25809c, six threads
     - repair on extracted parasitics; detailed route stopped
     - -187.7 (extracted, after setup repair)
     - -248.5
     - -23.9 (after hold repair)
     - not counted
     - 2,519,217 at 30% of the first iteration, stopped
     - not recorded
   * - cts_11
     - place_13 through the tree stage of c130a47
     - clock tree, balanced and repaired
     - -49.8
     - -28.3
     - +26.3 (fast +13.2)
     - not routed
     - not routed
     - 36,896 (design area)
   * - route_4
     - cts_11 through the global route stage of 5cba3e6
     - global route with repairs
     - -100.1
     - -74.3
     - +15.9 (fast +1.0)
     - 158 edges
     - not routed
     - 36,951 (design area)
   * - route_5
     - route_4 through the detailed route and final stages of ff13151
     - routed, extracted, GDS
     - -218.5
     - -213.7
     - +20.4 (fast -15.4)
     - 158 edges at global route
     - 0
     - 36,951 (design area)
   * - eco_2
     - route_5 through the repair stage of 58846ca
     - repair on extracted parasitics; second detailed route killed (out of memory)
     - -116.8 (before the second route)
     - -75.0
     - +20.4 (fast +10.0)
     - 141 edges at the fresh global route
     - not routed
     - 36,968 (design area)
   * - eco_3
     - route_5 through the repair stage of 8893df6
     - repair on extracted parasitics, routed again
     - -166.7
     - -109.6
     - -0.9 (fast -42.4)
     - 257 edges at the fresh global route
     - 0
     - 36,986 (design area)
   * - place_14
     - place_13's global placement (RTL of e339747) through the placement stage of 33a84ce
     - detailed placement
     - -5.3 (repair log)
     - -1.1
     - not recorded
     - not routed
     - not routed
     - 34,156 (design area)
   * - cts_12
     - place_14 through the tree stage of 33a84ce without its later group split and bound
     - clock tree, balanced and repaired
     - -141.5
     - -38.4
     - +5.8 (fast +0.9)
     - not routed
     - not routed
     - 37,082 (design area)
   * - place_15
     - RTL and scripts of 33a84ce (RTL of 423a012)
     - detailed placement
     - -11.4 (repair log)
     - -1.1
     - not recorded
     - not routed
     - not routed
     - 34,512 (design area)
   * - cts_13
     - place_14 through the tree stage of 86e6d02 (one tree)
     - clock tree, balanced and repaired
     - -138.8
     - -38.2
     - +5.8 (fast +1.1)
     - not routed
     - not routed
     - 37,077 (design area)
   * - route_6
     - cts_13 through the global route stage of 86e6d02
     - global route with repairs
     - -101.5 (-198.1 before repair)
     - -93.8 (-253.2 before repair)
     - +23.9 (fast -3.8)
     - 143 edges
     - not routed
     - 37,131 (design area)
   * - cts_14
     - place_15 through the tree stage of 86e6d02 (one tree)
     - clock tree, balanced and repaired
     - -63.6
     - -15.7
     - +26.0 (fast +16.5)
     - not routed
     - not routed
     - 37,361 (design area)
   * - route_7
     - cts_14 through the global route stage of 86e6d02
     - global route with repairs; stopped on overflow before its database was written
     - -227.1 (fast -69.3)
     - -119.3
     - -8.9 (fast -30.5)
     - 301 edges
     - not routed
     - 37,487 (design area)
   * - size_1
     - 89f495e (RTL of 423a012)
     - synthesis, flat and with every module kept, and the floorplan of the flat netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 14,126 flat and 18,026 with modules kept (standard cells), 31,463 flat with the macros
   * - place_16
     - placement stage of 8c659df on place_15's global placement (old floorplan)
     - detailed placement, LVT base, 50 ps setup margin
     - -22.2
     - -0.02
     - +26.8 (fast -12.4)
     - not routed
     - not routed
     - 34,530 (design area)
   * - cts_15
     - place_16 through the tree stage of 8c659df
     - clock tree to the leaf drivers, balanced and repaired
     - -2.1
     - -0.002
     - +31.3 (fast +19.0)
     - not routed
     - not routed
     - 35,883 (design area)
   * - route_8
     - cts_15 through the global route stage of 8c659df
     - global route with repairs; overflow allowed
     - -277.6 (-247.1 before repair; fast -92.8)
     - -151.6 (-148.0 before repair)
     - +16.1 (fast -8.9)
     - 308 edges
     - not routed
     - 36,061 (design area)
   * - place_17
     - 167d3c0, floorplan with the six-row frame
     - detailed placement, LVT base, 50 ps setup margin
     - +20.1
     - 0.0
     - not recorded
     - not routed
     - not routed
     - 34,395 (design area)
   * - cts_16
     - place_17 through the tree stage of c013dfb (SRAM branches)
     - clock tree to the leaf drivers, balanced and repaired
     - -28.6
     - -5.2
     - +32.8 (fast -3.1)
     - not routed
     - not routed
     - 35,810 (design area)
   * - route_9
     - cts_16 through the global route stage of 7a5224e
     - global route with repairs and a fresh route before hold repair; overflow allowed
     - -234.9 (-280.0 before repair; fast +97.2)
     - -120.5 (-277.4 before repair)
     - +15.3 (fast -23.5)
     - 215 edges
     - not routed
     - 35,980 (design area)
   * - route_10
     - route_9 through the detailed route stage of 7a5224e
     - detailed route, extracted
     - -168.9 (fast +74.8)
     - -147.5
     - +3.9 (fast -19.6)
     - 215 edges before detailed route
     - 0 after 17 iterations
     - 35,980 (design area)
   * - eco_4
     - route_10 through the repair stage of 7a5224e, ``FLOW_ECO_REROUTE=0``
     - flavour swaps on the routed database, no second route
     - -152.3 (fast +78.1)
     - -69.6
     - +3.9 (fast -19.6)
     - as route_10
     - as route_10
     - 35,980 (design area), SLVT 17.3%
   * - signoff_4
     - eco_4 through the final and GDS stages of 7a5224e, then ``signoff run --record``
     - sign-off run and own checks on the routed frozen RTL
     - -152.3 (2,524 endpoints)
     - -79.6
     - -19.6 at FF (13 endpoints)
     - as route_10
     - fails: six rule classes and 12 shapes missing from the GDS (patch shapes lost in eco_4)
     - 35,980 (design area)
   * - eco_5
     - route_10 through the repair stage of 63cfd40 (extraction apart), ``FLOW_ECO_REROUTE=0``, and the final stage
     - flavour swaps on the routed database, filled; ``signoff run --only drc,lvs``
     - -152.3 (fast +78.1)
     - -69.6
     - +3.9 (fast -19.6)
     - as route_10
     - DRC and LVS pass; routing rules not run
     - 35,980 (design area), SLVT 17.3%
   * - eco_6
     - eco_5's database through ``flow/eco_metal.tcl`` (committed with this record), from a probe
     - metal ECO repaired and legalized; detailed route from the kept wires stopped at 4,922 violations after about 32 iterations, not converging
     - -69.5 estimated (fast +111.7)
     - -14.2 estimated
     - +12.2 (fast +10.2) estimated
     - as route_10
     - 4,922 router violations
     - 36,015 (design area)
   * - release_1
     - f8dbe7c, clean checkout, ``make signoff``
     - global route; stopped on 183 congested edges
     - -282.9
     - -119.7
     - -4.4 at FF
     - 183 edges
     - not routed
     - 35,978 (design area)
   * - route_11
     - b9fea14 (input register ahead of the ring context) with the stages of f8dbe7c
     - global route; stopped on 75 congested edges
     - -210.5 (-110.1 before hold repair)
     - -51.5
     - -20.3 at FF
     - 75 edges
     - not routed
     - 35,565 (design area)
   * - route_12
     - 28083e0 with the fresh global route after hold repair (committed with this record), clean build
     - global route; stopped on 271 congested edges
     - -192.5 (-195.2 before hold repair)
     - -69.9
     - -28.6 at FF
     - 271 edges
     - not routed
     - 35,931 (design area)
   * - route_13
     - b9fea14 (input register ahead of the ring context, not merged) with the stages of route_12, clean build
     - global route
     - -147.7 (-122.0 before hold repair)
     - -49.7
     - -25.7 at FF
     - 69 edges
     - not routed
     - 35,552 (design area)
   * - bench_5
     - d906573 (ring context written from the input register)
     - bench, coverage, four-state check, mutants and synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 31,526 with the macros, 110,622 cells (synthesis)
   * - bench_6
     - 423a012 (frozen RTL) with the bench of 7b7e281
     - RTL bench (12 of 12), coverage (99.7% of lines) and mutants (28 of 30, 17 of 20), no flow
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - route_14
     - scan enable tree built again in the placement stage (committed with this record), from release_2's synthesis, 6 threads
     - global route
     - -201.0 (-162.1 before hold repair)
     - -166.8
     - -29.0 at FF
     - 75 edges
     - not routed
     - 35,937 (design area)
   * - release_2
     - 2d48ded (release 1.0, frozen RTL), clean make signoff
     - sign-off (SIGNOFF FAIL), own checks
     - -153.3 at sign-off (-172.3 at global route)
     - -115.5
     - -26.5 at FF (shift)
     - 333 edges
     - 0
     - 18,135 (cells)
   * - route_15
     - d906573 (ring context from the input register) with the scripts of 2d48ded, clean build, 2 threads
     - global route; stopped on 517 congested edges
     - -145.9 (-183.9 before hold repair)
     - -35.6
     - -2.9 at FF
     - 517 edges
     - not routed
     - 35,853 (design area)
   * - route_16
     - d906573 with the placement stage's scan enable tree of a825145, 6 threads
     - global route
     - -197.5 (-187.0 before hold repair)
     - -40.9
     - -8.7 at FF
     - 249 edges
     - not routed
     - 35,835 (design area)
   * - route_17
     - 9eb1e9f (scan enable tree built again after the gate clones), frozen RTL, from release_2's global placement, 6 threads
     - global route
     - -150.9 (-155.9 before hold repair)
     - -138.0
     - -30.8 at FF
     - 41 edges
     - not routed
     - 35,900 (design area)
   * - eco_7
     - 9eb1e9f's metal ECO with FLOW_ECO_FULL_REROUTE=1 on release_2's routed database, 8 threads
     - detailed route and extraction of the ECO
     - -892.6 extracted (-113.2 estimated before the route)
     - -235.4
     - -6.3 at FF
     - not recorded
     - 0 router violations
     - 36,085 (design area)
   * - route_18
     - c5eda28 (branch fs: the filter sum's upper byte added in stage 3; not merged), from an empty build folder, 6 threads
     - global route
     - -212.1
     - -59.1
     - -9.8 at FF
     - 263 edges
     - not routed
     - 36,115 (design area)
   * - release_3
     - ca58961 (release 1.1, RTL of d906573), clean make signoff
     - sign-off (SIGNOFF FAIL), own checks
     - -222.8 at sign-off (-201.9 at global route)
     - -34.3
     - -13.2 at FF
     - 140 edges
     - 0
     - 17,906 (cells)
   * - route_19
     - d2907d2 with the global route stage's repair margins (slew and capacitance 20%, hold 25 ps; committed with this record), from release_3's tree database, 8 and 14 threads
     - sign-off of slack, electrical and clocks
     - -211.7 at sign-off (-205.8 at global route)
     - -30.3
     - -2.4 at FF
     - 239 edges
     - 0 router violations
     - 36,130 (design area)
   * - route_20
     - 1dbde7a with 20% partial blockages over the SRAM channels during global placement (committed with this record), from release_3's synthesis, 6 threads
     - global route
     - -112.4
     - -27.4
     - +6.4 at FF
     - 3 edges
     - not routed
     - 35,978 (design area)
   * - route_21
     - 32decdf (branch iv: input register without a data enable) on the scripts of 7e99e4b, 6 threads
     - first global route (stopped)
     - -753.3 (-60.7 after the tree stage)
     - -1,016.6
     - -114.2 at FF
     - 64,590
     - not routed
     - 31,460 (synthesized)
   * - release_4
     - 7e99e4b (release 1.2, RTL of d906573), clean make signoff
     - sign-off (slack and electrical fail), own checks
     - -109.1 at sign-off (-112.4 at global route)
     - -25.1
     - -3.45 at FF
     - 3 edges
     - 0
     - 35,978 (design area)
   * - bench_7
     - 52af52b (RTL) with the bench committed with this record
     - RTL bench (12 of 12), coverage (99.5% of lines) and mutants (28 of 30, 17 of 20), no flow
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release_5
     - 52af52b (RTL repairs), clean make signoff, bench of 323aa9c
     - detailed route, stopped in its fourth iteration (37,636 violations after the third)
     - -157.2 at global route
     - -38.2
     - +8.6 at FF
     - 299 edges
     - not routed
     - 36,043 (design area)
   * - bench_8
     - c57d1d2 (RTL) with the bench of 02d9184 and the sweep of 0452f7f
     - RTL bench (12 of 12), coverage (99.8% of lines), mutants (28 of 30, 17 of 20) and the gate-level core reset sweep (0 of 15,984 falls fail), no flow
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - seed_1
     - c57d1d2 (RTL), seeds in flow/global_place.tcl (three ways; the last committed at 5b93dee)
     - global placement
     - not timed
     - not timed
     - not timed
     - 429 edges, overflow 537 (estimate, no congestion iterations), against 10,000 or more with every unit seeded
     - not routed
     - not reported
   * - release_6
     - c57d1d2 (RTL) with the seeds of 5b93dee, make signoff at 7 threads
     - sign-off (slack, clocks fail, electrical open), own checks (clocks fail)
     - -41.2 at sign-off (-54.6 at global route)
     - -1.4
     - +2.7 at FF
     - 3 edges
     - 0
     - 35,064 (design area)
   * - release_7
     - fc1ffc0 on release_6's stages through the detailed route (RTL of c57d1d2), make signoff at 7 threads
     - sign-off (slack and electrical open, clocks fail on a stale pending row), own checks (clock report fails on insertion and two SRAM leads)
     - -7.9 at sign-off
     - -0.010
     - +0.3 at FF
     - 3 edges (release_6's global route)
     - 0
     - 35,068 (design area)
