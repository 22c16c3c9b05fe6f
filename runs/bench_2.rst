Bench, coverage and mutants on commits e1204e7 and 4bbb539 (bench_2)
=====================================================================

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
     - FAIL on e1204e7 and 4bbb539 with the bench of those commits, 25 of 30
       over all modules (bar 85%), 16 of 20 in control logic (bar 70%); PASS
       with the short-reset check below, 26 of 30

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

A short core reset
------------------

On 4bbb539 the mutant check drew the same 30 mutants and caught 25. One
survivor, the core reset taken past its synchronizer (``alf_reset_sync.sv:22``),
pointed at a gap in the bench: no run applied a ``core_rst_n`` pulse that
covers no ``core_clk`` edge. The specification asserts the reset
asynchronously, so such a pulse must still reset the core. The ``core_reset``
run now applies a 0.23 ns pulse in mid-picture with ``RUN`` set, over exactly
one ``fabric_clk`` edge, and checks that no output follows, that an address
phase at ``F`` gets ERROR and one at ``F+2`` or later is served, and that
``STATUS``, ``CONTROL``, ``ERROR_COUNT``, ``BANK``, ``CTU_SIZE`` and both
virtual-boundary registers read their reset values. With the mutation made by
hand the run fails::

   FAIL at 9624.0 ns: out_valid high at edge 388 where no output is due
   FAIL at 9645.4 ns: core_reset: short pulse: PICTURE_SIZE reads 00030003

With the new check, mutants pass: 26 of 30 over all modules (86.7%) and 16
of 20 in control logic. Coverage passes with 99.7% of lines (949 of 952)
and 99.5% of branches (394 of 396). The specification gives no minimum
pulse width, and it does not say whether the slave sees a pulse that covers
no ``fabric_clk`` edge, so the check places the pulse over one.

Mutant survivors
----------------

The draw changes with the RTL, so this draw differs from bench_1's. The
four survivors over all modules left after the short-reset check are thought
to change no port behaviour. None of these arguments was proved by a tool.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Reason, not proved
   * - ``alf_line_store.sv:52``
     - reset value of ``fetch_luma`` stuck at 1
     - The first fetch of every picture sets it before it is read.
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
