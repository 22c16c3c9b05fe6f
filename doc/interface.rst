Interface specification
=======================

``vvc_alf`` applies the VVC adaptive loop filter and the cross-component filter
to a stream of deblocked, SAO-filtered 10-bit 4:2:0 blocks. It has one input
stream on the west edge, one output stream on the east edge and an AHB-Lite
slave on the south edge. The filter arithmetic is given in the design plan.
This document gives what is seen at the ports and registers, and every rule
that a testbench needs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - Input beat valid
   * - ``in_data``
     - in
     - 272
     - ``core_clk``
     - Input beat
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - Output beat valid
   * - ``out_data``
     - out
     - 272
     - ``core_clk``
     - Output beat, holds the last beat while ``out_valid`` is low
   * - ``fabric_clk``
     - in
     - 1
     - 
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``fabric_clk``
     - AHB-Lite HRESETn, active low, released synchronously
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - HSEL
   * - ``ahb_haddr``
     - in
     - 16
     - ``fabric_clk``
     - HADDR
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - HSIZE
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - HREADY from the interconnect
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - HREADYOUT
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - HRDATA
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - HRESP (0 OKAY, 1 ERROR)
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - Scan test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs, low until scan insertion

``scan_en`` and ``scan_mode`` must be low in functional operation.

Beat format
-----------

Input and output beats share one layout. Sample values are unsigned 10-bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10*(4*r+c)+9 : 10*(4*r+c)]``
     - Luma sample at row ``r`` and column ``c`` of the 4x4 block (``r``, ``c`` from 0 to 3)
   * - ``[160+10*(2*r+c)+9 : 160+10*(2*r+c)]``
     - Cb sample at row ``r`` and column ``c`` of the 2x2 block
   * - ``[200+10*(2*r+c)+9 : 200+10*(2*r+c)]``
     - Cr sample at row ``r`` and column ``c`` of the 2x2 block
   * - ``[271:240]``
     - Side information of the block's CTB

.. list-table:: Side information, bit offsets from bit 240
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``luma_enable``
     - ALF on for the CTB's luma
   * - 1
     - ``cb_enable``
     - ALF on for the CTB's Cb
   * - 2
     - ``cr_enable``
     - ALF on for the CTB's Cr
   * - 7:3
     - ``luma_set``
     - Luma filter set. 0 to 15 select a fixed set, 16 to 22 an APS set. Values 23 to 31 turn the luma filter off.
   * - 10:8
     - ``cb_alt``
     - Cb alternative, 0 to 7
   * - 13:11
     - ``cr_alt``
     - Cr alternative, 0 to 7
   * - 16:14
     - ``cc_cb_filter``
     - CC-ALF filter for Cb. 0 is off, 1 to 4 select a filter, 5 to 7 are off.
   * - 19:17
     - ``cc_cr_filter``
     - CC-ALF filter for Cr, coded as ``cc_cb_filter``
   * - 20
     - ``edge_left``
     - Filtering across the CTB's left edge is disabled
   * - 21
     - ``edge_right``
     - Filtering across the CTB's right edge is disabled
   * - 22
     - ``edge_top``
     - Filtering across the CTB's top edge is disabled
   * - 23
     - ``edge_bottom``
     - Filtering across the CTB's bottom edge is disabled
   * - 24
     - ``corner_top_left``
     - The CTB's top-left neighbour lies in another slice of a raster-scan slice picture, and filtering across slices is disabled
   * - 25
     - ``corner_bottom_right``
     - The CTB's bottom-right neighbour lies in another slice, as above
   * - 26
     - ``picture_start``
     - The beat is the first block of a picture
   * - 31:27
     - reserved
     - Passed to the output unchanged

Every beat of a CTB carries the same side information, apart from
``picture_start``, and each block is
filtered with the side information of its own beat. An output beat carries its
block's side information unchanged, including ``picture_start`` and the
reserved bits. A block whose component is not filtered (enable low, luma set
above 22, CC-ALF filter off) leaves with that component's samples as they came
in, except that CC-ALF still adds its correction to a chroma component whose
ALF is off.

Stream order
------------

The picture width and height are multiples of 8, the width from 8 to 4096 and
the height from 8 to 8192. The CTU size is 32, 64 or 128. CTUs arrive in raster
order. Within a CTU, the blocks arrive as tile columns (4 luma samples wide)
from left to right, and each tile column from top to bottom. A CTU row is
therefore a sequence of tile columns across the picture, from left to right,
each holding one beat for every four rows of the CTU row. The CTUs of the last
CTU column and of the last CTU row can be narrower or shorter.

The link is valid-only. A beat is taken at each ``core_clk`` rising edge at
which ``in_valid`` is high, unless it is ignored as described below. Beats
must be at least 8 cycles apart, and two further slot rules apply:

* Rule 1. In the bottom CTU row of a picture, the first beat after the last
  beat of each of its tile columns comes at least 16 cycles after that beat.
  This is one empty slot after each tile column. The first beat of the bottom
  CTU row needs only the 8-cycle spacing.
* Rule 2. In the last tile column of every CTU row, each beat after the
  column's first comes at least 16 cycles after the beat before it.

The rules apply within a picture, so a picture-start beat is held to the
8-cycle spacing alone. A beat that breaks a rule (including the 8-cycle
spacing) is still taken and keeps its position in the picture. It sets
``STATUS.RULE_ERROR`` and counts once in ``ERROR_COUNT.RULE_BREAKS``, however
many rules it breaks.

A picture has exactly the beats that its size and CTU size give. Beats after
its last beat and before the next picture start are not allowed.

A beat with ``picture_start`` set is the top-left block of a new picture. It
restarts the position counters, and the configuration registers
(``PICTURE_SIZE``, ``CTU_SIZE``, ``VIRTUAL_COLUMNS``, ``VIRTUAL_ROWS``) and a
pending bank swap take effect from it. Blocks of the previous picture whose
windows have not completed are discarded.

Beats are taken only while ``CONTROL.RUN`` is set. While ``RUN`` is 0 every
beat is ignored, and after ``RUN`` is set beats are still ignored until the
first beat with ``picture_start`` set, which starts a picture as usual. An
ignored beat is not taken. It is not checked against the slot rules and does
not count in ``ERROR_COUNT``, and the spacing of later beats is not measured
from it. Clearing ``RUN`` during a picture makes the later beats ignored.
Blocks whose windows have already completed still leave, and the others are
lost. Once ``RUN`` is set again, beats are ignored until the next picture
start. A write of ``RUN`` takes effect at the ``core_clk`` edge that serves
it, which comes before the end of the write's AHB-Lite response, so a beat in
the first ``core_clk`` cycle after that response is already governed by the
new value.

Stripes and windows
-------------------

The unit filters in stripes. A stripe runs from one ALF virtual boundary to
the next: the boundary of CTU row ``n`` lies 4 luma rows (2 chroma rows) above
the CTU row's bottom edge, so stripe ``n`` holds the 4 rows below the boundary
of CTU row ``n-1`` and the rows of CTU row ``n`` above its own boundary. In the
bottom CTU row the boundary applies only when the row is as tall as the CTU
size. Such a row has a second stripe, its last 4 rows. A shorter bottom row
has no boundary, and its stripe runs to the picture's bottom edge. Within a
stripe, block rows are numbered from 0 at the top, and tile column ``c``
covers luma columns ``4c`` to ``4c+3``. ``J`` is the number of tile columns.

The window of a block is complete when every input sample that its filters
can read has arrived. For a block in tile column ``c`` whose rows start at
``y`` in a stripe whose last row is ``B``, this is the beat that carries row
``min(y+6, B)`` of tile column ``min(c+1, J-1)``. Several windows can complete
on one beat. The completing beats in steady state are:

* each beat of tile column ``c+1`` completes one window of tile column ``c``,
  except that the beat holding a stripe's last rows completes two, and the
  beat that only carries rows for the next stripe completes none
* in the last tile column, each beat also completes the window of the same
  block row in that column, so that beats of the last column complete two
  windows, and the one holding the stripe's last rows completes four
* the beats of the first tile column of a CTU row complete no window

``VIRTUAL_COLUMNS`` and ``VIRTUAL_ROWS`` place up to three vertical and three
horizontal virtual boundaries of the picture (VirtualBoundariesPosX and
VirtualBoundariesPosY of H.266) at multiples of 8 luma samples. No filter
reads across them. A block whose left edge lies on a vertical boundary is
padded as at a flagged left CTB edge, and the block whose right edge lies on
it as at a flagged right edge. Horizontal boundaries pad the blocks above and
below them in the same way as flagged bottom and top edges. Chroma uses the
same boundaries at half the position, and CC-ALF reads luma with the padding
of its luma block. The design plan gives the arithmetic. These boundaries
change no stripe, window, completing beat or output edge, and they never meet
an ALF virtual boundary, which lies 4 rows off a multiple of 8.

Engine schedule
---------------

Completed windows enter the engine in the order of their completing beats.
Windows that complete on the same beat enter in order of stripe, then block
row, then tile column from left to right. The engine starts one block at most
every 8 cycles. Block ``k``, whose completing beat was taken at edge ``e(k)``,
starts at edge

``s(k) = max(e(k), s(k') + 8)``

where ``k'`` is the last block that started before it. Its output beat has
``out_valid`` high at edge ``s(k) + 20``. If ``s(k) - e(k)`` would exceed 24,
the engine has no slot for the block: it is dropped, produces no output beat,
does not count as ``k'`` for the next block, sets ``STATUS.DROP_ERROR`` and
counts in ``ERROR_COUNT.DROPS``. A stream that keeps the slot rules never
drops a block.

A broken rule can leave the engine with rows that were overwritten before
their window started. The sample values of every output beat of a picture in
which a beat broke a rule, and the side information they carry, are
therefore not specified. Their edges, the drops
and the counters follow the rules above, and the next picture is filtered
exactly.

Output beats therefore follow the stripe, tile column by tile column and top
to bottom, one tile column behind the input. The last two tile columns of a
stripe leave interleaved, block row by block row. In a stripe of two or more
block rows, the beat of tile column ``J-1`` that holds the stripe's last rows
completes four windows. With ``R`` the stripe's last block row, they enter
the engine in this order: row ``R-1`` of column ``J-2``, row ``R-1`` of column
``J-1``, row ``R`` of column ``J-2``, row ``R`` of column ``J-1``.

The latency bound counts from the completing beat. For block ``k``, let
``w(k)`` be the number of blocks that entered the engine ahead of it and had
not started by edge ``e(k)``. The stall-free latency ``s(k) + 20 - e(k) -
8*w(k)`` is at most 28 for every block; with the schedule above it is 20 unless
the engine was still busy with a block that started less than 8 cycles before
``e(k)``. The four windows that complete together at the bottom of a stripe
on the right edge leave 20, 28, 36 and 44 cycles after their beat. Two luma
lanes take a block every 8 cycles, so no order of these four blocks brings
all of them within 28 cycles of that beat.

Resets
------

``core_rst_n`` is asserted asynchronously and passes a reset synchronizer on
each clock. A ``core_rst_n`` pulse of any width resets the core, provided that
it meets the minimum pulse width that the cell library gives the
synchronizer flops' reset pin (30 ps at the slow corner with a sharp edge,
40 ps at a 40 ps transition). Let ``R`` be the first ``core_clk`` rising edge
after ``core_rst_n`` falls, and ``C`` the first one after it rises. The
core's registers take the reset at ``R+1``, leave it after ``C+2`` and take
stream beats from ``C+3``. A fall within a flop's setup window of ``R`` can
move ``R+1`` one edge later, and a rise within it of ``C`` can move ``C``. A core reset alone:

* drops every block in flight. A beat that the output register takes at
  ``R`` still leaves, and ``out_valid`` is low from ``R+1`` until the first
  output of a new picture
* keeps ``out_data`` unchanged
* clears ``CONTROL.RUN``, so that every beat is ignored until software sets
  ``RUN`` again
* returns ``PICTURE_SIZE``, ``CTU_SIZE``, ``VIRTUAL_COLUMNS``,
  ``VIRTUAL_ROWS``, ``BANK``, ``STATUS`` and ``ERROR_COUNT`` to their reset
  values, so that bank 0 is active with no swap pending and
  ``STATUS.CORE_RESET`` is set
* keeps the contents of both coefficient banks
* makes AHB-Lite accesses that need the core end with an ERROR response, as
  below

``RUN`` can be written only once the core is out of reset, by an access at
``F+3`` or later (below), so no beat is taken before then. Software that finds
``STATUS.CORE_RESET`` set restores ``PICTURE_SIZE``, ``CTU_SIZE``,
``VIRTUAL_COLUMNS``, ``VIRTUAL_ROWS`` and the coefficients, requests the swap,
sets ``RUN`` and clears ``CORE_RESET``.

``ahb_hresetn`` is the AHB-Lite HRESETn. It is sampled at ``fabric_clk``
rising edges, like the other AHB-Lite inputs. While it is low,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. An address phase at the
first rising edge at which ``ahb_hresetn`` is high is accepted. A fabric reset
alone:

* ends any transfer in progress without a response
* leaves the core filtering on the active bank
* leaves the coefficient staging register undefined, so all four lanes of a
  word must be written again
* during a coefficient or register handshake, lets the core either complete
  the whole access or make none of it. A partly written word never reaches
  a bank or register.

The slave sees the core reset through the synchronizer on ``fabric_clk``,
so its view changes only at ``fabric_clk`` edges. Let ``G`` be the first
``fabric_clk`` rising edge after ``core_rst_n`` falls, and ``F`` the first
one after it rises. The view is low from ``G`` to ``F+2``. An address phase
at ``F+3`` or later is served as usual, and one from ``G+1`` to ``F+2`` gets
ERROR without wait states if it needs the core. An access that needs the core
and is accepted at ``G`` or earlier, but not yet served, ends with ERROR after
wait states. The slave stops its request when ``core_rst_n`` falls, so the
core never serves a request that the slave launches after the fall. The core
can still serve, at ``R``, a request that reached it before the fall. Such an
access also ends with ERROR, and its effect follows the Simultaneous requests
table. A fall within a flop's setup window of ``G`` can move ``G`` one edge
later, and a rise within it of ``F`` can move ``F``. Reads of ``ID`` and writes of coefficient
lanes 0 to 2 need no core, so they are served during a core reset.

AHB-Lite slave
--------------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY.
Accesses must be 32 bits wide and word aligned.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - ``ahb_hsize`` other than 2 (word)
     - ERROR, no wait state
   * - ``ahb_haddr[1:0]`` not zero
     - ERROR, no wait state
   * - Address not in the register map
     - ERROR, no wait state
   * - Write to a read-only register, read of the coefficient window
     - ERROR, no wait state
   * - Access that needs the core while it is in reset
     - ERROR, with no wait state when the address phase comes after the
       slave's view of the core reset has fallen, and after wait states when
       the reset falls during the access (section Resets)
   * - Write of coefficient lane 3 while ``BANK[1]`` or ``BANK[2]`` is set
     - ERROR after wait states, nothing written
   * - Read of ``ID``, write of a coefficient lane 0 to 2
     - OKAY, no wait state
   * - Other reads and writes
     - OKAY after wait states, while the access crosses into the core domain

An ERROR response takes two cycles, with ``ahb_hreadyout`` low in the first and
high in the second, and ``ahb_hresp`` high in both. A failed write changes
nothing. Reserved register bits read as zero, and writes to them are ignored.

Each access that needs the core crosses with a four-phase request and
acknowledge handshake. One access is in flight at a time, and a later
access waits in its data phase until the earlier one is done. The number of
wait states is not fixed. The first access that needs the core after either
reset waits longer, until the acknowledge of an abandoned request has been
seen low for eight fabric cycles. At the rated clocks, an access that crosses
into the core gets at most 9 wait states, and the first one after either
reset at most 16. Both bounds allow each synchronizer stage one extra cycle
to resolve. Without that they are 7 and 14.

Register map
------------

Registers are 32 bits wide. Reset values are those after a core reset, since
every register except ``ID`` lives in the core domain. A fabric reset alone
changes no register apart from the coefficient staging register (section
Resets). Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x414C4601``
     - Unit identifier, a constant
   * - ``0x0004``
     - ``PICTURE_SIZE``
     - RW
     - ``0x00000000``
     - Picture width and height
   * - ``0x0008``
     - ``CTU_SIZE``
     - RW
     - ``0x00000000``
     - CTU size
   * - ``0x000C``
     - ``BANK``
     - RW
     - ``0x00000008``
     - Coefficient bank state and swap request
   * - ``0x0010``
     - ``STATUS``
     - RW1C
     - ``0x00000004``
     - Sticky error and reset flags
   * - ``0x0014``
     - ``ERROR_COUNT``
     - RO
     - ``0x00000000``
     - Counts of rule breaks and drops
   * - ``0x0018``
     - ``CONTROL``
     - RW
     - ``0x00000000``
     - Stream enable
   * - ``0x001C``
     - ``VIRTUAL_COLUMNS``
     - RW
     - ``0x00000000``
     - Vertical picture virtual boundaries
   * - ``0x0020``
     - ``VIRTUAL_ROWS``
     - RW
     - ``0x00000000``
     - Horizontal picture virtual boundaries
   * - ``0x1000`` to ``0x1FFC``
     - ``COEF``
     - WO
     - none
     - Coefficient window, lane ``k`` of word ``w`` at ``0x1000 + 16*w + 4*k``

The fields are given below. A W1C bit is cleared and a W1S bit set by writing
1 to it, and writing 0 leaves it unchanged. Reserved bits read as zero, and
writes to them are ignored. A value used from the next picture applies from
the first picture-start beat that the core takes after the edge that serves
the write (section Simultaneous requests).

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Function and side effects
   * - ``ID``
     - 31:0
     - ``ID``
     - RO
     - ``0x414C4601``
     - Read without the core, so also during a core reset and with no wait
       state
   * - ``PICTURE_SIZE``
     - 9:0
     - ``WIDTH``
     - RW
     - 0
     - Picture width / 8 - 1, used from the next picture. Bit 9 is stored and
       read back but not used, because widths above 4096 are not supported.
   * - ``PICTURE_SIZE``
     - 25:16
     - ``HEIGHT``
     - RW
     - 0
     - Picture height / 8 - 1, used from the next picture
   * - ``CTU_SIZE``
     - 1:0
     - ``SIZE``
     - RW
     - 0
     - 0 is 32, 1 is 64, 2 and 3 are 128, used from the next picture
   * - ``BANK``
     - 0
     - ``ACTIVE``
     - RO
     - 0
     - Bank read by the blocks of the current picture. It changes one edge
       after the picture-start beat that takes a swap.
   * - ``BANK``
     - 1
     - ``SWAP_PENDING``
     - W1S
     - 0
     - Writing 1 requests a swap. The bit clears at the same edge as
       ``ACTIVE`` changes.
   * - ``BANK``
     - 2
     - ``OLD_BANK_BUSY``
     - RO
     - 0
     - The inactive bank is still read by blocks of an earlier picture that
       wait for the engine or have not yet read their coefficient words. It
       clears at edge ``s+10`` of the last block of an earlier picture that
       reads the bank. A dropped block never holds it longer, and a swap
       that leaves no such block does not set it.
   * - ``BANK``
     - 3
     - ``WRITABLE``
     - RO
     - 1
     - Set while bits 1 and 2 are both 0. Only then is a lane-3 write
       accepted.
   * - ``STATUS``
     - 0
     - ``RULE_ERROR``
     - W1C
     - 0
     - Set by a beat that breaks a slot rule, at the edge after the one that
       takes the beat. Clearing it also clears ``RULE_BREAKS``.
   * - ``STATUS``
     - 1
     - ``DROP_ERROR``
     - W1C
     - 0
     - Set by a dropped block ``k``, at edge ``e(k)+2``. Clearing it also
       clears ``DROPS``.
   * - ``STATUS``
     - 2
     - ``CORE_RESET``
     - W1C
     - 1
     - Set by every core reset
   * - ``ERROR_COUNT``
     - 15:0
     - ``RULE_BREAKS``
     - RO
     - 0
     - Beats that broke a slot rule, once per beat, saturating at 65535.
       Counts at the same edge as ``RULE_ERROR`` is set.
   * - ``ERROR_COUNT``
     - 31:16
     - ``DROPS``
     - RO
     - 0
     - Dropped blocks, each counted once, also when several are dropped at one
       edge, saturating at 65535. Counts at the same edge as ``DROP_ERROR`` is
       set.
   * - ``CONTROL``
     - 0
     - ``RUN``
     - RW
     - 0
     - Stream beats are taken while it is set (section Stream order). It acts
       from the edge that serves the write.
   * - ``VIRTUAL_COLUMNS``
     - 9:0, 19:10, 29:20
     - ``X0``, ``X1``, ``X2``
     - RW
     - 0
     - Columns of the vertical virtual boundaries / 8, used from the next
       picture. A field of 0 means no boundary, and a boundary at or beyond
       the picture width has no effect.
   * - ``VIRTUAL_ROWS``
     - 9:0, 19:10, 29:20
     - ``Y0``, ``Y1``, ``Y2``
     - RW
     - 0
     - Rows of the horizontal virtual boundaries / 8, used from the next
       picture. A field of 0 means no boundary, and a boundary at or beyond
       the picture height has no effect.
   * - ``COEF``
     - 31:0
     - lanes 0 to 2
     - WO
     - none
     - Written into the staging register of the fabric domain with no wait
       state and without the core. A fabric reset leaves the staging register
       undefined.
   * - ``COEF``
     - 31:0
     - lane 3
     - WO
     - none
     - Sends the staged lanes and this one as word ``w`` to the inactive bank,
       or ends with ERROR and writes nothing (section Coefficient banks)

Coefficient banks
-----------------

The core reads the active bank, and software writes the other one. A 128-bit
word is written as four 32-bit lanes, lane 0 holding bits 31 to 0. Lanes 0 to
2 go to a staging register in the fabric domain. The write of lane 3 takes
the word address from its own address and sends the whole staged word to the
inactive bank. Lanes can be written in any order, and a lane that is not
written again keeps its staged value.

Writing 1 to ``BANK[1]`` requests a swap. The first picture-start beat that
the core takes after the request swaps the banks, and blocks of that picture
read the new active bank. The old bank stays busy (``BANK[2]``) until no
block of the earlier picture is waiting for the engine or still reading its
coefficient words. Every block carries the bank it reads through the
pipeline.

A write of lane 3 is never held for a picture event. The core samples
``BANK[1]`` and ``BANK[2]`` at the edge at which it serves the write, and if
either is set, the write ends with an ERROR response and writes nothing. The
staged lanes 0 to 2 keep their values, so the lane-3 write can be repeated
later. Software therefore loads a bank in this order:

1. read ``BANK`` until ``BANK[3]`` (``WRITABLE``) is set
2. write the words of the inactive bank
3. write 1 to ``BANK[1]`` to request the swap

After a core reset bank 0 is active, so software loads bank 1, requests the
swap and sets ``CONTROL.RUN`` before the first picture.

.. list-table:: Coefficient store words
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 174
     - APS luma sets 16 to 22: set ``s``, class ``k`` at word ``25*(s-16) + k``
   * - 175 to 238
     - The 64 fixed filters, filter ``f`` at word ``175 + f``
   * - 239 to 246
     - Chroma alternative ``a`` at word ``239 + a``
   * - 247 to 250
     - CC-ALF Cb filter ``f`` (1 to 4) at word ``246 + f``
   * - 251 to 254
     - CC-ALF Cr filter ``f`` (1 to 4) at word ``250 + f``
   * - 255
     - Not used

A luma word holds 12 coefficients as signed 8-bit values, coefficient ``i`` in
bits ``[8i+7:8i]``, and 12 clipping indices of 2 bits, index ``i`` in bits
``[97+2i:96+2i]``. A chroma word holds 6 coefficients in bits 47 to 0 and 6
clipping indices in bits 59 to 48, laid out the same way. A CC-ALF word holds
7 coefficients of 4 bits, coefficient ``i`` in bits ``[4i+3:4i]``: bit 3 is the
sign and bits 2 to 0 a code ``m``, giving 0 for ``m = 0`` and ``2^(m-1)``
otherwise. Unused bits are ignored. A block of fixed set ``s`` and class ``k``
reads fixed filter ``AlfClassToFiltMap[s][k]`` of H.266, which the unit holds
as a constant table.

Simultaneous requests
---------------------

Every access that needs the core is served at one ``core_clk`` edge. A read
returns the register as it was before that edge, and a write takes effect at
that edge. Below, ``e`` is the edge at which the core takes a picture-start
beat, and a register value named in a case is its value before the edge in
question. The stream logic samples ``RUN``, the configuration registers and
the bank to use before the edge at which it takes a beat. The table gives the
outcome wherever a bus access and an event of the core meet on one register
or bank.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read served at an edge at which the core changes the register (an
       error event, a count, a swap)
     - The read returns the value before that edge. The change shows in the
       next read.
   * - A write of 1 to ``RULE_ERROR`` or ``DROP_ERROR`` served at the edge at
       which a rule break or a drop reaches ``STATUS`` (section Register map)
     - The bit stays set, and the count becomes the number of events at that
       edge
   * - A rule break or a drop while its count is 65535
     - The count stays 65535 and the bit is set
   * - A write of ``PICTURE_SIZE``, ``CTU_SIZE``, ``VIRTUAL_COLUMNS`` or
       ``VIRTUAL_ROWS`` served at ``e`` or later
     - The picture that starts at ``e`` uses the old value. A write served
       before ``e`` applies to that picture.
   * - A write of ``RUN`` served at the edge at which a beat arrives
     - The beat is taken or ignored according to the old value
   * - A swap request served at ``e`` while ``BANK[1]`` is 0
     - ``BANK[1]`` is set, the picture that starts at ``e`` reads the old
       active bank, and the swap waits for the next picture
   * - A swap request served while ``BANK[1]`` is 1, up to and including ``e``
     - No second swap is made. The picture that starts at ``e`` reads the
       other bank, and ``BANK[1]`` clears at ``e+1``.
   * - A swap request served at ``e+1`` after the picture that starts at
       ``e`` took a swap
     - ``BANK[1]`` stays set, and the next picture swaps the banks again
   * - A swap request while ``BANK[2]`` is 1
     - Taken as usual. The next picture reads the bank that the earlier
       picture still reads, so blocks of both pictures read it. Its contents
       are still those that the earlier picture reads, because no lane-3
       write is accepted while ``BANK[2]`` or ``BANK[1]`` is set.
   * - A lane-3 write served at ``e`` or at ``e+1``
     - Decided by ``BANK[1]`` and ``BANK[2]`` before the serving edge, as for
       any lane-3 write. An accepted word goes to the bank that was inactive
       before that edge, which no picture reads until a later swap request is
       taken.
   * - A lane-3 write for the bank that the engine reads
     - Never written. A word goes only to the inactive bank and only while
       ``BANK[3]`` is set, otherwise the write ends with ERROR and writes
       nothing. The read and write ports of a bank therefore never meet.
   * - A core reset after the core has served an access
     - The access is carried out, and register writes are then undone by the
       reset. The response is OKAY when the core served the access more than
       three ``fabric_clk`` periods before ``core_rst_n`` falls, ERROR when it
       served it at ``R``, and either in between, because the acknowledge must pass the slave's synchronizer
       and the slave answers ERROR once its view of the reset has fallen. A
       lane-3 write that ends with ERROR in this way may have written its
       word, and the bank keeps it.

Two bus accesses never meet, because the slave takes one access at a time.

Measured figures
----------------

The sustained workload run of the testbench reports the mean interval between
output beats in steady state (at most 8 cycles), the largest stall-free
latency (at most 28 cycles) and the largest latency including waits. Steady
state is the output of the blocks whose windows complete on beats of tile
columns 1 to ``J-2``, in CTU rows other than the first and the bottom one,
where the slot rules add no gaps.
