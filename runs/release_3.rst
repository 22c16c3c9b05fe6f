Release 1.1: clean make signoff at ca58961 (release_3)
======================================================

release_3 is ``make signoff`` from a clean checkout of ca58961, with an
empty build folder, on the machine's 15 cores (8 threads a stage, 14 for the
detailed route). It is the run of release 1.1. Against release 1.0
(release_2, 2d48ded) it carries the RTL of d906573, which writes the ring's
context from the input register (bench_5, route_15), the scan enable tree
built again on the final placement (route_14) and after the tree stage's
clock gate clones (route_17), and the metal ECO's full reroute option,
which ``make signoff`` does not use (``FLOW_ECO_REROUTE=0``).

The run went from synthesis to the end of the sign-off command in 2 hours
44 minutes. ``make signoff`` ended with an error because the clock report
and the sign-off command failed::

   VIEWS PASS
   CLOCK FAIL: 10
   FLOORPLAN PASS
   SCAN PASS: 2126 core_clk and 2126 fabric_clk shift cycles, 256-bit pattern
   FOURSTATE PASS
   SIGNOFF FAIL vvc_alf (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (h:mm after the start)
     - Slow corner setup WNS (ps), TNS (ns)
     - Hold WNS at FF (ps)
   * - Synthesis (110,622 cells), floorplan, grid
     - 0:06
     - not timed
     - not timed
   * - Global placement, placement
     - 0:36
     - not recorded here
     - not recorded here
   * - Clock tree, after its repair
     - 0:55
     - -61.5, -12.3
     - +17.7
   * - Global route, first route
     - 1:16
     - -179.6, -53.5
     - -16.9
   * - Global route, after setup repair and the fresh route
     - 1:16
     - -199.4, -39.3
     - -8.8
   * - Global route, end (140 congested edges)
     - 1:16
     - -201.9, -42.7
     - -33.4
   * - Detailed route (9 iterations, 0 violations)
     - 2:01
     - -256.5, -57.7 extracted
     - -13.2
   * - Flavour swaps on the routed database
     - 2:06
     - -222.8, -31.5
     - -13.2
   * - GDS, views, own checks
     - 2:21
     - as above
     - as above
   * - Sign-off command (23 minutes)
     - 2:44
     - -222.8, 640 endpoints, -34.3
     - -13.2 (func and shift)

The detailed router cleared the 140 congested edges in 9 iterations and 45
minutes, with a peak of 26.6 GB. The global route stage's hold repair
reached +10.8 ps against its 15 ps margin and stopped on the margin warning
(RSZ-0064); the fresh global route after it then read -33.4 ps at FF, and
the routed database -13.2 ps. The flavour swaps took SLVT from 15.7% to
16.8% of the 134,336 cells.

Sign-off
--------

Timing at each corner and mode (sign-off command, extracted, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns), worst path
     - Hold WNS (ns), worst path
   * - func, SS
     - -0.2228 (640 endpoints, -34.31 ns), ``u_stripe.u_window.class_window[577]`` to ``u_classify.stage1_rows[342]``
     - +0.0131, ``u_regs.u_slave.request_data[100]`` to ``request_data[99]``
   * - func, TT
     - +0.0091, the same path
     - -0.0024 (5 endpoints), ``u_regs.u_slave.staging[60]`` to ``request_data[60]``
   * - func, FF
     - +0.1254, ``in_data[266]`` to ``u_stripe.beat_data[271]``
     - -0.0132 (22 endpoints, -0.184 ns), ``staging[60]`` to ``request_data[60]``
   * - shift, SS
     - +0.2911, ``u_regs.u_slave.request_address[2]`` to ``u_regs.u_core.cfg_virtual_columns[20]``
     - +0.0131, as in func
   * - shift, TT
     - +0.4666, ``u_regs.u_slave.request_coef`` to ``u_regs.u_core.coef_wr_data[52]``
     - -0.0024 (5), as in func
   * - shift, FF
     - +0.5541, as at TT
     - -0.0132 (22), as in func

At SS the 640 missing endpoints are the classifier's first stage (326 of
542 read from the routed database with the flow's parasitics), the input
register ``u_stripe.beat_data`` (132), the luma lanes' first stage (64) and
the ring (11). The worst path crosses from the window's class registers in
the middle of the core to the classifier, which the placement split into a
band in the west half and a block in the south-east (``release_3.png``). No
lane's final sum misses: the path that led release_2 is not critical here.

The hold misses are inside the AHB-Lite slave on fabric_clk: the capture
register's leaf buffer (``clkbuf_leaf_8_fabric_clk``) arrives 61 ps after
the launch register's at FF, on a 46 fF branch of the fabric tree.

Slew: 997 pins over the limit at SS in both modes, 606 at TT and 638 at FF,
led by ``place34606/A`` at 0.709 ns and ``_185566_/B1`` at 0.708 ns (0.32
ns); these are signal nets whose routed wires are slower than the global
route's estimate that the repair used. The scan enable pins of the clock
gate clones, which led release_2's list, are no longer in it. Capacitance:
2 outputs over the limit in every mode and corner, ``_139368_/Y`` at 25.97
fF and ``_127020_/Y`` at 25.25 fF at SS (23.04 fF).

The clocks check passes every measured item: core_clk port-register skew
39.4 ps at SS (50 ps), fabric_clk 39.0 ps (125 ps), clock-pin slew 45.1 ps
at TT (60 ps). It fails only because signoff/pending at ca58961 still lists
rows for port skew and clock slew, which the command asks to remove, as it
does for the setup row at TT. Routing, DRC (86,244 markers in 18 rules that
stock blocks break too, not judged) and LVS pass. IR drop is 1.90% on VDD
and 1.87% on VSS at 124.5 mW on the workload at TT. The bench, coverage
(99.7% and 99.5%), mutants (90.0% and 80.0%), equivalence, gate-level
simulation, crossings, constraints, exceptions, power grid, placement,
parasitics, corners and goals pass.

Own checks
----------

The views check passes, the input stream now within its budget in the slow
timing model (518.4 ps from the mean core_clk arrival to the first
register, ``in_data[266]``, at most 570 ps). The clock report fails on 10
of its items:

.. list-table::
   :header-rows: 1

   * - Clock report item (plan's budget)
     - release_2
     - release_3
   * - core_clk insertion at SS (450 ps)
     - 572.9
     - 517.4
   * - core_clk register skew at SS (80 ps)
     - 115.9
     - 85.7
   * - fabric_clk insertion at SS (450 ps)
     - 490.8
     - 411.4 (met)
   * - fabric_clk register skew at SS (80 ps)
     - 179.3
     - 78.6 (met)
   * - Setup skew between connected registers at SS (40 ps)
     - 151.5
     - 58.8, ``u_chroma_lane.u_sum.stage1_negative[0]`` to ``stage2_rows[11]``
   * - Hold skew between connected registers at FF (40 ps)
     - 134.9
     - 53.7, ``u_regs.u_slave.request_data[96]`` to ``request_address[5]``
   * - SRAM clock pins within 25 to 55 ps ahead of their registers at FF
     - 6 of 18
     - 12 of 18; coefficient bank 0 at 22.6 ps, bank 1 at 55.3 ps, chroma line stores 2 and 3 at 69.6 and 75.6 ps, luma line stores at 65.9 and 61.8 ps

The floorplan, scan and SLVT targets on the routed database pass (SLVT
16.8% of 134,336 cells), and so do the scan shift through all eight chains
(1,866 to 1,868 flops in each core_clk chain, 296 in the fabric_clk chain)
and the four-state check.

Release run
-----------

``signoff run signoff/vvc_alf.toml --release`` on the same build took 26
minutes and failed::

   SIGNOFF FAIL vvc_alf (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passes with ``--release`` (18 of 18 figures compared). The
items open at release 1.1 are setup at SS, hold at TT and FF in both modes,
and slew and capacitance in every mode and corner. The clocks check fails
only on the two stale pending rows of ca58961 for port skew and clock-pin
slew, whose items pass; the commit that records this run removes those rows
and the one for setup at TT. The own checks leave the clock tree budget
open.

Compared with the README
------------------------

Before this run the README gave release_2's figures. Setup at SS is worse
in its worst path (-222.8 against -153.3 ps) and far better in its extent
(640 endpoints and -34.3 ns against 2,821 and -115.5 ns); setup at TT is
met (+9.1 against -19.2 ps); hold at FF is -13.2 ps on 22 endpoints against
-22.1 ps on 32 in func and -26.5 ps in shift. Port skew and clock-pin slew,
open at release 1.0, pass. Slew is about as wide as before (997 pins against
967 at SS) but now on signal nets, not on the scan enable tree.
