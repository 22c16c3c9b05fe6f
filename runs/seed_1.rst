Unit seeds for the global placement (seed_1)
============================================

release_5 showed that a small netlist change can let the initial placement
arrange the units anew: its luma lanes went into the west half, the global
placement's routability passes ended at an overflow of 355, and the block did
not route. seed_1 holds the flops of some units at given positions while the
initial placement places the rest, and lets them go for the Nesterov
placement. Three ways were tried on the netlist of c57d1d2, each judged at the
end of the global placement stage (``4_global.odb``) and by
``scripts/congestion_map.tcl`` (a global route without congestion
iterations) on that database.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Routability overflow at the end (weighted congestion)
     - Global route without iterations: congested edges (overflow)
     - Units
   * - none (release_5, RTL of 52af52b, 8 threads)
     - 355 (1.128)
     - 9,912 (19,573)
     - lanes west, window in the middle, classifier south-east
   * - ring, window, classifier, lanes, chroma lane, CC-ALF and queue,
       flops scattered over boxes taken from release_4's picture (8 threads)
     - about 960 (1.201)
     - 10,000, the report's limit (30,090)
     - as in release_4
   * - the same units, flops at one point each, 2 um spread (8 threads)
     - 842 (1.187)
     - 10,002 (19,194)
     - chroma lane and CC-ALF at the west end, classifier at the east end
   * - luma lanes, chroma lane and CC-ALF only, at points in the east half
       (7 threads)
     - 99 (1.064)
     - 429 (537)
     - as in release_4

The wirelength at the second timing-driven pass of the Nesterov placement was
1.173e9 with the lanes alone seeded, against 1.484e9 in release_5 and 1.483e9
with every unit at a point::

   release_5:   [INFO GPL-0101]    Iter: 2321, overflow: 0.284, keep resizer changes at: 1, HPWL: 1484317232
   lanes only:  [INFO GPL-0101]    Iter: 883, overflow: 0.284, keep resizer changes at: 1, HPWL: 1173187220
   lanes only:  [INFO GPL-0056] Minimum observed routing congestion: 1.0636

Flops scattered at random over a box keep the unit where it was put, but
lose the order within the unit that the initial placement would have given,
and the Nesterov placement does not recover it: the overflow was highest
there, in the ring round the stripe buffers (x 40 to 100 um, y 0 to 60 um).
Points keep the order, but the Nesterov placement spreads each unit from its
point freely, and with every unit seeded it moved the chroma lane and the
CC-ALF to the west end (second picture below). Seeding only the units that
had moved in release_5 left the initial placement to arrange the ring, window
and classifier as it had in release_4, and gave the lowest overflow of all,
below release_4's own (175).

The last way is now in ``flow/global_place.tcl`` (5b93dee), and the flow's
stages run at 7 threads, the count at which that placement was made.
release_6 continues from it.

.. image:: seed_1.png

The global placement with the lanes, chroma lane and CC-ALF seeded.

.. image:: seed_1_points.png

The global placement with every unit seeded at a point.

Not checked: timing was not read at these placements, and whether the seeds
hold the arrangement against later netlist changes is not known.
