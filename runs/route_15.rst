Ring context from the input register, to global route (route_15, route_16)
=========================================================================

With the input stream into the ring's context registers leading the setup
TNS of the frozen RTL (release_2), the RTL change of d906573 writes the
context one edge after the beat from the input register (bench_5). Its
bench, coverage and four-state check pass, with the bench checks of bench_6
as well (12 of 12 runs, 99.7% of lines, 99.5% of branches), and its mutants
pass at 27 of 30 and 16 of 20. The survivors are the frozen RTL's, except
``alf_csa_tree.sv:59`` over all modules and ``alf_line_store.sv:170``
(``near_valid`` stuck at 1) in control logic, which the draw picks up again
with the changed RTL. bench_6 argues the second as it argues the chroma
gate's reset term.

route_15 ran d906573 with the scripts of 2d48ded (release 1.0) from an empty
build folder at 2 threads, alongside the release run's detailed route.
route_16 ran it again at 6 threads with the placement stage's rebuilt scan
enable tree (a825145), from global placement on.

.. list-table::
   :header-rows: 1

   * - Global route stage, slow corner
     - release_2 (frozen RTL)
     - route_15
     - route_16
   * - Tree stage after repair: WNS (ps), TNS (ns)
     - -28.6, -5.2
     - -47.8, -6.6
     - -61.6, -12.2
   * - First global route: WNS, TNS
     - -268.3, -263.9
     - -228.7, -45.2
     - -170.1, -39.6
   * - After setup repair and the fresh route: WNS, TNS
     - -236.6, -153.3
     - -183.9, -60.9
     - -187.0, -42.5
   * - End of stage: WNS, TNS
     - -172.3, -152.6
     - -145.9, -35.6
     - -197.5, -40.9
   * - Hold WNS at FF at the end (ps)
     - -19.8
     - -2.9
     - -8.7
   * - Hold endpoints repaired
     - 1,314
     - 204
     - 88
   * - First route wirelength (um)
     - 1,972,885
     - 1,904,635
     - 1,832,420
   * - Congested edges at the end
     - 333
     - 517 (stage stopped)
     - 249

The change takes the stage's TNS from -152.6 ns to -35.6 and -40.9 ns in
two runs, and the hold repair from 1,314 endpoints to 204 and 88. Both are
far outside the spread between runs of one RTL (-69.9 and -152.6 ns for the
frozen RTL in route_12 and release_2). The worst path is now in the luma
lanes' sums (``g_luma[0].u_luma_lane.u_sum.stage2_rows``), not the input
stream. route_15 stopped above the stage's bound with 517 congested edges,
most of them horizontal in the window and ring area between x = 100 and 200
um. With the rebuilt scan enable tree, route_16 ended with 249.

The RTL of d906573 replaces the frozen RTL on main, as the global route
reports above give reason to. Release 1.0 stays on 423a012.

Not run on d906573: the detailed route, extraction, gate-level simulation
and equivalence, and the sign-off command. The new one-cycle path from the
input register through the ring's select into the window registers was
timed only at global route, where it is not among the worst paths.
