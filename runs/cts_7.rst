Tree stage with smaller clusters and balanced subtrees (cts_7)
==============================================================

place_11's database went through the tree stage with the changes of cts_5
and cts_6: sink clusters of at most 20 um and 12 sinks, a balancing step for
the gate subtrees, and the macro clock move refusing a driver more than
40 um from the pin. From ``5_cts_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After balancing
   * - Slow setup WNS (ps)
     - -265.2
     - -195.0
   * - Slow and fast hold WNS (ps)
     - -126.2, -92.3
     - -70.2, -66.4
   * - Slow setup TNS (ns)
     - -113.5
     - -100.8

Balancing added 20 BUFx4 ahead of the gates and brought the subtree means
to between 521.5 and 546.0 ps, against a target of 535.9 ps. Mean insertion
at the registers was about 80 ps lower than in cts_5. The 18 macro clock
pins moved up zero to three levels, and none hung on a far driver: the worst
slow-corner slew at a macro clock pin before the move was 143.4 ps, at a
stripe buffer's read clock.

In this tree the ungated registers hang below the same root buffer as the
gates, so they formed no branch of their own and were not balanced as a
group; that is a gap of the step.

The run was stopped during setup repair, at -85.3 ps on the classifier's
first stage (the path that place_13 changed in the RTL), so hold repair and
the figures after repair are missing.
