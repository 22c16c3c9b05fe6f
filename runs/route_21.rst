Input register without a data enable (route_21)
===============================================

The placement of 7e99e4b (release_4, the same scripts) ends with 236 of its
243 failing endpoints in one group, ``in_valid`` to ``u_stripe.beat_data``
at -36.3 ps with placement parasitics. ``in_valid`` arrives 400 ps into the
cycle and, through the accept term, selects the data of all 272 input
register bits, so the net and its buffer tree reach the whole register.

route_21 removes that select on branch ``iv`` (32decdf, RTL only). The input
register already sits behind a clock gate that opens only at 8-cycle spacing
after a beat, so it now takes ``in_data`` on every cycle that the gate is
open, valid or not, and holds each beat for the seven cycles after it. The
bench passes all twelve runs with random data on the invalid cycles (36 s),
and coverage is 99.7% of lines and 99.5% of branches. Mutants were not run.
Synthesis gives 110,165 cells against 110,622. The flow ran at 6 threads
beside release_4 and was stopped in the global route stage.

.. list-table::
   :header-rows: 1

   * - Step (SS setup WNS in ps, TNS in ns)
     - release_4 (7e99e4b)
     - route_21
   * - Global placement: last routing overflow, overflowed tiles
     - 174.6, 1.91%
     - 1,787.3, 11.97%
   * - Placement, before and after setup repair (ideal clocks)
     - -186.2, -42.7; -39.5, -5.2
     - -282.9, -55.0; -26.7, -0.3
   * - Tree stage: after the tree, after balancing, after repair
     - -121.1, -104.7, -95.8 (-20.0)
     - -77.1, -84.1, -60.7 (-4.6)
   * - First global route
     - -142.3, -36.7; 0 overflow
     - -753.3, -1,016.6; 64,590 overflow, 2.79 m of wire against 1.78 m

The change does what it was meant to do on the timing: the input register
group is gone, and the tree stage ends 35 ps and 15 ns better than
release_4's. The global placement, however, arranged the units differently.
The routability iterations started from a weighted congestion of 1.37
instead of 1.20 and stopped after ten iterations at 1.23, the luma lanes
went to the north-west under the coefficient store, and the classifier was
split into a west and an east part with the window and ring between them.
The first global route then overflowed on M2, M4 and M6 (22,493, 27,128 and
12,104), and the run was stopped there.

The netlist change is small, but the global placement's arrangement of the
units follows from it in ways that no setting holds: this run and
route_20 differ far more in placement than in logic. Until the units'
positions are held by the floorplan (regions for the lanes and the
classifier beside the window), a change like this one cannot be judged on
its own, and it is not merged.
