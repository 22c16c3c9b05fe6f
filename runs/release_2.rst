Release 1.0: clean make signoff at 2d48ded (release_2)
======================================================

release_2 is ``make signoff`` from a clean checkout of 2d48ded, with an
empty build folder, on the machine's 15 cores (8 threads a stage, 14 for the
detailed route). It is the run of release 1.0. The RTL is the frozen RTL
(423a012). The only change from the scripts of route_12 is the global route
stage's bound on congested edges, raised from 250 to 400 so that the frozen
RTL's global route reaches the detailed router.

The run went from synthesis to the end of the sign-off command in 3 hours
30 minutes, and ``make signoff`` ended with an error because the views
check, the clock report and the sign-off command failed::

   VIEWS FAIL: 1
   CLOCK FAIL: 18
   FLOORPLAN PASS
   SCAN PASS: 2125 core_clk and 2125 fabric_clk shift cycles, 256-bit pattern
   FOURSTATE PASS
   SIGNOFF FAIL vvc_alf (not signed off): 22 passed; failed: routing, drc, lvs, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (h:mm after the start)
     - Slow corner setup WNS (ps), TNS (ns)
     - Hold WNS at FF (ps)
   * - Synthesis, floorplan, grid
     - 0:07
     - not timed
     - not timed
   * - Global placement, placement
     - 0:31
     - not recorded here
     - not recorded here
   * - Clock tree, after its repair
     - 0:50
     - -28.6, -5.2
     - -3.1
   * - Global route, first route
     - 1:41
     - -268.3, -263.9
     - -49.1
   * - Global route, after setup repair and the fresh route
     - 1:41
     - -236.6, -153.3
     - -120.0
   * - Global route, end (333 congested edges)
     - 1:41
     - -172.3, -152.6
     - -19.8
   * - Detailed route (8 iterations, 0 violations)
     - 2:35
     - -163.0, -163.8 extracted
     - -23.4
   * - Flavour swaps on the routed database
     - 2:40
     - -153.3, -93.7
     - -23.4
   * - GDS, views, own checks
     - 2:56
     - as above
     - as above
   * - Sign-off command (34 minutes)
     - 3:30
     - -153.3, 2,821 endpoints, -115.5
     - -22.1 (func), -26.5 (shift)

The detailed router cleared the 333 congested edges in 8 iterations and 49
minutes, with a peak of 27 GB. Global routing after hold repair found 1,314
hold endpoints, and the repair stopped on the margin warning (RSZ-0064) after
inserting 8 buffers. The flavour swaps took SLVT from 12.5% to 16.6% of the
cells in 8 rounds, the last of which swapped only 14 cells on 2,486 missed
paths, so the rest of the repair needs sizing and buffering with a second
route, which ``make signoff`` leaves out (``FLOW_ECO_REROUTE=0``).

Sign-off
--------

Timing at each corner and mode (sign-off command, extracted, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst hold endpoint
   * - func, SS
     - -0.1533 (2,821 endpoints), ``g_luma[1]`` lane's final sum
     - +0.0215
     - line store SRAM read data
   * - func, TT
     - -0.0192 (57 endpoints), ``in_data[266]`` to the ring context
     - -0.0013 (1)
     - ``ahb_hwdata[17]`` to ``request_data[113]``
   * - func, FF
     - +0.0371
     - -0.0221 (32)
     - ``cc_taps[45]`` to the CC-ALF first stage
   * - shift, SS
     - +0.3538
     - +0.0140
     - ``ahb_hwdata[17]``
   * - shift, TT
     - +0.5338
     - -0.0106 (1)
     - ``ahb_hwdata[17]``
   * - shift, FF
     - +0.6298
     - -0.0265 (32)
     - ``ahb_hwdata[17]``

Routing, DRC and LVS find nothing on this database: the three checks fail
only because signoff/pending at 2d48ded still lists rows for them, which
the command asks to remove::

   fail pending/*: nothing fails under the pending row vvc_alf:drc: remove the row
   note: 86859 markers lie in 16 rules that stock blocks break too, and are not judged

The electrical check finds 967 pins over the slew limit at SS, led by the
scan enable pins of the clock gate clones (0.669 ns against 0.32 ns), and two
outputs over the capacitance limit (24.86 fF against 23.04 fF). The clocks
check finds core_clk port-register skew of 59.6 ps at SS (34 of 3,206 port
registers over 50 ps), fabric_clk 128.7 ps (1 of 186 over 125 ps), and 64.9
ps of clock-pin slew at TT on 3 pins. IR drop is 1.93% on VDD and 1.87% on
VSS at 127.4 mW on the workload at TT. The bench, coverage, mutants (90.0%
and 85.0%), equivalence, gate-level simulation, crossings, power grid,
placement and goals pass.

Own checks
----------

The clock report (``scripts/clock_report.tcl``) gives core_clk 572.9 ps of
insertion and 115.9 ps of register skew at SS, fabric_clk 490.8 and 179.3
ps, 151.5 ps of setup skew between connected registers of the slave, and 12
of 18 SRAM clock pins more than 55 ps ahead of their registers at FF. The
views check fails on the input stream's budget in the slow timing model::

   FAIL  slow in_* inputs: 604.0 ps from the mean core_clk arrival to the first register (in_valid), at most 570.0 ps

The floorplan, scan and SLVT targets on the routed database pass (SLVT
16.6% of 135,678 cells), and so do the scan shift through all eight chains
and the four-state check.

Release run
-----------

``signoff run signoff/vvc_alf.toml --release`` on the same build took 33
minutes and failed, because with ``--release`` the pending rows no longer
hold a miss open::

   SIGNOFF FAIL vvc_alf (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The items open at release 1.0 are setup at SS and TT, hold at TT and FF in
both modes, port-register skew on both clocks, clock-pin slew at TT, slew
and capacitance in every mode and corner, and the three stale pending rows
for routing, DRC and LVS. The own checks leave the clock tree budget and
the input stream's budget in the slow timing model open.

Compared with the README
------------------------

Before this run the README gave signoff_4's figures (route_10 with SLVT
swaps, eco_4): -152.3 ps and 2,524 endpoints at SS against -153.3 ps and
2,821 here, hold -19.6 ps at FF against -22.1 ps, and 1,051 slew pins
against 967. The routing, DRC and LVS misses of signoff_4 are gone. Setup at
TT (-19.2 ps) is a new miss, and fabric_clk's port skew is over by 3.7 ps.
route_12, with the same scripts, ended the global route stage at -69.9 ns
of TNS where this run ended at -152.6 ns: the placement stage again did not
repeat. A second run of that stage at 8 threads from release_2's global
placement gave a database that differs in the orientation of two cells,
from ``optimize_mirroring``, and the later stages amplify such differences.
