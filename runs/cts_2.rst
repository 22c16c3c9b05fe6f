Clock tree with early macro clocks and x4 clock gates (cts_2)
=============================================================

place_8b's database (RTL of commit e1204e7, partial blockages) was taken
through the tree stage of this commit's scripts at eight threads. Three
changes to the stage were under test:

* every clock gate and clone is taken from ICGx1 to ICGx4, since the cloned
  gates drive up to 64 sinks and reached 278.5 ps of clock-pin slew at the
  typical corner in signoff_1
* each SRAM clock pin is moved up the tree, one buffer level at a time, until
  it leads the registers' mean arrival at the fast corner by 40 ps, because
  the SRAM inputs need 50 ps of hold and took most of route_1's 8,544 hold
  cells
* the worst clock-pin slews after the tree are reported

From the stage log and ``5_cts_timing.rpt``::

   core_clk registers: mean fast arrival 294.5 ps, macro target 254.5 ps
   u_coef.u_coef_bank0.u_macro/clk: fast arrival 286.5 to 172.3 ps, 1 levels up
   u_stripe.u_line_store.g_luma_group[1].u_luma_ls2.u_macro/clk: fast arrival 283.4 to 239.9 ps, 3 levels up
   u_stripe.u_ring.g_slot[0].u_stripe_buf.u_macro/wclk: fast arrival 242.0 to 242.0 ps, 0 levels up

Every one of the 18 macro clock pins ended at or below the target, 15 of them
after one to three levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_1
     - cts_2
   * - Slow setup WNS after the tree (ps)
     - -1853.1
     - -410.1
   * - Slow setup WNS after repair (ps)
     - -269.8
     - -250.6
   * - Fast setup WNS after repair (ps)
     - -13.2
     - +15.3
   * - Hold WNS after repair, slow and fast (ps)
     - -26.3, -40.5
     - +27.9, +8.5
   * - Hold cells inserted
     - 8,544
     - 5,114
   * - Design area after repair (um2)
     - not recorded
     - 35,863 (58%)

The worst setup path after repair is no longer a clock-gate enable but the
first stage of the lane sums (``g_luma[1].u_luma_lane.u_sum.stage1_pair_sum[93]``),
as at placement (place_8). The worst setup skew is still a clock gate's: the
core reset reaches every gate's enable, and the gates are clocked about
316 ps ahead of the reset synchronizer::

   582.0 source latency u_core_reset.sync_stage2$_DFF_PN0_/CLK ^
  -265.9 target latency u_stripe.u_ring.u_top_gate.u_icg/CLK ^

The worst clock-pin slews at the slow corner after the tree were 212.1 ps
(``u_stripe.u_ring.stage_read_left[0]``), 185.2 ps and 173.6 ps (the first
coefficient bank's clock pin). Those are slow-corner figures from placement
parasitics, not the sign-off check at the typical corner, and they exceed
its 60 ps. The tree's own buffering, not the gates, sets them now. The
clock-tree budget of the plan was not measured on this database.
