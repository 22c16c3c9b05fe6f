Scan enable tree built again after the gate clones (route_17)
=============================================================

In release_2 the sign-off slew misses were led by the scan enable pins of
the clock gate clones::

   fail slew/func/SS: 967 pins over; worst u_stripe.u_line_store.u_even_gate.u_icg_clone_20/SE 0.6691 ns (at most 0.32)

The tree stage clones each clock gate by location and connects the clone's
SE pin to its gate's scan enable net, so a leaf net of the scan enable tree
gains far loads. On release_2's routed database such leaf nets held up to 40
pins over up to 158 um.

The tree stage now builds the scan enable tree again after cloning, with
the procedure of the placement stage, which now takes out every buffer
behind the scan_en port buffer, its own and the repair's, and groups all
the pins behind them again (9eb1e9f). route_17 ran the placement, tree and
global route stages of these scripts from release_2's global placement at 6
threads, so that the global placement is the same as release_2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_2
     - route_14
     - route_17
   * - Scan enable tree rebuilt
     - no
     - placement
     - placement and tree stage
   * - Loads of the tree rebuilt at the tree stage
     - not rebuilt
     - not rebuilt
     - 14,601 (1,222 gate clones)
   * - Scan enable tree HPWL after global route (um)
     - 51,380
     - 13,819
     - 13,471
   * - Leaf nets, worst HPWL (um)
     - 168.0
     - 144.4
     - 75.3
   * - Slew repairs: tree stage, first global route (nets)
     - 41, 229
     - 19, 194
     - 12, 164
   * - First global route: wirelength (um), overflow
     - 1,972,885, 185
     - 1,895,489, 85
     - 1,885,623, 87
   * - End of stage: congested edges
     - 333
     - 75
     - 41
   * - End of stage: setup WNS (ps), TNS (ns) at SS
     - -172.3, -152.6
     - -201.0, -166.8
     - -150.9, -138.0
   * - End of stage: hold WNS at FF (ps)
     - -19.8
     - -29.0
     - -30.8

The worst leaf net of the tree halves, and the repairs that the tree needs
at the tree and global route stages fall by 71% and 28%. The timing figures
lie within the spread between runs of one RTL (release_2).

Not run: the detailed route and the sign-off slew check on this tree, which
is the figure the change is for.
