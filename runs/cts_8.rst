Tree stage on place_13 (cts_8)
==============================

place_13's database went through the tree stage of 33eba14 at eight
threads. From ``5_cts_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After balancing
   * - Slow setup WNS (ps)
     - -248.7
     - -200.4
   * - Slow setup TNS (ns)
     - -186.5
     - -112.8
   * - Slow and fast hold WNS (ps)
     - -136.1, -84.8
     - -78.0, -63.1

Balancing added 23 BUFx4 and brought the 16 branches, this time with the
ungated registers as a branch of their own, to between 559.4 and 582.3 ps
against a target of 573.3 ps.

The worst endpoint after balancing is a clock gate's enable,
``u_stripe.u_ring.u_bottom_gate.u_icg/ENA`` at -200.4 ps. Each gate sits
whole at the root of its subtree, so its clock pin sees the edge about
300 ps before the registers that launch its enable (route_2's skew report:
245.5 ps at the engine gate's clock pin against 638.6 ps at a register), and
that much of the cycle is lost on every enable path. Shortening the enable
paths, or giving each gate a shallower subtree, is the next step.

The path was read on the tree's database before balancing (-248.7 ps)::

   u_stripe.saved_ctu_row[1]/CLK            561.7   ungated registers
   u_stripe.saved_ctu_row[1]/QN             702.0   SDFHx1, 8 loads, 184 ps slew
   _192897_/Y (NAND2x1)                    1384.2   15.4 fF, 248 ps slew
   u_stripe.u_ring.u_bottom_gate.u_icg/ENA 1407.2
   u_stripe.u_ring.u_bottom_gate.u_icg/CLK 1288.8   library setup 100.3 ps

The enable is formed from registered state, but through twelve gates after
the register, and its last gate drives a long wire with an x1 cell, so the
slow slew adds a 100 ps setup time at the gate. Both the logic after
``saved_ctu_row`` and the placement of the gate next to its enable logic are
to be looked at.

Nine of the 18 macro clock pins stayed where the tree put them (0 levels up),
because the next driver up lay more than 40 um away, so more of the SRAM
input hold falls to the hold repair. The worst clock-pin slews before the
move were at the coefficient banks (252.5 ps at the slow corner).

The run was stopped in setup repair to leave the machine to the sign-off
run of route_2; there are no figures after repair.
