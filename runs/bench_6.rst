Bench cases for the ring's extra rows and the mutant survivors (bench_6)
========================================================================

The RTL is the frozen 423a012. Two checks were added to the bench. One of
the six survivors of the mutant draw is now caught, three were shown with
tools to change nothing at their module's outputs that the ports can see,
and two are argued.

The ring's extra rows had been read by the window only at the 8-cycle
spacing. In the bottom stripe of a full-height bottom CTU row, the beat that
holds the stripe's last main rows completes two windows, so the extra-row
window of the next beat always waited one slot for the engine. The extra
rows then had eight edges to settle before the window loaded them, and a ring
that delivered them one edge late passed every run. The new case
``extra_gaps`` (104x64 luma, CTU 32, one vertical virtual boundary) spaces
every beat of the bottom CTU row 16 to 40 cycles apart, drawn at random by
``tests/gen_cases.py``. The engine is then free when each extra beat comes,
and 25 of the 26 extra-row windows start at the edge of their own beat. The
generator fails unless at least one does, and writes the count into the
case's ``info.txt``. The bench derives the same count from its own schedule
and compares the two. The case is played after ``ctu32`` in the ``ctu32``
run, so the bench still has 12 runs.

The second check clears ``CONTROL.RUN`` next to the last beats of a stripe.
The new case ``clear_run`` (16x32 luma, CTU 32, every filter on) is played
up to beat X of tile column 2, with one more beat two cycles after X. X is
the beat of rows 24 to 27, which completes two windows of column 1, and then
the beat of the extra rows 28 to 31, which completes the extra-row window of
column 1. In both cases the last window waits one slot for the engine. X is
swept one core edge at a time across the window in which the RUN write can
be served, at both fabric phases. Each trial must end in one of three
outcomes that the interface specification allows:

- the late beat is taken and breaks the spacing, with ``RULE_ERROR`` set, a
  count of 1 and the output edges as scheduled
- X is taken and the late beat ignored, and every window that X completed
  still leaves exactly as the model gives it
- X is ignored

The outcomes must come in that order as X moves later, and each must be
seen. The check answers survivor 20, whose extra-row clock gate
stays open and takes the ignored beat into the extra rows. A first form of
the sweep played a picture with every filter off. It caught survivor 20,
whose ignored beat lands in the window's own block, but not a context gate
held open, whose ignored beat reaches only neighbouring rows, so the sweep
now plays the filtered case.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-cases``
     - PASS, 11 cases regenerated with no difference, 25,080 beats
   * - ``make bench`` (``--only lock,design,bench``)
     - PASS, 12 runs, 16 of 16 bench items, 8.000 cycles per block, latency 28
       and 44 cycles with waits
   * - ``make coverage``
     - PASS, lines 99.7% (1,085 of 1,088), branches 99.5% (426 of 428)
   * - ``make mutants``
     - PASS, 28 of 30 over all modules (93.3%, bar 85%), 17 of 20 in control
       logic (85.0%, bar 70%)

::

   PASS  bench        16 of 16 items passed, 24 s
   figures: bench_block_cycles=8 bench_max_latency_cycles=28 bench_max_queued_latency_cycles=44
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 252 s

The new lines of the two runs::

   extra_gaps: 416 beats, 416 outputs checked, 0 of them by edge only, 0 output errors
   extra_gaps: 25 extra-row windows started at their beat's edge
   clear_run: row 24, phase 0: beat after X taken 9 times, X taken and the beat after it ignored 2 times, X ignored 1 times
   clear_run: row 24, phase 1: beat after X taken 9 times, X taken and the beat after it ignored 2 times, X ignored 1 times
   clear_run: row 28, phase 0: beat after X taken 9 times, X taken and the beat after it ignored 2 times, X ignored 1 times
   clear_run: row 28, phase 1: beat after X taken 9 times, X taken and the beat after it ignored 2 times, X ignored 1 times

Coverage is unchanged from bench_4. The ``ctu32`` run now takes 25 us of
simulated time and ``slot_rules`` 39 us, and the twelve runs take 24 s with
the build.

Faults injected
---------------

Each fault was made in a copy of the working tree outside the repository, and
none of them was committed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - The ring's ``extra_rows`` taken from a register one edge behind the
       extra-row registers
     - The ``ctu32`` run fails with 25 output errors, all in ``extra_gaps``.
       The other 11 runs pass, and so do ``ctu32``, ``ctu64``, ``ctu128`` and
       ``workload`` with the bench before this change.
   * - ``extra_gaps`` generated with its bottom beats 8 cycles apart
     - ``tests/gen_cases.py`` stops
   * - ``info.txt`` of ``extra_gaps`` giving 24 windows
     - The ``ctu32`` run fails on the count
   * - Survivor 20 made by hand (``test_enable`` of the ring's extra-row gate
       inverted)
     - The ``slot_rules`` run fails at both phases with X at the extra rows,
       in the trial whose RUN write is served one edge after X
   * - The ring's top context gate held open the same way
     - The ``slot_rules`` run fails at both phases with X at rows 24 to 27.
       With the unfiltered picture of the first form it passed.
   * - The middle and the bottom context gates held open
     - All runs pass

::

   FAIL at 19191.0 ns: output 190 at edge 2175: luma cb cr differ, expected 80086eb2a3e86a0a897f600819f46759f685a36659b6799c6d1ae6919c68d9c64598 got 80086eb2000000000009c00014000000000000000000000000000000000000000000
   extra_gaps: 416 beats, 416 outputs checked, 0 of them by edge only, 25 output errors
   RuntimeError: no extra-row window of extra_gaps starts at its beat's edge
   FAIL at 10460.4 ns: extra_gaps: 25 extra-row windows start at their beat's edge, info.txt gives 24
   FAIL at 33410.4 ns: clear_run: beat X of row 28 6 edges after the RUN write's address phase: 16 outputs match neither X taken nor X ignored
   FAIL at 23980.4 ns: clear_run: beat X of row 24 6 edges after the RUN write's address phase: 15 outputs match neither X taken nor X ignored

Mutants
-------

The draw is the same 30 and 20 mutants before and after, since neither the
RTL nor the seed changed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (423a012, bench of bench_4)
     - After (this bench)
   * - All modules
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - Control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)

The five survivors left change nothing that the ports show. Three of them
were checked with tools on their own module, on copies outside the
repository. The other two rest on the arguments in the table.

Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``)
proved ``alf_chroma_lane`` equal to its mutated copy, with ``alf_filter_sum``
as a black box whose output is free, so the proof holds for any filtered
value. The same script on a copy that forces the sign bit leaves 10 cells
unproven::

   Found 34 $equiv cells in equiv:
     Of those cells 34 are proven and 0 are unproven.
     Equivalence successfully proven!

SymbiYosys (``smtbmc yices``, k-induction of depth 3) proved two invariants
from the first reset on, with every input of the module free:

- ``alf_line_store``: a copy of ``fetch_luma`` with the mutant's reset value
  of 1, updated like the original, equals ``fetch_luma`` whenever
  ``fetch_pending`` is set. The macros' read data was left free and the clock
  gates passed the clock through, which the fetch registers do not see. A
  copy that misses the update at the row end is not proved.
- ``alf_engine_queue``: an entry that is still in the queue after an edge
  never holds an age of 31. The proof needed helper properties that were
  proved with it: the count is at most 8, ages do not rise from head to
  tail, at most four entries share an age, a head that is not late is at
  most 24 edges old, and an entry's age plus its distance from the head is
  at most 31. With ``MAX_WAIT`` raised to 30 in a copy, the induction fails.

::

   SBY 17:29:29 [queue] summary: successful proof by k-induction.
   SBY 17:32:51 [store] summary: successful proof by k-induction.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Why no port can show it
   * - 11, ``alf_line_store.sv:52``
     - reset value of ``fetch_luma`` stuck at 1
     - ``fetch_luma`` is read only under ``fetch_issue``, which needs
       ``fetch_pending``, and while ``fetch_pending`` is set the mutant's
       value equals the original's. The invariant was proved (above), and
       the reads were found by reading the module.
   * - 19, ``alf_chroma_lane.sv:45``
     - bit 2 of ``corrected`` stuck at 1 in ``corrected < 0``
     - A signed compare with zero reads only the sign bit. Proved equivalent
       (above).
   * - 102, ``alf_line_store.sv:206``
     - ``!rst_n`` stuck at 1 in the chroma gate's enable, so the gate is
       always open
     - With the gate always open, ``chroma_data`` follows
       ``near_chroma_data`` one edge later. ``near_chroma_data`` changes only
       at the edge of a line-store read, and ``near_valid`` opens the
       original gate at the edge after it, so both designs hold the same
       value from the first read after a core reset on. The ring takes the
       store's data only at a column start below the first CTU row, after
       the fetch for that column. Argued, not proved.
   * - 104, ``alf_ring.sv:171``
     - stripe-buffer read enable stuck at 1 while a stage read is active
     - The third slot is read as well. The staging and prefill rows take the
       read data only of the slots that were enabled in the cycle before, in
       both designs, and each stage or prefill refills all four rows of its
       register before a window uses them. Argued, not proved.
   * - 106, ``alf_engine_queue.sv:87``
     - ``age[n] != 5'd31`` stuck at 1, so an age wraps from 31 to 0
     - The mutant differs only in the age of an entry that has reached 31.
       No entry that stays in the queue reaches 31 (proved above), and an
       entry outside the queue has its age read by nothing and set to 1 when
       it is written again, which was found by reading the module.

A first attempt at survivor 106 asked the stronger property that no entry in
the queue ever holds 31. Its bounded check from reset to 38 edges found no
case in about 20 minutes, but its induction failed without helper
properties. The property above allows the head that leaves at that edge.

bench_2 and bench_3 also left ``alf_line_store.sv:170`` (``near_valid``
stuck at 1). It is not in this draw. With ``near_valid`` stuck at 1 the pair
register loads whenever ``near_luma`` is set and the chroma register at every
edge, and as for survivor 102 both then hold the value that the near
registers had one edge earlier, which changes only at the edges that the
original gates open on. Argued, not proved.

Not run
-------

Gate-level simulation, equivalence and the flow were not run, since the RTL
did not change. The new checks were not run on b9fea14 (the input register
ahead of the ring context), whose extra-row select they are meant to
exercise, because that commit is not in this repository.

Weaknesses
----------

- The RUN sweep catches survivor 20 in one trial per phase, the one whose
  write is served one edge after X. The middle and bottom context gates held
  open pass it. Whether their ignored beat can reach any output was not
  worked out.
- ``extra_gaps`` covers one picture size with the extra-row windows of
  tile columns 0 to 24. The last two columns' extra-row windows complete on
  one beat and still meet the engine one slot apart.
- Survivors 102 and 104 rest on written arguments, and the proofs of 11 and
  106 cover one invariant each, with the last step taken by reading the
  module. The proofs were run once on copies and are not part of the
  repository, so a change of the RTL is not checked against them.
- For survivor 102 the two designs hold different values in ``chroma_data``
  between a core reset and the first chroma line-store read after it. The
  argument that the ring takes that register only after such a read was not
  checked by a tool.
