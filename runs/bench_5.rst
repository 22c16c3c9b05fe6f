Ring context written from the input register (bench_5)
=======================================================

At global route most of the setup TNS of the frozen RTL is the input
stream. Each ``in_data`` bit below 240 reached the input register and three
context registers of the ring, all written at the edge that takes the beat,
and ``in_valid`` with the start flag reached the enables of the whole
context, so that about 2,880 context registers across the logic band shared
the 570 ps that the 400 ps input delay leaves (route_9, route_12).

Commit d906573 writes the context and the extra rows one edge later, from
the input register ``beat_data``. A take flag for each of the nine context
blocks and the three extra rows, and one for each of the four context clock
gates, is registered at the beat's edge from ``in_valid``, the start flag and
the stream position, and is the write enable at the next edge. A gate's
enable is still formed from registered state only. The window registers can
load at the write edge, so they read each block as it is after that edge's
write, through a select of two to five inputs. The engine's context advance
falls on the same edge when the window completed by a column's last-row beat
starts at once, and the advance then moves the blocks as written. The port
behaviour and the 28-cycle schedule are unchanged, and the bench was not
changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL (423a012, bench_4)
     - d906573
   * - ``make bench``
     - 12 runs pass, 8.000 cycles per block, latency 28 and 44 with waits
     - 12 runs pass, 8.000 cycles per block, latency 28 and 44 with waits
   * - ``make coverage``, lines
     - 99.7% (1,085 of 1,088)
     - 99.7% (1,100 of 1,103)
   * - ``make coverage``, branches
     - 99.5% (426 of 428)
     - 99.5% (436 of 438)
   * - ``make fourstate``
     - pass (signoff_4)
     - pass
   * - ``make mutants``, all modules
     - 27 of 30 (90.0%)
     - 27 of 30 (90.0%)
   * - ``make mutants``, control logic
     - 17 of 20 (85.0%)
     - 16 of 20 (80.0%)
   * - ``make synth``: cells, flip-flops, area with the macros (um2)
     - 109,060, 13,366, 31,463
     - 110,622, 13,372, 31,526
   * - Register bits reached by ``in_valid``
     - 2,934
     - 400
   * - Register bits reached by each ``in_data`` bit below 240
     - 4
     - 1

The tools' lines for d906573, with the items of the coverage and mutant
reports::

   PASS  bench        16 of 16 items passed, 22 s
   figures: bench_block_cycles=8 bench_max_latency_cycles=28 bench_max_queued_latency_cycles=44
   PASS  coverage     3 of 3 items passed, 29 s
   lines: 99.728 % (at least 90), 1100 of 1103 covered
   branches: 99.543 % (at least 90), 436 of 438 covered
   FOURSTATE PASS
   fourstate: the check fails without a reset, as it must
   PASS  mutants      2 of 2 items passed, 309 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The register counts are taken from the flattened RTL as Yosys elaborates it,
split into single-bit gates before technology mapping, by following each port
bit through logic to the register inputs that it reaches. Of the 400 bits
that ``in_valid`` reaches, 272 are the input register, whose load enable it
still is, 112 are the stream position and picture geometry, the
first-window flags and the slot rule check, and 16 are the ring's take
flags. Before the change the ring's context and extra rows took 2,550 of
the 2,934, since Yosys removes the context rows that no window reads.

Synthesis ran with four threads in 4.5 minutes, and its figures come from
``synth_stat.txt``. A synthesis of 423a012 in a separate build folder gave
bench_4's figures again. The 1,562 added cells, 1.4% of the design, were not
attributed to modules. Of the flip-flops, the ring's take, ready and gate
flags number 20 against 13 before, and synthesis kept one bit fewer of the
side registers of the ring's columns.

Beside the bench, d906573 was simulated against 423a012 with the same inputs
and every output compared in every cycle. The streams were the bench's
stream cases with random extra gaps of up to 24 cycles after 30% of the
beats, and with random data on ``in_data`` between beats. Over 21 runs on
seven cases no output differed, and 12 of them loaded an extra-row window at
the edge that writes the extra rows. The ``slot_rules`` case, whose own
stream breaks the rules 18 times, also agreed. On 12 runs that also shorten
10% of the gaps below the slot rules, ``out_valid``, the side information and
the AHB-Lite outputs agreed in every cycle, and in 4 runs the samples
differed in 8 to 24 cycles. The interface specification leaves the samples
of such a picture unspecified. These simulations are not part of the
repository.

Survivors over all modules are ``alf_line_store.sv:52``,
``alf_chroma_lane.sv:45`` and ``alf_csa_tree.sv:59``, and in control logic
``alf_line_store.sv:206``, ``alf_ring.sv:170``, ``alf_engine_queue.sv:87``
and ``alf_line_store.sv:170``. The draw moved with the ring's edit.
``alf_clock_gate.sv:8``, a survivor of bench_4, is not among them, because
the mutant drawn there this time (a test input inverted at the extra rows'
gate) was proved equivalent, and the classifier's compare tree took its
place. ``near_valid`` stuck at 1 (``alf_line_store.sv:170``) is back in the
control draw, as in bench_3, and ``alf_ring.sv:170`` is bench_4's
``alf_ring.sv:171`` one line up. These two were also simulated against
423a012 on five gap streams each, and no output differed. No mutant was drawn
in the changed lines.

Weaknesses:

- The bench does not exercise the extra rows' select. With it removed, all
  12 runs still pass, so no case loads an extra-row window at the edge that
  writes the extra rows. The gap simulations above do exercise it. The
  advance that meets the write is covered: with the blocks moved as they
  were before the write, the ``ctu32`` and ``workload`` runs fail.
- ``in_valid`` still reaches the 272 bits of the input register through its
  load enable, next to the west pins.
- The input register now feeds the window banks through the ring's select
  and the window's padding in one cycle, and the new take flags feed about
  480 select bits each. Neither path was timed.

Not run: gate-level simulation, equivalence, and the flow beyond synthesis.
The global route figures of the earlier implementation of this change
(route_11, route_13) do not apply to d906573.
