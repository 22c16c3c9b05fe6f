Second full pass to GDS (route_2)
=================================

place_9's database (RTL of 4bbb539, placement script of f43e302) went
through the tree and global route of cts_5, then detailed routing at 14
threads, fill, extraction, GDS and the hand-off views, with the scripts of
9b0fedf. It is the first routed database without router violations.

The detailed route converged in seven iterations and 1 h 25 min::

   iteration   0      1      2      3    4    5    6
   violations  60215  14067  11590  417  20   12   0

After iteration 0 most violations were on M2 and M3 (end-of-line keep-out
18,589 and 4,091, shorts 7,426 and 2,389). route_1 had started from 2,137
overflowed edges and was stopped at 23,901 violations; this run started from
46 (cts_5).

From ``6_final_timing.rpt``, routed and extracted, both corners in one
session:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_1
     - route_2
   * - Slow setup WNS (ps)
     - -779.4
     - -343.9
   * - Slow setup TNS (ns)
     - -1444
     - -597.4
   * - Hold WNS, slow and fast (ps)
     - -122.6, -121.5
     - +8.2, -26.3
   * - Router violations
     - 23,901
     - 0
   * - Design area (um2)
     - not recorded
     - 35,573 (58%)

The clock report on the routed database (``scripts/clock_report.tcl``)
gives core_clk an insertion of 777.7 ps at the slow corner, over every sink,
and a register skew of 203.4 ps, both over the plan's budget; the latest
sink is a luma line-store clock pin. fabric_clk passes (267.7 ps and
13.3 ps). This tree is the one before the changes of cts_6 and cts_7.

The scan shift simulation of the routed netlist first failed to compile,
because its cell models had only the x1 clock gate and the tree stage now
uses x4. With models for the x1 to x5 gates all eight chains passed::

   SCAN PASS: 2108 core_clk and 2108 fabric_clk shift cycles, 256-bit pattern

The floorplan check on the routed database and the four-state check passed.
The whole sign-off run on this database is signoff_2.
