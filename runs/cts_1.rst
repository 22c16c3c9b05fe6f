Clock tree and first global route (cts_1)
=========================================

The clock-tree and routing stages were first run on a copy of the place_2
database (commit 6558ec9), to bring the scripts up before timing closes.
Slack in ps at each corner, from ``5_cts_timing.rpt`` and
``6_route_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - After the tree, before repair
     - -426.8
     - -151.6
     - -16.3
     - -125.7
   * - After setup and hold repair (5_cts.odb)
     - -161.3
     - -7.7
     - +77.9
     - -35.2
   * - Global route estimate
     - -215.4
     - -5.1
     - +98.0
     - -35.1

Hold repair inserted 15,548 buffers, 3.3% of the area, mostly in front of
scan inputs and the SRAM data inputs. The SRAM clock pins are taken off the
clock net before the tree and hung afterwards on their own BUFx4 from a
nearby ungated leaf. The clock report of ``scripts/clock_report.tcl``:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers min, mean, max (ps)
     - Macro clock pins min, mean, max (ps)
   * - core_clk, slow
     - 467, 510, 625
     - 556, 603, 688
   * - core_clk, fast
     - 277, 306, 402
     - 331, 364, 431
   * - fabric_clk, slow
     - 250, 271, 284
     - none

The clock-gate pins arrive at about 180 ps against the register mean of
510 ps, so each gate's enable path loses about 330 ps. The gates are large
(up to 2,101 flip-flops on one), which the tree builder cannot balance.

Global routing overflowed. Without extra congestion iterations the total
overflow is 58,115 (M4 41,038, M2 14,830, M6 2,244), all on the horizontal
layers, between x = 100 and 200 um under and in the macro row, while M5 is
11% used and M7 0.4%. With congestion iterations FastRoute stopped with
GRT-0229 (an edge usage of 65535). Detailed routing, fill and the GDS of the
real design have therefore not run. The finishing, GDS and picture steps were
tried on an unrouted copy only.

Causes and next steps: the west half of the logic band holds the window,
classifier and lanes at a density well above the 53% average while the east
end is nearly empty, so placement density must be capped and the lanes
spread east. ``scan_en`` reaches 12,437 scan-enable pins unbuffered, because
case analysis hides it from repair_design, so placement must buffer it. The
clock gates must be split into smaller groups.
