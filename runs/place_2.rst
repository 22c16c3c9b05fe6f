Placement of the full RTL (place_2)
===================================

The RTL of commit 6558ec9 was synthesized at the slow corner (100,457 cells,
12,421 flip-flops, 15 clock gates) and placed on the designed floorplan: a
349.7 by 177.1 um die sized for 53.0% starting utilization, the twelve
256x128 macros in pin-facing pairs along the north edge and the stripe
buffers at the south-west. Placement ended with 121,972 standard cells and
7,145 taps at 56.8% utilization, with 11.7% SLVT cells.

Timing at the slow corner, from ``build/flow/reports/4_place_timing.rpt``::

   standard cells 121972, SLVT 14267 (11.7%)
   Design area 33879 um^2 57% utilization.
   worst slack max -271.21
   tns max -386528.53

The worst paths fall into three groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ps)
     - Cause
   * - ``in_valid`` to ``u_stripe.u_ring.window_context[*]``
     - -271
     - The input port feeds the context update logic directly, so the 400 ps
       input delay is spent before the logic starts and then fans out to
       about 1,700 flip-flop enables.
   * - ``u_coef.held_aps_base`` to the coefficient bank address
     - -237
     - Class map lookup and address add between a register and the macro
       pins, with the macro's 50 ps setup and 10% derate, at the far end of
       the macro row.
   * - ``g_luma[*].u_luma_lane.u_sum.stage2_rows``
     - -233
     - Window tap fan-out to both lanes, then a carry chain inside one stage.

Outputs (+185 ps), the AHB-Lite side and both crossing directions meet.

The fixes go into the RTL: register the input stream before it fans out,
precompute the 25 possible word addresses of the block's luma set while the
classifier runs so that the macro address is a registered select, and split
the lane sums with carry-save stages that already exist in the pipeline. No
port latency changes.

The earlier run place_1, on the RTL before its last edits, gave -314 ps on the
same input path with 110,763 cells. Not checked in either run: hold with a
built clock tree, routing, DRC and IR drop.
