Tree, repair and global route on place_9 (cts_5)
================================================

place_9's placement was repeated with the scripts of f43e302, whose only
change to placement is the scan enable tree's net names, and gave the same
database (WNS -108.67 ps, 119,919 cells). The scan shift simulation of that
netlist then passed on all eight chains (``SCAN PASS: 2108 core_clk and 2108
fabric_clk shift cycles``), so the name clash that stopped it on place_9 is
mended.

The database went on through the tree stage of 9b0fedf (gates whole, x4) and
the global route stage, at eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
     - Global route
   * - Slow setup WNS (ps)
     - -220.4
     - -185.6
     - -274.1 (estimate)
   * - Slow setup TNS (ns)
     - -249.9
     - -143.5
     - -350.0
   * - Hold WNS, slow and fast (ps)
     - -127.4, -82.7
     - +27.8, -103.1
     - -2.9, -29.9
   * - Design area (um2)
     - 34,517
     - 35,573
     - 35,573

Global routing with five congestion iterations left 46 congested edges and a
total overflow of 49 (32 on M4, 13 on M6), against 1,107 for cts_2 and 2,137
for route_1. Most of the gain comes from the scan enable tree and the partial
blockages of place_9.

The hold repair stopped with ``RSZ-0064`` after 98 buffers, on the stripe
buffers' read enable (-118.4 ps at the fast corner)::

   delaybuf_49_core_clk/Y (BUFx16f)   fanout 5, 124.56 fF
   u_stripe.u_ring.g_slot[1].u_stripe_buf.u_macro/rclk   slew 625.2, wire 275.6 ps, arrival 596.8

The step that moves SRAM clock pins up the tree had hung the read clock on a
buffer about 100 um away, because it judged each move from arrivals whose
parasitics were not estimated again until all pins had moved. The clock then
reached the stripe buffers 250 ps after their registers. The tree stage now
refuses a move whose new driver is more than 40 um from the pin.

The worst setup paths after repair are the chroma lane's first stage
(-192.4 ps, from the coefficient registers), already changed in the RTL for
place_11. The tree itself costs about 110 ps against placement, which cts_6
traces to the balance between clock-gate subtrees.
