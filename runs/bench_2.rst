Bench, coverage and mutants on commit e1204e7 (bench_2)
=======================================================

Commit e1204e7 changed the clock gates of the input register and of the
window context. Their enables no longer come from ``in_valid``: each gate
opens in every cycle in which a beat at 8-cycle spacing can be taken at the
stream position, and ``in_valid`` selects the new data behind it. The same
commit added a check to the bench's ``swap`` run. It sweeps a picture start
one core edge at a time across the window in which a swap request can be
served, at both phases of the fabric clock against the core clock (36
cases), and checks that the picture's blocks and ``BANK`` name the same bank
and that a request left pending is served by the next picture start.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench``
     - PASS, 12 runs, 16 of 16 bench items, 8.000 cycles per block, latency 28
       and 44 cycles with waits
   * - ``signoff run --only coverage``
     - PASS, lines 99.4% (943 of 949), branches 99.2% (393 of 396)
   * - ``signoff run --only mutants``
     - FAIL, 25 of 30 over all modules (bar 85%), 16 of 20 in control logic
       (bar 14)

The new check was seen to fail. With the registers made to take the swap
from the live request at a picture start, which is the race found earlier by
a directed simulation, the ``swap`` run fails at exactly the coincident edge
in both phases::

   FAIL at 49880.4 ns: swap_edge: picture start 7 edges after the request's
   address phase: 8 of 8 blocks left, 0 of them filtered with bank 0, which
   BANK names, and 8 with bank 1

The check has one known weakness. The serving edge of a register write is
not fixed by the interface specification, so an RTL that consistently took a
request served at the picture-start edge for that same picture would look
like a shorter crossing and pass.

Mutant survivors
----------------

The draw changes with the RTL, so this draw differs from bench_1's. Every
survivor over all modules is thought to change no port behaviour. None of
these arguments was proved by a tool, and the check stays failed.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Reason, not proved
   * - ``alf_line_store.sv:52``
     - reset value of ``fetch_luma`` stuck at 1
     - The first fetch of every picture sets it before it is read.
   * - ``alf_reset_sync.sv:22``
     - ``scan_mode`` inverted, so the core reset skips its synchronizer
     - The core then leaves reset two edges early, but ``RUN`` is clear until
       an AHB-Lite write at ``F+2`` or later, and the slave has its own
       synchronizer of ``core_rst_n``.
   * - ``alf_chroma_lane.sv:43``
     - bit 2 of ``corrected`` stuck at 1 in ``corrected < 0``
     - Only the sign bit decides the comparison.
   * - ``alf_clock_gate.sv:8``
     - test enable inverted on the ring's extra-row gate
     - The gate is then always open, and ``take_extra`` still selects the
       data. Since e1204e7 this gate only saves power.
   * - ``alf_ring.sv:307``
     - ``!rst_n`` stuck at 0 in the top context gate's enable
     - The context registers have no reset.

The four survivors in control logic are ``alf_line_store.sv:206`` (the chroma
gate held open in reset), ``alf_ring.sv:169`` (stripe-buffer read enable stuck
at 1), ``alf_engine_queue.sv:87`` (age saturation) and ``alf_line_store.sv:170``
(``near_valid`` stuck at 1), with the reasons given in bench_1.
