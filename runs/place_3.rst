Placement after the first timing fixes (place_3)
================================================

Commit eaadeea carries the first round of RTL fixes for the worst groups of
place_2. Synthesis and placement ran on the same floorplan scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_2
     - place_3
   * - Standard cells
     - 121,972
     - 115,277
   * - SLVT share
     - 11.7%
     - 12.5%
   * - Setup WNS (ps)
     - -271
     - -218
   * - Setup TNS (ns)
     - -386.5
     - -59.4
   * - Hold WNS, ideal clocks (ps)
     - -15
     - -16

The input stream no longer appears among the failing paths, and the
coefficient address meets. The worst path now starts at the Booth-digit
registers of the lane sums and runs through about twelve XOR and majority
levels of the partial products and their carry-save compression into
``stage2_rows``::

   g_luma[0].u_luma_lane.u_sum.stage2_rows[26]$_DFF_P_/D  929.58 1147.98 -218.39 (VIOLATED)
   u_classify.stage1_rows[193]$_DFF_P_/D                  941.15 1084.41 -143.25 (VIOLATED)

Flat synthesis merges the Booth-digit registers of the two luma lanes,
because both lanes use the same coefficients, so one register drives both
lanes and the wire between them lands in this path. The classifier's first
stage is next at -143 ps. Both are addressed by the second round of fixes
(commit feb97c0, placement place_4) and a rebalancing of the lane's
compression stages.

.. image:: place_3.png

The picture (written by ``flow/layout_picture.py`` from a GDS streamed with
``flow/stream_gds.py``, M8 and M9 hidden) shows the macro row along the north
edge with logic in the pin channels, the three stripe buffers at the
south-west, and the logic band filled from the west. The band's east end,
beside the chroma line stores, holds few cells, so the outline could shrink
once timing is closed.
