Whole sign-off run on route_2 (signoff_2)
=========================================

``signoff run signoff/vvc_alf.toml --record`` ran on route_2's database,
GDS and synthesized netlist (RTL of 4bbb539, scripts of 9b0fedf), in both
modes and at every corner. It took about an hour and ended::

   SIGNOFF FAIL vvc_alf (not signed off): 22 passed; failed: routing, drc,
   lvs, slack; open: clocks, electrical

``routing``, ``drc`` and ``lvs`` failed only because signoff/pending still
held their rows from signoff_1: the routed database has no router
violation, no open and no short, the DRC deck's markers all lie in the 16
rules that stock blocks break too, and the layout trace found 0 shorts and
0 opens on 134,473 nets. The rows are gone from signoff/pending now, which
holds every remaining miss with its figure.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func SS
     - -0.344 (5,834 endpoints)
     - +0.008
   * - func TT
     - -0.091 (229)
     - -0.012 (10)
   * - func FF
     - -0.010 (9)
     - -0.026 (60)
   * - shift SS
     - +0.178
     - -0.038 (2)
   * - shift TT
     - +0.457
     - -0.032 (15)
   * - shift FF
     - +0.584
     - -0.027 (62)

Against signoff_1 the worst slow setup path went from -0.779 to -0.344 ns,
the worst hold from -0.123 to -0.038 ns, and shift-mode setup and removal,
which failed on the core reset, now pass. The worst slow setup path runs
from a line-store pair register into a stripe buffer's write data; at TT
and FF it starts at ``in_valid``.

The other figures: static IR drop 1.90% on VDD and 1.85% on VSS (limit 3%),
120.1 mW on the workload at TT, 63,595 um2 of die and 61,307 um2 of core,
1,462,504 um of wire, 133,897 placed cells.

The open items:

* clocks: port-register skew at core_clk 95.1 ps at SS (limit 50 ps, 22 of
  3,197 port registers over), and clock-pin slew 162.8 ps at TT (limit
  60 ps, 23 of 13,245 pins), worst at a line-store register.
* electrical: 6,945 pins over the slew limit at SS, the worst the core reset
  synchronizer's set pins at 1.14 ns, fed from ``core_rst_n`` without a
  buffer, and 17 pins over their capacitance limit.
