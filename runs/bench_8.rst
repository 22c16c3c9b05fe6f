Core reset taken at clock edges (bench_8)
=========================================

The RTL is c57d1d2 with the bench of 02d9184 and the gate-level sweep of
0452f7f. It replaces the core reset view of 52af52b.

Cause
-----

In 52af52b the slave's view of ``core_rst_n`` was the output of a reset
synchronizer whose stages the pin clears at once. That view went as data into
the slave's state, ``request``, ``ahb_hresp`` and the settle count. When the
pin fell shortly before a ``fabric_clk`` edge, some of those flops took the
fall at that edge and the others one edge later, so the state no longer
agreed with itself. The core's own reset did the same to ``out_valid``, which
took it as a synchronous reset, and to the load enable of ``out_data``, which
passes one gate more. Neither shows in a zero-delay simulation.

Fix
---

Each reset synchronizer keeps its two stages cleared by the pin, and its
output now goes through one plain flop, so the reset that the core logic and
the slave's state take changes only at clock edges. The second stage still
falls with the pin and drives one asynchronous clear, that of the slave's
``request`` flop, so that a request launched after the fall, before the view
shows it, never reaches the core. In the slave, a low view now ends an access
with ERROR even when its acknowledge arrives at the same edge, because that
acknowledge can come from a request that the core served after the pin fell.

A first version (7b1b166) caught the pulse in a first stage that held itself
low until a plain second stage had taken it, which kept every release edge of
52af52b. The crossings check of the sign-off command rejects that structure
on the synthesized netlist::

   FAIL  crossings    7 of 8 items passed, 144 s
           fail reset/core_rst_n: core_rst_n to u_core_reset.catch_stage: stage 1 of 2
           (u_core_reset.catch_stage) must feed one flip-flop of its own clock and nothing else,
           and feeds u_core_reset.catch_stage, u_core_reset.sync_stage, ...

The version of c57d1d2 passes it (8 of 8 items) on its synthesized netlist.
The plain flop costs one edge at release: the slave serves core accesses from
``F+3`` and the core takes beats from ``C+3`` (interface specification,
Resets).

Tests
-----

``make reset-sweep`` synthesizes ``alf_regs`` with Yosys to generic cells, once
in the RTL's state encoding and once recoded one-hot, and runs it in Icarus
with 15 ps a gate and 20 ps from clock or clear to output. ``core_rst_n``
falls every 2 ps from 60 ps after to 160 ps before each of the ``fabric_clk``
edges ``A+1`` to ``A+6`` of a ``VIRTUAL_COLUMNS`` write or read at ``A``, for
pulses of 3 ns, 1.2 ns and 50 ps, at two clock phases. Each fall checks the
response and its shape, then a ``STATUS`` poll, ``VIRTUAL_COLUMNS`` at zero, a
write of 0x2AA and its read-back.

.. list-table::
   :header-rows: 1

   * - RTL
     - Encoding
     - Failing falls in each of the six sweeps (of 1,332)
   * - 42aa763 (RTL of 52af52b)
     - RTL
     - 84 (OKAY without the access, ERROR of two first cycles, a request left
       high that hangs the bus)
   * - 42aa763
     - one-hot
     - 142 (OKAY without the access, accesses after the reset that end OKAY
       without reaching the core or hang)
   * - c57d1d2
     - RTL and one-hot
     - 0 (397 OKAY, 935 ERROR)

The bench follows the new edges, and ``output_hold`` now lets the reset take
effect at the edge of the output register's load. It fails when the load
loses its reset gate. The new test ``core_reset_slow_fabric`` runs
``fabric_clk`` at 10 and 20 ns and lets ``core_rst_n`` fall before the edge at
which the slave launches a write. It fails in 38 of 66 cases when the
``request`` flop loses its asynchronous clear, which no earlier test saw.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - PASS, 12 runs, 16 of 16 items, 8 cycles a block, latency 28 and 44
       cycles with waits
   * - ``make coverage``
     - PASS, lines 99.8% (1,112 of 1,114), branches 99.3% (443 of 446)
   * - ``make mutants``
     - PASS, 93.3% over all modules and 85.0% in control logic, with the
       survivors of bench_7 (11, 19, 99, 101, 106)
   * - ``make reset-sweep``
     - PASS, 12 sweeps, 0 of 15,984 falls fail, 135 s

Not covered
-----------

* The ``out_valid`` and ``out_data`` registers were not simulated at gate
  level. They take the core's reset from the plain flop, so both see it at the
  same edge, and ``output_hold`` checks them at RTL. A whole-block gate-level
  sweep was estimated at 0.5 to 1.5 hours and not run.
* The sweep's flops have no setup window and never go metastable, so a
  synchronizer never takes an extra cycle there. Delays are uniform and the
  netlist is Yosys's generic cells, not the ASAP7 netlist.
* Coverage no longer reaches the core's reject branch (a request seen before
  the core is armed again). The slave's clear makes it unreachable at the
  rated clocks in the bench, and it stays as a guard.
* The release edge ``C+3`` is not observable at the ports, because ``RUN`` can
  be written only from ``F+3``. The bench shows only that earlier beats are
  ignored.
