Setup repair at placement, scan enable tree and partial blockages (place_8)
==========================================================================

The RTL of commit e1204e7 (clock gates of the input register and the window
context opened from registered slot state) was placed twice at eight threads,
with ``repair_timing -setup`` added after the first legalization. Both runs
started from one floorplan and power grid. place_8a used the placement script
alone. place_8b added two partial blockages at 40% density during global
placement only: a 12 um band along the south edge of the macro row, and the
stripe-buffer corner out to 12 um beyond the three buffers. Both were then
globally routed without congestion iterations by ``scripts/congestion_map.tcl``.

Stalled repair
--------------

The first attempts stopped making progress. The placer's second timing-driven
pass, at an overflow of 0.19, sat in ``repair_design`` for over 40 minutes,
and so did the explicit ``repair_design`` after placement, with the scan
enable's case analysis lifted. A stack sample showed the time going to
parasitic estimation of one very large Steiner tree::

   sta::ReduceToPiElmore::reduceElmoreDfs (about 225 frames deep)
   est::EstimateParasitics::estimateWireParasiticSteiner
   rsz::RepairDesign::repairNet

The only net of that size is the scan enable, which reaches about 13,000 scan
flops and clock gates. The placement script now builds that net's tree itself
by bisection of the loads' locations, in groups of at most 24 pins with a
BUFx4 at each group's centre, and the placer makes one timing-driven pass. With
the tree in place, ``repair_design`` ran through all 118,555 drivers in a few
minutes. The second timing-driven pass has not been tried again since.

Results
-------

From ``4_place_timing.rpt`` and the placement log:

.. list-table::
   :header-rows: 1

   * - Figure
     - place_7 (24c9989)
     - place_8a
     - place_8b (partial blockages)
   * - Standard cells
     - 113,981
     - 120,124
     - 120,836
   * - SLVT share
     - 12.3%
     - 14.0%
     - 15.0%
   * - Setup WNS before repair_timing (ps)
     - -175.5 (no repair_timing)
     - -590.4
     - -514.1
   * - Setup WNS at placement (ps)
     - -175.5
     - -283.7
     - -252.7
   * - Setup TNS at placement (ns)
     - -115.8
     - -504.0
     - -478.2
   * - Congested edges, global route without congestion iterations
     - 5,189
     - 10,000 or more (the report stops at 10,000), overflow 24,369 or more
     - 9,604, overflow 14,154

place_8b's overflow by 20 um tile, from ``congestion_map.rpt``::

   x   100-120   y   140-160     1490
   x   160-180   y   120-140     1349
   x   120-140   y   140-160     1324
   x   100-120   y   120-140     1174
   x   180-200   y   120-140     1025
   x    60-80    y     0-20       602

The partial blockages cleared most of the stripe-buffer corner, which in
place_8a held the three worst tiles (2,326, 1,769 and 1,567 at x = 40 to 80,
y = 0 to 40). What remains lies over the macro row between x = 100 and
200 um, where only M6 runs east to west above the macros. The partial
blockages are kept.

Worst paths
-----------

Two groups set the slack. The first is the ring's context registers
(``u_stripe.u_ring.window_context[230]``, -257.6 ps in place_8a). Since
e1204e7 their data selects carry the stream position's kind, ``position.main``
and ``position.first_column``, which come from the stream counters through
about 600 ps of logic and then fan out to about 3,000 multiplexers::

   u_stripe.last_ctu_row[1]$_SDFFE_PN0P_/QN      48.1
   ... stream position logic ...                 618.2  place3732/Y
   wire17917/Y (BUFx24, fanout 50)               956.8
   u_stripe.u_ring.window_context[230]/D        1199.2  slack -257.6

Before e1204e7 the same terms reached only the four clock-gate enables. The
kind of the next beat's position is now registered, one cycle after the
counters advance, which the 8-cycle spacing allows (the RTL change that
followed this run).

The second group is the first stage of the lane sums
(``g_luma[0].u_luma_lane.u_sum.stage1_pair_sum[22]``, -283.7 ps). About
580 ps of that path is the fanout of one window register to the lane's
multipliers, through a wire with 268 ps of slew at the register's output::

   u_stripe.u_window.luma_pair_b[236]/QN        168.5  (slew 268.8)
   load_slew18710/Y (BUFx24, fanout 16)          580.0
   g_luma[0].u_luma_lane.u_sum.stage1_pair_sum[22]/D  1224.8

place_6 met the same stage with 115.8 ps to spare, so the window registers
lie further from the lanes here. The placer's single timing-driven pass and
the routability inflation of 24% are the likely causes. This was not
separated.
