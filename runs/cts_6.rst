Smaller sink clusters and balanced gate subtrees (cts_6)
========================================================

The tree of cts_5 was read subtree by subtree: the mean slow-corner arrival
at the registers under each of the 15 clock gates and under the ungated
root. Two faults showed.

* Inside one subtree the arrivals spread by up to 108 ps (ungated registers
  595 to 703 ps, engine gate 628 to 724 ps). The builder had chosen clusters
  of up to 50 um across, and leaf BUFx8 with 9 to 15 sinks took 97 to 108 ps
  where others took 30.
* Between subtrees the means lay 96 ps apart (ring stage registers at
  559 ps, line-store pair registers at 655 ps).

Two experiments were run on the same placement (place_9), tree only, with a
script kept outside the repository:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_5 tree
     - clusters of 20 um and 12 sinks
     - same, subtrees balanced
   * - Spread inside the ungated subtree (ps)
     - 108
     - 46
     - 46
   * - Spread inside the engine gate's subtree (ps)
     - 96
     - 53
     - 53
   * - Subtree means, lowest to highest (ps)
     - 559 to 655
     - 502 to 611
     - 596 to 618
   * - Slow setup WNS after the tree (ps)
     - -220.4
     - -231.9
     - -186.7

Smaller clusters alone halved the spread inside each subtree but left the
subtrees further apart, so the worst path did not gain. Balancing then added
BUFx4 ahead of each gate whose subtree was more than 15 ps ahead of the
latest one, one a round, 20 buffers in four rounds, and gained 45 ps. Both are now in
the tree stage, ahead of the macro clock move and the repairs.
