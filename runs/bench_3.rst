Bench, coverage and mutants on commit e339747 (bench_3)
=======================================================

The RTL of 7d756f5 and e339747 changes the classifier's last stage and its
Laplacians and the chroma lane's clipping. The bench was not changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench``
     - PASS, 12 runs, 16 of 16 bench items, 8.000 cycles per block, latency 28
       and 44 cycles with waits
   * - ``signoff run --only coverage``
     - PASS, lines 99.7% (974 of 977), branches 99.5% (395 of 397)
   * - ``signoff run --only mutants``
     - PASS, 26 of 30 over all modules (86.7%, bar 85%), 16 of 20 in control
       logic (80%, bar 70%)

The new Laplacian was seen to fail the bench once, with the +1 in the carry
row's lowest bit dropped (``test=workload``: output 3 at edge 180, luma
differs; ``test=ctu32`` failed the same way).

The draw changed with the RTL, but the survivors are the same four and four
as in bench_2, at shifted line numbers: ``alf_line_store.sv:52``,
``alf_chroma_lane.sv:45``, ``alf_clock_gate.sv:8`` and ``alf_ring.sv:307``
over all modules, and ``alf_line_store.sv:206``, ``alf_ring.sv:169``,
``alf_engine_queue.sv:87`` and ``alf_line_store.sv:170`` in control logic.
bench_2 gives the argument for each; none of them was proved equivalent.
