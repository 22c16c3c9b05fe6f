Clock tree on place_9 (cts_3)
=============================

place_9 (RTL of 4bbb539) was taken into the tree stage of commit 030b288
at eight threads. From the stage log and ``5_cts_timing.rpt``::

   after the tree
   slow  setup worst slack   -252.7 ps
   slow  hold  worst slack   -133.7 ps
   fast  setup worst slack     64.9 ps
   fast  hold  worst slack    -81.3 ps
   clock pin slew after the tree, worst five:
      120.5 ps u_stripe.u_line_store.g_luma_group[0].u_luma_ls2.u_macro/clk
      119.3 ps u_stripe.u_line_store.g_chroma[1].u_chroma_ls.u_macro/clk
       82.4 ps u_regs.u_core.coef_wr_data[89]$_DFFE_PP_/CLK
   core_clk registers: mean fast arrival 323.4 ps, macro target 283.4 ps

With the x4 clock gates the worst register clock pin has 82.4 ps of slew at
the slow corner, against 212.1 ps in cts_2. The two worst are SRAM clock
pins, which now hang on nets higher in the tree. Sixteen of the 18 macro
clock pins moved up one to three levels, and all 18 ended at or below the
target (281.0 to 282.5 ps at the latest).

The setup repair after the tree made no progress on the worst endpoint in
over 700 iterations (-252.3 ps at ``u_classify.class_idx[0]``). At placement
the same endpoint had -108.7 ps with ideal clocks. The path, read from the
tree's database with placement parasitics, loses 181 ps to the tree alone.
The launching register hangs on a cloned engine gate behind seven delay
buffers that the tree builder added to balance that branch, and the
capturing register hangs on another clone of the same gate without them::

   delaybuf_89_core_clk ... delaybuf_0_core_clk  (seven buffers)
   u_engine_gate.u_icg_clone59/GCLK            528.5
   u_classify.stage2_hv_high[2]/CLK            578.2  launch
   u_engine_gate.u_icg_clone30/GCLK            349.4
   u_classify.class_idx[0]/CLK                 397.4  capture
   slack                                      -252.7

The gates were cloned to move them down the tree while the ring's context
gate enables came from ``in_valid``. Since e1204e7 every enable comes from
registered state, so the reason for cloning has gone, and the 238 gated
branches are what the tree builder balances unevenly. The next tree run
leaves the gates whole, so that the builder balances 15 gated branches.

The stage was stopped during setup repair, so the hold repair, the clock
report and the global route of this database were not run. It was not
resumed, because the placement script had changed in the meantime
(f43e302), which discards the placed database.
