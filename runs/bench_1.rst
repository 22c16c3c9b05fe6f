Bench and mutants on commit d8670fc (bench_1)
=============================================

``signoff run signoff/vvc_alf.toml --only lock,design,bench`` passed all
twelve runs of the top-level bench on the RTL::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        16 of 16 items passed, 40 s
   figures: bench_block_cycles=8 bench_max_latency_cycles=28 bench_max_queued_latency_cycles=44

The twelve runs take about 6 s of simulation together, and Verilator builds
the bench with the RTL in about 30 s. An earlier form of the bench, with its
steps as module tasks, was inlined by Verilator into one coroutine of about
250,000 lines of C++ and took 18 minutes to compile. Moving the steps into
methods of one class brought the file to about 1,100 lines.

Two faults of the RTL were found by the bench on the way. Several windows
dropped at one edge counted once in ``ERROR_COUNT.DROPS`` (8 where 9 were
due), which the engine queue now reports as a count per edge. Outputs of
pictures with a broken slot rule carried wrong side information, which the
interface specification now leaves unspecified, like their samples.

``signoff run --only mutants`` (367 s on three cores) caught 27 of 30
mutants over all modules and 16 of 20 in control logic, against bars of 26
and 14. The seven survivors, each a weakness of the bench until a test
catches it:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Probable reason, not proved
   * - ``alf_regs_core.sv:90``
     - ``response_error`` stuck at 0 on a served or refused request
     - No run leaves a request high across a core reset, which is the only
       case in which the core refuses one.
   * - ``alf_line_store.sv:52``
     - reset value of ``fetch_luma`` stuck at 1
     - The first fetch of every picture sets it before it is read.
   * - ``alf_chroma_lane.sv:43``
     - bit 2 of ``corrected`` stuck at 1 in ``corrected < 0``
     - Only the sign bit decides the comparison. The proof that it changes
       no output did not finish.
   * - ``alf_line_store.sv:206``
     - the chroma line-store clock gate held open in reset
     - The gate only saves power.
   * - ``alf_ring.sv:170``
     - stripe-buffer read enable stuck at 1
     - Extra reads whose data nothing uses.
   * - ``alf_engine_queue.sv:87``
     - saturation of a queue entry's age
     - An entry older than 31 edges is dropped long before its age saturates.
   * - ``alf_line_store.sv:170``
     - ``near_valid`` stuck at 1
     - The far read-data register is loaded only when its own valid is set.

Not run here: coverage, gate-level simulation and everything after layout.
