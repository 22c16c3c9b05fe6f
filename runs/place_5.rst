Placement after the reverted second round (place_5)
===================================================

Commit 8555ff2 keeps the first round's classifier and lane sums (as in
place_3) and the second round's stream counters, which load from registers
and an advance flag. It was synthesized and placed on the same floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_3 (eaadeea)
     - place_4 (feb97c0)
     - place_5 (8555ff2)
   * - Standard cells
     - 115,277
     - 124,904
     - 113,368
   * - SLVT share
     - 12.5%
     - 12.2%
     - 14.7%
   * - Setup WNS (ps)
     - -218
     - -316
     - -104
   * - Setup TNS (ns)
     - -59.4
     - -136.6
     - -29.9
   * - Hold WNS, ideal clocks (ps)
     - -16
     - -15
     - -16

From ``build/flow_p5/reports/4_place_timing.rpt``::

   g_luma[1].u_luma_lane.u_sum.stage2_rows[29]$_DFF_P_/D  928.48 1032.34 -103.86 (VIOLATED)
   u_stripe.u_ring.window_context[1266]$_DFF_P_/D         928.74 1014.08  -85.34 (VIOLATED)
   u_classify.stage1_rows[128]$_DFF_P_/D                  929.50 1005.45  -75.95 (VIOLATED)

The same three groups remain, each about 110 ps better than in place_3. The
lanes' and classifier's RTL is the same in both runs, so part of the gain
comes from the placement of the changed stream logic, and part may be the
run-to-run spread of timing-driven placement, which was not measured. The
worst slack is still twice the -50 ps wanted before the clock tree. The next
step is the lane's compression split (second stage ending at 19 carry-save
rows, tried in the third round but built on the reverted file) on top of
this commit.

.. image:: place_5.png

The picture is written by ``flow/layout_picture.py`` from a GDS streamed with
``flow/stream_gds.py`` out of the placed database, with M8 and M9 hidden.
