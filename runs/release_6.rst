Layout of the RTL with the core reset at clock edges (release_6)
================================================================

release_6 lays out the RTL of c57d1d2 with the unit seeds of seed_1 and the
stages pinned at 7 threads (14 for the detailed route). Synthesis, floorplan
and grid were made from the same RTL, the global placement is seed_1's last
one, and ``make signoff`` then ran from a checkout of 5b93dee, whose stage
hashes matched those results. The flow scripts after the global placement
and the constraints are those of release_4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (clock time)
     - Slow corner setup WNS (ps), TNS (ns)
     - Hold WNS at FF (ps)
   * - Global placement
     - 06:35
     - not timed
     - not timed
   * - Placement, after setup repair (ideal clocks)
     - 06:48
     - repair ended at +50.2 against its margin
     - not judged
   * - Clock tree, after its repair
     - 07:17
     - -55.8, -0.65
     - +16.4
   * - Global route, first route (overflow 10)
     -
     - -129.9, -13.0
     - +9.9
   * - Global route, setup repaired and routed afresh
     -
     - -75.1, -7.9
     - -13.9
   * - Global route, end (3 congested edges)
     - 08:19
     - -54.6, -6.1
     - +6.6

Against release_5 (RTL of 52af52b, no seeds) the global route stage ends
103 ps and 32 ns better and with 3 congested edges instead of 299, and
against release_4 (RTL of d906573) 58 ps and 21 ns better with the same 3
edges. The first route overflowed on 10 edges (release_5: 159)::

   Total          8306963       2252573           27.12%             4 /  0 / 10
   [INFO GRT-0018] Total wirelength: 1515404 um
   global route: 3 congested edges (at most 400), listed in build/flow/reports/6_congestion.rpt

The setup repair at global route ended on the classifier's first stage
(``u_classify.stage1_rows[139]``, -42.5 ps in the repair's own table), and the hold repair at 23.0 ps of its 25 ps margin after
2,210 iterations, the last several hundred without a change of the worst
slack. The design area is 35,064 um2 at 57%, and SLVT takes 14.8% of the
cells.

.. image:: release_6.png

The picture is the database at the end of the global route stage, cells
shaded by unit; the routed database gives the same picture. The units stand as in release_4: ring at the west end,
window in the middle, classifier south of it, the lanes, the chroma lane and
the CC-ALF in the east half.

Detailed route and sign-off
---------------------------

The detailed route ended without a violation in 59:39 at 14 threads (57,103
violations after its first iteration, 11,970 after the second; release_5:
107,788 and 41,346). The repair stage's flavour swaps then took the
extracted slow corner from -76.5 ps and -5.8 ns to -41.2 ps and -1.4 ns,
with hold at FF +2.7 ps in the flow's own timing::

   extracted, after flavour swaps
   slow  setup worst slack    -41.2 ps
   fast  hold  worst slack      2.7 ps
   tns max -1403.59

Own checks of ``make signoff`` on the routed database: views PASS (``in_valid``
reaches the first register 432.8 ps after the mean clock arrival at SS,
against 570 ps; release_4 missed with 577.9), floorplan PASS, scan shift
through all eight chains PASS, four-state PASS, core reset sweep PASS, and
clocks FAIL on 7 items: ``core_clk`` insertion 486.5 ps (450), register skew
121.0 ps (80), setup skew between connected registers 78.3 ps and hold skew
45.6 ps (40 each), and 3 of 18 SRAM clock pins 63.3 to 72.2 ps ahead of the
registers at FF (25 to 55). ``fabric_clk`` met (334.7 and 65.4 ps).

The sign-off command ended on SIGNOFF FAIL (slack, clocks; electrical
open), after 237 minutes for the whole ``make signoff``::

   FAIL  slack        41 of 44 items passed, 1206 s
           fail setup/func/SS: -0.041191 ns (at least 0), u_stripe.u_window.class_window[121]$_DFF_P_/QN
           to u_classify.stage1_rows[139]$_DFF_P_/D; 121 of 29199 endpoints miss, by 1.404 ns in all
   FAIL  clocks       15 of 16 items passed, 2310 s
           fail port_skew/func/SS/core_clk: 0.051188 ns (at most 0.05), u_stripe.beat_data[219]$_DFFE_PP_/CLK
           at 0.4484, mean 0.3972; 2 of 672 port registers over
   OPEN  electrical   7 of 13 items passed, 1193 s
           fail slew/func/SS: 138 pins over; worst _141880_/B 0.4266 ns (at most 0.32)
   SIGNOFF FAIL vvc_alf (not signed off): 25 passed; failed: slack, clocks; open: electrical

The two other items of the slack group were the pending hold rows of
release_4, which no longer fail: hold is met in every mode and corner (+2.7
ps at FF, +15.9 ps at SS), and the rows are removed. Routing, DRC, LVS, IR
drop (1.89% at 119.5 mW), the grid, crossings, equivalence, the RTL
comparison, gate-level simulation, bench, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - Check
     - release_4 (RTL of d906573)
     - release_6 (RTL of c57d1d2)
   * - Setup at SS
     - -109.1 ps, 544 endpoints, -25.1 ns
     - -41.2 ps, 121 endpoints, -1.4 ns
   * - Hold at FF
     - -3.45 ps, 7 endpoints
     - +2.7 ps
   * - Slew over the limit at SS
     - 39 pins
     - 138 pins
   * - Port-register skew on core_clk
     - 33.9 ps
     - 51.2 ps (at most 50)
   * - Views check
     - fail (``in_valid`` 577.9 ps)
     - pass (432.8 ps)
   * - IR drop
     - 1.90%
     - 1.89%

Left open: the setup misses between the window and the classifier's first
stage, the slew misses (not diagnosed further; they rose from 39 to 138
pins), the port skew of two input registers and the clock tree's budget.
``signoff run --release`` was not run.
