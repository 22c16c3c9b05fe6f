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
       the fourth ``core_clk`` edge after ``core_rst_n`` rises, because the
       core's reset passes one plain flop after its synchronizer.
     - ``fabric_reset`` (write in the first cycle after ``ahb_hresetn`` rises),
       ``core_reset`` (beats at the first four edges after release).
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

Second review
-------------

A second review worked five further cases through the plan and the interface
specification, with the result below in the same form. DR-18 replaces the
rule of DR-8 for stream beats after a core reset, since no beat is now taken
until software sets ``CONTROL.RUN``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - After a swap request a lane-3 coefficient write is held with wait
       states until the old bank is free, which needs the next picture start
       and the engine to drain. If the stream stops, the write holds AHB-Lite
       for ever.
     - serious
     - A lane-3 write is never held for a picture event. With ``BANK[1]`` or
       ``BANK[2]`` set at the core edge that serves it, the write ends with
       ERROR and writes nothing, and the staged lanes keep their values.
       ``BANK[3]`` (``WRITABLE``) tells software when a bank can be loaded.
     - ``swap``: lane-3 writes while a swap is pending and while the old bank
       is read, also with the stream stopped, ``BANK[3]`` before and after,
       and the bank contents through later pictures.
   * - DR-16
     - Four windows complete on one beat at the bottom of each stripe on the
       right edge. The specification gave their order only through the
       general rule of stripe, block row and tile column, and no test named
       it.
     - minor
     - None needed in the design, because the general rule already fixes that
       order and the model follows it. The specification now lists the four
       blocks in order.
     - ``wide``: a directed check of the interleaved last two tile columns
       and of the four blocks at every stripe bottom. Every run checks each
       block's output edge.
   * - DR-17
     - An H.266 picture can carry up to three vertical and three horizontal
       virtual boundaries (VirtualBoundariesPosX and VirtualBoundariesPosY)
       that ALF must not read across. The unit could not be told of them, so
       the blocks beside such a boundary were filtered with samples from the
       other side.
     - serious
     - ``VIRTUAL_COLUMNS`` and ``VIRTUAL_ROWS``, read at each picture start.
       The blocks beside a boundary are padded as at a flagged CTB edge in
       the classification, the luma and chroma filters and CC-ALF.
     - ``ctu32``, ``ctu64``, ``ctu128`` and ``wide``: boundaries inside CTBs,
       on a flagged CTB edge, 4 rows above the ALF virtual boundary, on a CTU
       row edge, at column 2048 where the line store changes macro group,
       8 samples from the right picture edge, and one beyond the picture
       width.
   * - DR-18
     - A core reset alone returns ``PICTURE_SIZE``, ``CTU_SIZE`` and ``BANK``
       to their reset values while software keeps its own view, and the
       stream goes on. The next picture is then filtered as an 8x8 picture
       of CTU size 32 from bank 0.
     - serious
     - ``CONTROL.RUN``, cleared by a core reset, gates the stream, and beats
       are ignored until it is set and a picture starts.
       ``STATUS.CORE_RESET`` tells software to restore the configuration and
       the coefficients, request the swap, set ``RUN`` and clear the bit.
     - ``core_reset`` and ``both_resets``: beats before ``RUN``, also in the
       first and fourth cycles after ``core_rst_n`` rises, the register
       values after the reset, the restore sequence, and a picture start in
       the first cycle after the response of the ``RUN`` write.
   * - DR-19
     - A ``PICTURE_SIZE`` write while a picture streams must not change that
       picture. The specification already reads ``PICTURE_SIZE`` and
       ``CTU_SIZE`` at each picture start, but no test wrote them in
       mid-picture, and the virtual-boundary registers had no rule yet.
     - minor
     - None needed in the design, because the registers are read at the
       picture start. ``VIRTUAL_COLUMNS`` and ``VIRTUAL_ROWS`` follow the
       same rule.
     - ``swap``: ``PICTURE_SIZE``, ``CTU_SIZE`` and the virtual-boundary
       registers written while a picture streams, with that picture exact
       and the next one filtered with the new values.
