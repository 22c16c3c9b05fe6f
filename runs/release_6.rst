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
shaded by unit. The units stand as in release_4: ring at the west end,
window in the middle, classifier south of it, the lanes, the chroma lane and
the CC-ALF in the east half.

Detailed route and sign-off
---------------------------

The detailed route started at 08:19.
