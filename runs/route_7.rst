New RTL and one clock tree to global route (cts_13, cts_14, route_6, route_7)
=============================================================================

Two chains ran side by side at eight threads on the tree and global route
stages of 86e6d02, which builds one clock tree for gated and free registers
(runs/cts_12.rst) with the fixes that cts_12 called for. route_6 took the
RTL of e339747 (place_14), so that it compares with route_4 on the same
netlist; route_7 took the RTL of 423a012 (place_15, runs/bench_4.rst).

.. list-table::
   :header-rows: 1

   * - Slow corner
     - route_4 (e339747, two trees)
     - route_6 (e339747, one tree)
     - route_7 (423a012, one tree)
   * - Placement WNS (repair log, ps)
     - -5.3 (place_13)
     - -5.3 (place_14)
     - -11.4 (place_15)
   * - Tree stage WNS / TNS after repair
     - -49.8 ps / -28.3 ns
     - -138.8 ps / -38.2 ns
     - -63.6 ps / -15.7 ns
   * - Tree stage failing endpoints (one path each)
     - 1,784
     - 2,276
     - 727
   * - Global route WNS / TNS before repair
     - -176.2 ps / -160.2 ns
     - -198.1 ps / -253.2 ns
     - -195.0 ps / -120.3 ns
   * - Global route WNS / TNS after repair
     - -100.1 ps / -74.3 ns
     - -101.5 ps / -93.8 ns
     - -227.1 ps / -119.3 ns
   * - Hold after repair, slow and fast (ps)
     - +15.9, +1.0
     - +23.9, -3.8
     - -8.9, -30.5
   * - Congested edges
     - 158
     - 143
     - 301

On the same RTL the single tree lost at global route: 19.5 ns more TNS
after repair and 93 ns more before it. Its balancing delays every free leaf
towards the gates' branches, by up to seven BUFx4 (2,214 to 2,732 balance
buffers, against 379), measured on placement parasitics and the M5 wire
estimate. At global route the gated registers came out earlier again, and
the free-to-gated paths that the single tree was meant to help lost as much
as before. On route_7's database before repair, the worst path launches from
a free register behind five balance buffers and captures at a gate clone::

   clock_balance_4 ... clock_balance_2089 (five BUFx4)   502.0 ps
   u_stripe.completed[41]$_DFFE_PP_/CLK                  533.2 ps
   u_stripe.u_window.class_window[209]$_DFF_P_/CLK       438.9 ps (next edge)
   _196684_/Y (AO21x1_ASAP7_75t_R)  slew 428.7 ps, 191.6 ps
   -195.0  slack (VIOLATED)

The tree stage went back to the builder's separate tree for the free
registers (fe8ff0f); the fixes for dummy loads, shared leaves, SRAM and
fabric_clk pins and the repair bound stay. That combination has not run.

The RTL of 423a012 halved the tree stage's failing endpoints and TNS against
the old RTL on the same flow (route_6 against route_7 at the tree stage:
2,276 to 727 endpoints, -38.2 to -15.7 ns), and removed the stream position
registers from the failing groups. At global route before repair its TNS was
-120.3 ns against route_6's -253.2 ns. After repair route_7 ended worse than
route_6 (-227.1 ps, with -69.3 ps of setup at the fast corner, which no other
run has shown) and its global route left 301 edges overflowed, so the stage
stopped on the overflow check before writing its database. The cause of the
fast-corner miss was not looked into.

The largest shares of the TNS on route_7's tree database with global-route
parasitics, before repair (one path per endpoint, 3,446 endpoints):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
     - TNS (ns)
   * - ``in_valid``
     - ``u_stripe.u_ring``
     - 933
     - -107.8
     - -30.6
   * - ``u_stripe.u_window``
     - ``u_classify``
     - 359
     - -88.0
     - -15.8
   * - ``u_stripe``
     - ``u_stripe.u_ring``
     - 445
     - -139.3
     - -15.5
   * - ``u_stripe.u_queue``
     - ``u_stripe.u_queue``
     - 277
     - -175.8
     - -12.9
   * - ``in_data[266]`` (start flag)
     - ``u_stripe.u_ring``
     - 354
     - -72.6
     - -8.2

Not run: the detailed route of either database, and the tree and global
route stages of fe8ff0f.

A short run of fe8ff0f's tree stage on place_15 was stopped at the start of
its setup repair. It built the separate trees, balanced 1,447 branches with
722 buffers (branch means 480.8 to 565.0 ps), gave the one fabric_clk
register on an upper net its own buffer, and left the slow-corner setup at
-485.3 ps before repair. Its SRAM step put 4 delay buffers in, but four
macros stayed late against the fast-corner target of 243.2 ps, because the
move up the tree was refused, either because the net above had no single
buffer driving it or because of the 40 um wire rule:

::

   u_coef.u_coef_bank0.u_macro/clk                          365.4 ps
   u_coef.u_coef_bank1.u_macro/clk                          364.6 ps
   u_stripe.u_line_store.g_luma_group[1].u_luma_ls1.u_macro/clk  308.3 ps
   u_stripe.u_line_store.g_luma_group[0].u_luma_ls0.u_macro/clk  298.1 ps

Each input of those macros then needs about 55 to 120 ps more hold than the
plan's budget allows for.
