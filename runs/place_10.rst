Registers kept apart for each luma lane (place_10)
=================================================

place_9 left 58 endpoints below -50 ps, in five groups::

    slack   endpoints below 0   group
   -108.7       5   u_classify.class_idx
    -96.3      48   u_chroma_lane.u_sum.stage1_pair_sum
    -69.3     249   u_classify.stage1_rows
    -62.0      84   g_luma[*].u_luma_lane.u_sum.stage1_pair_sum
    -61.1     671   u_stripe.u_ring.window_context

Three causes were read from the paths:

* The class index register sat next to the coefficient address select, and
  the last gate of the product comparison drove 39 fF to it (123 ps of wire,
  411 ps of slew at the D pin).
* The chroma lane's clipping indices came from the coefficient registers
  170 to 260 ps away, and the index selected the bounds ahead of both 12-bit
  comparisons.
* Synthesis had merged 170 of the 480 luma lane input registers, whose
  inputs are equal where one lane's tap reads the sample of another tap of
  the other lane. One register then drove taps in both lanes, through
  a BUFx10, an INVx1 and two BUFx3 (320 ps before the first gate of the
  clip).

The RTL was changed for all three. The classifier registers the product
comparison's sign and both candidate classes and selects the class after the
register. The chroma lane's filter sum compares each sample with all three
bounds and lets the late index pick among the results. Each luma lane's input
registers were written in their own block with a ``keep`` attribute, so that
synthesis kept all 480 and the 20 centres.

Placed with place_9's script, the result was worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - place_9
     - place_10
   * - Setup WNS before repair_timing (ps)
     - -280.0
     - -446.7
   * - Setup WNS at placement (ps)
     - -108.7
     - -178.2
   * - Setup TNS at placement (ns)
     - -21.2
     - -164.1
   * - Endpoints below -50 ps
     - 58
     - 1,392
   * - Standard cells
     - 119,919
     - 122,630
   * - Wire length after detailed placement (um)
     - 1,227,449
     - 1,361,344

The class index and the chroma lane left the list (-3.3 and -51.3 ps), but
the wire length grew by 11% and the window's paths all got longer: the luma
registers' own inputs (-126.0 ps), ``window_context`` (-111.3 ps, 1,627
endpoints), ``class_window`` (-113.5 ps) and the classifier's first stage
(-178.2 ps, 359 endpoints). The copies moved the two-lane wire into the cycle
before, which had no slack for it. The ``keep`` change was taken back, and
the other two were kept for place_11.
