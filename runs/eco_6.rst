Metal ECO on the routed frozen RTL (eco_6)
==========================================

eco_6 takes eco_5's database, route_10 after the flavour swaps, and repairs
what the swaps leave without a new placement: slew and capacitance, hold,
then setup, on the extracted parasitics of route_10. New and resized cells
are legalized with every other cell locked, the nets on changed pins lose
their wires, and an incremental global route gives them guides before the
detailed route (``flow/eco_metal.tcl``, run from a probe that opens eco_5's
database, 12 threads).

Repair order
------------

Three orders were judged before the detailed route, each from the same
database and parasitics::

   eco_5 swaps, extracted
   slow  setup worst slack   -152.3 ps
   fast  hold  worst slack    -19.6 ps
   tns max -69578.59
   metal ECO: after electrical repair
   slow  setup worst slack   -133.3 ps
   fast  hold  worst slack    -28.2 ps
   tns max -61852.99

.. list-table::
   :header-rows: 1

   * - Order after the electrical repair
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Cells added
   * - setup, then hold with 20 ps margin
     - -129.6
     - -30.8
     - +20.0
     - 472
   * - setup, then hold with 5 ps margin
     - -69.5
     - -14.2
     - +6.0
     - 39
   * - hold with 10 ps margin, then setup
     - -69.5
     - -14.2
     - +10.2
     - 111

The electrical repair found 263 slew and 3 capacitance misses and inserted
208 buffers; it alone gained 19 ps, because the slow slews it removed were
on critical paths. Setup repair then took the slow corner from -133.3 to
-69.5 ps, mostly by sizing and SLVT (17.4% to 18.2% of cells). With a 20 ps
hold margin after setup, the hold buffers went onto setup-critical paths
and undid half of that gain. Hold first with 10 ps, then setup, keeps both,
and the stage now runs in that order. The 40 ps margin planned after a
whole reroute, which moved hold by 40 ps in eco_3, was not applied, since
20 ps already cost 60 ps of setup.

The worst path left is the input stream: ``in_valid`` through the ring's
enable logic to ``u_stripe.u_ring.g_extra[0].row_in[167]``, with a buffer
of 50 loads (``place24495``, 51.7 ps) and an AND2x4 behind it at 127 ps.

Detailed route
--------------

The first try stopped ten minutes into the router's first pass::

   [ERROR DRT-1231] Pin u_stripe.u_ring.second_fill_rows\[460\]$_DFF_P_/SE does not have access point

That flop and its five nets were not touched by the repair. Taking the
wires of every cell within two sites of a changed one (3,543 more nets)
did not help. Taking that flop's own wires did: the second start passed
the point. The stage now does this by itself, reading the pin from its
log, at most five times.

The router of this release does not route only the changed nets. Its
first pass works over the whole block from the kept wires::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 17925 violations.
       elapsed time = 00:05:18, memory = 28460.21 (MB).

This is the pace and memory of route_10's own first pass, so the metal
ECO costs about one detailed route (110 minutes, 28 GB). The first try was
stopped there, because it would have overlapped the detailed route of the
clean run (release_1) and the machine has memory for one. The repaired
database was written before the route (``6_eco_repaired.odb``).

Second try
----------

The route was started again from ``6_eco_repaired.odb`` once release_1 had
stopped, with the same script. It met DRT-1231 once more, on another flop
that the repair had not touched (``u_stripe.top_side[59]``), and got past
it on the restart. Its passes then ended at 58,272, 6,307, 63,178, 11,124,
8,439 and 5,711 violations, and from about the 20th iteration on it held
between 4,900 and 5,000. It was stopped after about 32 iterations at 4,922::

   Lef58EolKeepOut  1,818
   Short            1,681
   Metal spacing      707
   EOL spacing        418
   Cut spacing table  223

Many of the markers lie on the repair's new nets, which the router must
thread between route_10's kept wires in the congested band by the macro
row. From kept wires the metal ECO therefore does not converge on this
block. The next attempt is to take out every signal wire, keep the global
route's guides, and route the whole block again, which costs a full
detailed route (about 110 minutes). Until then ``FLOW_ECO_REROUTE`` stays
0 by default.

Not run
-------

The detailed route to a clean end, extraction of the repaired database,
and sign-off. The figures above use route_10's extracted parasitics for the
nets that stay and placement estimates for the nets that changed, so they
are estimates until a route ends without violations.
