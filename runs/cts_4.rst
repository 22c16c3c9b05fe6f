Clock tree with the gates left whole (cts_4)
============================================

cts_3 traced 181 ps of its worst path to uneven balancing between two clones
of the engine's clock gate. The tree stage was changed to leave the 15 gates
whole, at the x4 drive, and run on place_8b's database (RTL of e1204e7), the
same placement as cts_2. The figures below were read from the stage log and
from ``scripts/clock_report.tcl`` on the tree's database (``5_tree.odb``,
placement parasitics), before the macro clock pins were moved and before
repair. The setup and hold repair had not finished when this record was
written.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_2 (gates cloned)
     - cts_4 (gates whole)
   * - Slow setup WNS after the tree (ps)
     - -410.1
     - -349.0
   * - Fast setup WNS after the tree (ps)
     - -20.6
     - -47.0
   * - Slow and fast hold WNS after the tree (ps)
     - -163.0, -127.5
     - -164.5, -127.6
   * - core_clk register skew at the slow corner (ps)
     - 215.8, after repair
     - 154.4
   * - core_clk insertion at the slow corner, every sink (ps)
     - 617.6, after repair
     - 644.4

Leaving the gates whole took 61 ps off the worst slow setup path after the
tree, and the register skew fell, though it still misses the plan's 100 ps.
The worst clock-pin slews at the slow corner were on SRAM clock pins
(334.5 ps at ``u_stripe.u_ring.g_slot[1].u_stripe_buf.u_macro/rclk`` and
254.1 ps at the first coefficient bank), ahead of the step that moves those
pins up the tree. The cts_2 figures for skew and insertion were taken after
repair, so the two columns are not measured at the same step.
