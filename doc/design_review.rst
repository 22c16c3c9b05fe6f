Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: the block schedule, the memory
organisation, resets and the clock-domain crossing, and the area and timing
budgets. Each row gives the failing case, its severity, the fix that the plan
now carries (or the reason there is none) and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Block ``k`` completes its window on beat ``t`` and its sample pairs read the
       window at ``t+7`` to ``t+14``. Block ``k+1`` completes at ``t+8`` and moves
       the window down four rows at ``t+10``, so the last pairs of block ``k``
       read the wrong rows.
     - serious
     - Two window banks used by alternate blocks.
     - Every bench run at full rate compares every block bit-exactly
       (``workload``, ``ctu32``, ``ctu64``, ``ctu128``, ``wide``).
   * - DR-2
     - The stripe's top block belongs to the CTB above, so one coefficient
       register set per CTB gives the wrong filter within a tile column and at
       every CTU crossing.
     - serious
     - Each block reads its own five coefficient words and carries them
       through the lanes.
     - ``ctu64``: vertically and horizontally adjacent CTBs use different luma
       sets, alternatives and CC-ALF filters.
   * - DR-3
     - A CTB with Cb alternative 1 and Cr alternative 4 cannot be carried in one
       field.
     - serious
     - Separate 3-bit Cb and Cr alternative fields in the side information.
     - ``ctu64``: CTBs with differing Cb and Cr alternatives.
   * - DR-4
     - A 4096x2176 picture with 128-row CTUs has a full bottom CTU row, whose last
       four rows form a stripe that overflows the 128-entry stripe buffers.
     - serious
     - A four-row register extension of each ring slot, with the bottom-row
       slot rule giving the engine its extra slot.
     - ``ctu64`` and ``ctu128`` (full-height bottom rows), ``ctu32`` and
       ``ctu128`` (short bottom rows).
   * - DR-5
     - In the last tile column one beat completes four windows, which leave 20,
       28, 36 and 44 cycles after it with two lanes.
     - serious
     - None within two lanes. The bound is read without stalls: latency less
       eight cycles for each block waiting ahead, held to 28 for every block.
     - Every run checks each block's output edge against the schedule.
       ``workload`` reports the stall-free and the queued maximum.
   * - DR-6
     - The bottom CTU row has one more window per tile column than beats, and
       the last two tile columns complete together. Dropping a rule-breaking
       beat would shift every later block.
     - serious
     - Both slot rules are in the interface specification. A rule-breaking beat
       keeps its position, a block without an engine slot is dropped and
       counted, sticky error bits are set, and a picture start restarts the
       counters.
     - ``slot_rules``: breaks the 8-cycle spacing and both rules, checks the
       error bits and counts, and a following clean picture bit-exactly.
   * - DR-7
     - With synchronous reset and clock gates closed while no block is in
       flight, the gated valid bits never see a clock in reset.
     - serious
     - Every clock gate is held open while its domain is in reset.
     - The four-state reset check, ``scripts/fourstate.sh``, and ``core_reset``
       (outputs after a mid-traffic reset).
   * - DR-8
     - A synchronizer on HRESETn discards a transfer in the first cycle after
       reset, and a stream beat right after ``core_rst_n`` rises meets the same
       delay.
     - serious
     - ``ahb_hresetn`` is used as released by the bus. Beats are accepted from
       the third ``core_clk`` edge after ``core_rst_n`` rises.
     - ``fabric_reset`` (write in the first cycle after ``ahb_hresetn`` rises),
       ``core_reset`` (beats at the first three edges after release).
   * - DR-9
     - A fabric reset after the core has seen a request lets reset address and
       data bits reach the core while it captures them.
     - serious
     - The address and data registers that cross with the request have no
       reset and change only when a request is launched.
     - ``fabric_reset`` (reset during a register and a coefficient handshake).
   * - DR-10
     - One luma lane takes 16 cycles a block and breaks the eight-cycle slot.
     - serious
     - Two luma lanes are kept.
     - ``workload`` (``block_cycles``), and the placement record place_2 for
       the cell count with two lanes.
   * - DR-11
     - A reset on every register adds a gate each and a reset net of about
       7,800 sinks at 1 GHz.
     - minor
     - Only control state is reset.
     - The placement record place_2 gives the flip-flop count (12,421). How
       many of them have a reset is not counted yet.
   * - DR-12
     - A counter of beats dropped during reset is held by the same reset.
     - minor
     - Beats during reset are ignored. The counter records rule breaks and
       drops only.
     - ``core_reset``, ``slot_rules``.
   * - DR-13
     - Four edge flags cannot express a raster-scan slice corner.
     - minor
     - Two corner flags in the side information.
     - ``ctu64``: CTBs with each corner flag.
   * - DR-14
     - The first floorplan put the lanes about 230 um from the window.
     - minor
     - Window and lanes at the west end, coefficient banks above the lanes,
       line stores to the east with pipelined read data.
     - The placement record place_2 and its layout picture.

Changes after the review
------------------------

The plan let a block without an engine slot leave unfiltered. A block that
has waited has no window left to pass on unfiltered without a second path
from the stripe buffers to the output, so the interface specification
instead drops such a block, counts it and sets a sticky bit. A stream that
keeps the slot rules never loses a block, so the output of a correct stream
is unchanged by this.
