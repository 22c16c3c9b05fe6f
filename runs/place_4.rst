Placement after the second timing fixes (place_4)
=================================================

Commit feb97c0 moved a compression level of the classifier into its second
stage, decided the direction from product comparisons in the third stage,
computed every selectable pair sum of the lanes beside the clip test, and
loaded the stream position counters from registers. The estimates came from
synthesis without wires. Placement on the same floorplan made timing worse.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_3 (eaadeea)
     - place_4 (feb97c0)
   * - Standard cells
     - 115,277
     - 124,904
   * - Setup WNS (ps)
     - -218
     - -316
   * - Setup TNS (ns)
     - -59.4
     - -136.6

From ``build/flow_r2/reports/4_place_timing.rpt``::

   u_chroma_lane.u_sum.stage1_pair_sum[11]$_SDFF_PP0_/D  929.93 1245.94 -316.00 (VIOLATED)
   u_classify.stage2_diagonal0_wins$_DFF_P_/D            901.37 1128.90 -227.54 (VIOLATED)
   u_classify.class_idx[2]$_DFF_P_/D                     926.53 1148.15 -221.61 (VIOLATED)

The chroma lane's first stage now starts at the window's tap-step register,
fans out through buffers to the selects of all precomputed pair sums, and
ends in a carry chain: the extra adders sit behind the long wire instead of
beside it. The classifier's new stages added gates after the wide select
that they were meant to remove. Both changes were taken back in commit
8555ff2, which keeps the counter change and is placed as place_5.

A third variant, which ends the lane's second stage at 19 carry-save rows and
moves the rest of the compression and the whole final add into stages three
and four, passed the unit checks and the bench but was built on the reverted
lane file and has not been placed.
