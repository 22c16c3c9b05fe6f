Laplacians in one addition, registers moved onto their driver (place_13)
========================================================================

Two changes were added to place_11:

* The classifier forms each Laplacian, 2 * middle - first - second, as one
  3:2 row over 2 * middle + 1, ~first and ~second, with the remaining +1 in
  the free lowest bit of the carry row, and one carry-propagate addition.
  Before, synthesis built it as two subtractions in series, and the first
  stage of the classifier missed by 24 ps in place_11 and by 178 ps in
  place_10. The bench passes with the change and fails when the +1 in the
  carry row is dropped (``test=workload``: output 3 at edge 180, luma
  differs).
* After ``repair_timing`` the placement script moves every register that
  still misses by more than 20 ps and lies more than 15 um from the gate that
  drives its D pin onto that gate, takes out the buffers between them and
  repairs again (place_11 gives the reason).

From the stage log::

   final |  48 |  2497 |  210 |  6 |  495 | +0.1% |  -42.071 |  -3894.3 | -113.4 | 11 | u_classify.stage3_diagonal_main$_DFF_P_/D
   u_classify.stage3_diagonal_main$_DFF_P_: 264.9 um from _108630_, 1 buffers, slack -42.1 ps
   registers moved onto their D driver: 1
   final |   6 |   234 |   20 |  2 |   20 | +0.0% |   -5.322 |  -1110.8 |  -10.4 |  3 | u_classify.stage2_vertical_wins$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - place_9
     - place_11
     - place_13
   * - Setup WNS before repair_timing (ps)
     - -280.0
     - -177.4
     - -149.3
   * - Setup WNS at placement (ps)
     - -108.7
     - -81.6
     - -3.1
   * - Setup TNS at placement (ns)
     - -21.2
     - -0.6
     - -0.006
   * - Endpoints that miss
     - 1,177
     - 72
     - 3
   * - Standard cells
     - 119,919
     - 121,045
     - 121,863
   * - SLVT share
     - 15.8%
     - 14.5%
     - 14.2%
   * - Design area (um2)
     - 33,947
     - 34,070
     - 34,146
   * - Wire length after detailed placement (um)
     - 1,227,449
     - 1,237,553
     - 1,248,125

The three endpoints that still miss are two registers of the classifier's
first stage (-3.1 ps) and the register of the vertical-against-horizontal
comparison (-2.2 ps). Placed setup is now within the 50 ps wanted before
the clock tree, with ideal clocks, the 5% derates and 30 ps of uncertainty.
Hold at placement (-11.5 ps, ideal clocks) is only indicative.
