Class select after the register, late clipping index, two timing passes (place_11)
===================================================================================

The class and chroma changes of place_10 were kept and the ``keep`` copies of
the luma lane registers dropped. The placement script adds a second
timing-driven pass to global placement at an overflow of 0.29, late enough
that positions are near their final ones. The second pass had been left out
because the placer's own ``repair_design`` once spent 40 minutes on the scan
enable net. With the scan enable tree built before placement it ran without
that stall (its repair_design added 2.1% of cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - place_9
     - place_11
   * - Setup WNS before repair_timing (ps)
     - -280.0
     - -177.4
   * - Setup WNS at placement (ps)
     - -108.7
     - -81.6
   * - Setup TNS at placement (ns)
     - -21.2
     - -0.6
   * - Endpoints that miss, below -50 ps
     - 1,177, 58
     - 72, 1
   * - Standard cells
     - 119,919
     - 121,045
   * - SLVT share
     - 15.8%
     - 14.5%
   * - Design area (um2)
     - 33,947
     - 34,070
   * - Wire length after detailed placement (um)
     - 1,227,449
     - 1,237,553

The groups left after repair::

    slack   endpoints   group
    -81.6       1   u_classify.stage3_diagonal_main
    -43.4       4   u_classify.stage3_hv_class
    -24.3      62   u_classify.stage1_rows
     -6.4       2   u_stripe.u_window.class_window
     -3.9       2   u_chroma_lane.u_sum.stage1_pair_sum

Only one endpoint still misses by more than 50 ps, the register of the
product comparison's sign. Its path has 862 ps of logic and then two
buffers and 80 ps of wire: the register lies 273 um from the gate that
drives it, beside the coefficient address select that it feeds. The three
class registers lie about 160 um from their logic for the same reason.

The RTL leaves nothing to gain on that path, because the wire is the
placement's choice. An experiment on this database, with a script kept
outside the repository, moved every register that missed by more than
20 ps and lay over 15 um from its D driver onto that driver (8 registers),
took out the buffers between them and ran ``repair_timing`` again. The
coefficient address path then missed by 431 ps before repair and 36 ps
during it, and the result was -17.5 ps WNS and -0.24 ns TNS. The step is
now part of the placement script, and place_13 runs it from the start.
