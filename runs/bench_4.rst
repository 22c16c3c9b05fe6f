Bench, coverage and mutants on commit 423a012 (bench_4)
=======================================================

The RTL of 423a012 answers the routed timing of route_5 with changes that
keep every port's behaviour in every cycle. The bench was not changed.

- The window's step selects are one-hot registers decoded from the step
  counter's next value, copied by band group, in place of the decode of
  ``lane_step`` ahead of about 1,000 mux bits.
- The ring's context blocks each take their data selects and their take
  enable from flops of their own, so that ``in_valid`` and the start flag
  meet one registered bit for each 240-bit block.
- The first window that a beat completes is registered with the beat, so
  the window's padding, completion and advance selects, and the ring's
  context advance, start at flops.
- The engine queue's ``take_head`` is a flop with eight copies, one for each
  group of window muxes.
- The classifier's Laplacians give their exact magnitude from one compound
  prefix adder, and its first stage compresses 32 rows to 8 with two levels
  of 4:2 compressors, in place of a 33-row tree of 3:2 counters to 7 rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench``
     - PASS, 12 runs, 16 of 16 bench items, 8.000 cycles per block, latency 28
       and 44 cycles with waits
   * - ``signoff run --only coverage``
     - PASS, lines 99.7% (1,085 of 1,088), branches 99.5% (426 of 428)
   * - ``signoff run --only mutants``
     - PASS, 27 of 30 over all modules (90.0%, bar 85%), 17 of 20 in control
       logic (85.0%, bar 70%)

Synthesis of 423a012 gives 109,060 cells, 13,366 flip-flops and 31,463 um2
(``synth_stat.txt``), against 107,109 cells, 13,251 flip-flops and 31,162 um2
for 51d1f65. The select copies stand in the netlist under their own names.

The survivors are ``alf_line_store.sv:52``, ``alf_chroma_lane.sv:45`` and
``alf_clock_gate.sv:8`` over all modules, and ``alf_line_store.sv:206``,
``alf_ring.sv:171`` and ``alf_engine_queue.sv:87`` in control logic. All six
were survivors of bench_3 at other line numbers, and bench_2 gives the
argument for each. None was proved equivalent.

Weaknesses:

- The ring's per-block flags are registered from the registered beat
  position, one edge later than the decode they replace. They equal it in
  every cycle in which a context gate opens at the 8-cycle spacing, and the
  context advance forces the selects otherwise. The bench passes, but no
  proof covers a core reset, a change of ``run`` or a picture end that lands
  on a beat edge with ``in_valid`` high.
- ``in_valid`` and the start flag, which is a bit of ``in_data``, share one
  gate in the netlist ahead of each block's enable gate, so the port meets
  two gates, not one, before the selects.
- The new flags behind the beat register add a few gates to the position
  logic's input, whose slack was not measured with wires.
- The classifier's first stage lost one logic level on the buffered
  unplaced path (28 to 27; 1,200 to 1,073 ps in OpenSTA without wires), not
  the five that were sought. Variants with more rows in the first stage made
  the second stage the slowest.
