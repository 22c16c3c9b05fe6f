One clock tree for gated and free registers (cts_12)
====================================================

route_5 lost most of its setup on paths from free registers into gated ones.
The tree builder counts the delay behind each clock gate as insertion delay,
and then builds the free registers a tree of their own, with four delay
buffers at its root, that parts from the gates' tree at the port. On
route_5's extracted parasitics, the free leaves' registers saw the edge at a
median of 518.6 ps (90th percentile 559.5, latest 605.3) and the gated
branches at 497.3 ps, and since the two trees share only the port, no path
between them gets any reconvergence credit::

   u_stripe.u_window.lane_step[2]  CLK at 520.3 ps (free leaf, late)
   u_stripe.u_window.luma_pair_b[226]  CLK at 426.6 ps (gate clone, early)
   0.0  clock reconvergence pessimism
   -218.5  slack (VIOLATED)

The same comparison at global route (route_4, the same database before the
detailed route) gave the lane_step path +30.3 ps. Its clock arrivals were
within 15 ps of the routed ones; the data path lost the rest. Over every
13th signal net, the extracted wire capacitance of nets above 3 fF was a
median 1.15 times the global route's estimate (quartiles 1.02 and 1.24).

The tree stage of 33a84ce builds one tree for both (``-no_insertion_delay``)
and lets its own balancing delay the early branches. It also frees the scan
flops' drive in the placement, tree and global route stages, and splits the
tie cells per load at placement. cts_12 ran it on place_14, which is
place_13's global placement through the new placement stage.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement parasitics
     - cts_11 (two trees)
     - cts_12 (one tree)
   * - Setup WNS after the tree (ps)
     - -268.1
     - -130.4
   * - Setup WNS after balancing (ps)
     - -256.5
     - -264.4
   * - Balance buffers
     - 379
     - 2,702
   * - Setup WNS / TNS after repair
     - -49.8 ps / -28.3 ns
     - -141.5 ps / -38.4 ns
   * - Hold WNS after repair, slow and fast (ps)
     - +26.3, +13.2
     - +5.8, +0.9

The tree itself was better, but the balancing made it worse. The setup skew
report after repair named the cause::

   533.4 source latency step[2]$_DFF_P_/CLK ^
  -328.0 target latency held_luma[30]$_DFFE_PP_/CLK ^
   -28.8 CRPR

``clkbuf_leaf_274_core_clk`` drives ten output registers and one of the
builder's dummy loads, a BUFx8 without an output net. The branch search took
every leaf with a buffer among its loads for an upper net, so the 780 dummy
loads hid their leaves' registers from the balancing, and those registers
stayed about 170 ps ahead of the rest. Hold repair then put a 140 ps delay
cell (``hold45651``, HB4xp67) on the classifier's worst setup path, whose
launch register also feeds one of the early registers. The worst setup path
after repair::

   u_stripe.u_window.class_window[652] -> u_classify.stage1_rows[193]
   hold45651/Y (HB4xp67_ASAP7_75t_R)  139.9 ps
   -141.5  slack (VIOLATED)

Three changes followed in the tree stage. A leaf with a dummy load is a leaf
(f8d915a). Free registers that share a leaf with gates are balanced in
groups of at most 12 within 20 um, each with a BUFx4 of its own, because one
group per leaf had given clock pins 73.9 ps of slew. The setup repair stops
at 1,200 iterations, where cts_11 had ended by itself, since cts_12's repair
was still at the same worst slack after 2,000 iterations (two seconds
each). cts_12 was stopped in its global route.
