Design plan
===========

Design overview
---------------

``vvc_alf`` is the in-loop filter stage that follows deblocking and SAO in the
video decoder. It receives 10-bit 4:2:0 samples as a stream of 4x4 luma
blocks, each with its 2x2 Cb and 2x2 Cr blocks and the side information of its
CTB, and it returns every block after the adaptive loop filter (ALF) and the
cross-component adaptive loop filter (CC-ALF) of ITU-T H.266, Versatile video
coding. The unit holds the rows that the filters need in stripes bounded by
the ALF virtual boundaries, classifies each 4x4 luma block into one of 25
classes and four transposes, filters luma with the 7x7 clipped diamond in two
lanes and chroma with the 5x5 clipped diamond in one lane that alternates Cb
and Cr, and adds the CC-ALF correction to each chroma sample. Coefficients are
read per block from a ping-pong coefficient store that software writes over
AHB-Lite. The ports, the stream order, the engine schedule and the registers
are given in the interface specification. The arithmetic below is bit-exact,
and the reference model in ``model/`` implements it.

Filter arithmetic
-----------------

The arithmetic is that of ITU-T H.266, the adaptive loop filter process, for
10-bit 4:2:0 video. ``W`` and ``H`` are the picture width and height in luma
samples and ``C`` is the CTU size (CtbSizeY in H.266). The chroma planes are
``W/2`` by ``H/2`` and a chroma CTB is ``C/2`` square. ``Clip3(a, b, v)``
limits ``v`` to the range ``a`` to ``b``, and ``>>`` is an arithmetic shift of
a two's complement value, which rounds towards minus infinity. Sums are exact.
The filter sums fit in 24 bits signed, and the products of the direction
decision need 32 bits unsigned.

Every filter reads the input samples of the block's neighbourhood, never
filtered ones. ``R(x, y)`` below is the input luma sample read through the
padding rules of the block being filtered, and ``Rc(x, y)`` the input sample
of the chroma component being filtered, read the same way in chroma
coordinates.

Virtual boundaries and stripes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ALF virtual boundary of CTU row ``n`` lies above luma row ``n*C + C - 4``
and above chroma row ``(n*C + C)/2 - 2``. It applies to every CTU row except a
bottom CTU row for which ``H - n*C <= C - 4``. This is applyAlfLineBufBoundary
of H.266, the coding tree block filtering process for luma samples. Because
heights are multiples of 8, a bottom CTU row has the boundary exactly when it
is as tall as the CTU size.

The boundaries that apply cut the picture into stripes. A stripe runs from
one boundary, or the picture's top row, to the row above the next boundary, or
the picture's bottom row. Every block lies in one stripe, and no filter of a
block reads a row of another stripe.

In the formulas below ``y`` is a luma row counted from the top of the block's
CTB (0 to ``C - 1``) and ``yc`` a chroma row counted from the top of the
chroma CTB. The ALF virtual-boundary cases apply only in a CTB whose CTU row
has the boundary. Elsewhere the "otherwise" rows of the tables hold.

Padding
~~~~~~~

The picture virtual boundaries are the vertical boundaries ``vx`` and the
horizontal boundaries ``vy`` that ``VIRTUAL_COLUMNS`` and ``VIRTUAL_ROWS``
give in luma samples (VirtualBoundariesPosX and VirtualBoundariesPosY of
H.266). A field of 0, a ``vx`` of ``W`` or more and a ``vy`` of ``H`` or more
are left out. For a block with top-left luma sample ``(x0, y0)``:

* ``L`` is the largest ``vx`` with ``vx <= x0``, or 0 if there is none
* ``Rv`` is the smallest ``vx`` with ``vx > x0``, or ``W`` if there is none
* ``T`` is the largest ``vy`` with ``vy <= y0``, or 0 if there is none
* ``Bv`` is the smallest ``vy`` with ``vy > y0``, or ``H`` if there is none

A read of luma sample ``(x, y)`` by a block whose CTB has its top-left sample
at ``(xCtb, yCtb)`` returns the input sample at the position given by these
steps, in this order:

1. Picture edges: ``x = Clip3(0, W - 1, x)`` and ``y = Clip3(0, H - 1, y)``.
2. Stripe: ``y`` is limited to the first and last rows of the block's stripe.
3. CTB edges: with ``edge_left`` set, ``x = max(x, xCtb)``. With
   ``edge_right`` set, ``x = min(x, xCtb + C - 1)``. With ``edge_top`` set,
   ``y = max(y, yCtb)``. With ``edge_bottom`` set, ``y = min(y, yCtb + C - 1)``.
4. Picture virtual boundaries: ``x = Clip3(L, Rv - 1, x)`` and
   ``y = Clip3(T, Bv - 1, y)``.
5. Slice corners: with ``corner_top_left`` set, a position with ``x < xCtb``
   and ``y < yCtb`` takes ``x = xCtb``. With ``corner_bottom_right`` set, a
   position with ``x >= xCtb + C`` and ``y >= yCtb + C`` takes
   ``x = xCtb + C - 1``. The row is kept, so the sample comes from the CTB's
   own first or last column in the same row.

The flags are those of the block's own side information, and the rules follow
H.266, the ALF boundary position derivation process (clause 8.8.5.5) and the
ALF sample padding process (clause 8.8.5.6). Step 2 gives the row padding of
the classification at the ALF virtual boundary. The filters themselves never
reach across an ALF virtual boundary, because their row offsets are reduced
as given below. In a stream that H.266 can produce a corner flag is set only
where the two CTB edges that meet at that corner are not flagged. The order
above still defines the result for any combination, and a picture virtual
boundary through a CTB corner limits the position in step 4 so that step 5
no longer applies.

Steps 1 to 4 each limit the position to a range that holds the block itself,
so their order does not matter. Step 4 changes a read only for the block
whose left edge is at ``L`` or whose right edge is at ``Rv - 1``, and likewise
for rows, because no other block reaches more than 3 samples beyond its own
edges. A boundary on a CTB edge therefore gives the same samples as the edge
flags of the two CTBs beside it.

H.266 derives the clip positions sample by sample. For the luma filter the
sample is the one being filtered, for the chroma filter and CC-ALF it is the
chroma sample's position times 2, and for the classification it is the
block's top-left sample. A boundary ``vx`` becomes clipLeftPos when
``0 <= xCtb + x - vx < 3`` and clipRightPos when ``0 < vx - xCtb - x < 5``,
and a boundary ``vy`` sets clipTopPos and clipBottomPos with the same ranges
in ``y``. The sample padding then limits a read to clipLeftPos to
clipRightPos - 1 and clipTopPos to clipBottomPos - 1, with the positions
halved for chroma. These ranges catch every read of the classification
window, the luma and chroma diamonds and the CC-ALF diamond that crosses a
boundary, and a limit that no read crosses changes nothing, so step 4 gives
the same samples. The ALF virtual boundary also feeds clipTopPos and
clipBottomPos in H.266, but picture virtual boundaries lie at multiples of 8
and the ALF virtual boundary 4 rows off one, so no sample has both in range.

Chroma reads follow the same steps in chroma coordinates, with ``W/2``,
``H/2``, the stripe's chroma rows, ``xCtb/2``, ``yCtb/2``, ``C/2``, ``L/2``,
``Rv/2``, ``T/2`` and ``Bv/2`` in place of ``W``, ``H``, the stripe's luma
rows, ``xCtb``, ``yCtb``, ``C``, ``L``, ``Rv``, ``T`` and ``Bv``. The luma
reads of CC-ALF follow the luma steps for the chroma block's luma block.

Luma classification
~~~~~~~~~~~~~~~~~~~

Each 4x4 luma block with top-left sample ``(x0, y0)`` gets a class
``filtIdx`` (0 to 24) and a transpose ``transposeIdx`` (0 to 3), as in H.266,
the derivation process for ALF transpose and filter index for luma samples.
The Laplacians are taken at the positions ``(x0 + i, y0 + j)`` for ``i`` from
-2 to 5 and ``j`` from ``minY`` to ``maxY`` where ``i`` and ``j`` are both
even or both odd, which is one position in two in each row:

* ``V = |2R(x, y) - R(x, y - 1) - R(x, y + 1)|``
* ``H = |2R(x, y) - R(x - 1, y) - R(x + 1, y)|``
* ``D0 = |2R(x, y) - R(x - 1, y - 1) - R(x + 1, y + 1)|``
* ``D1 = |2R(x, y) - R(x + 1, y - 1) - R(x - 1, y + 1)|``

``sumV``, ``sumH``, ``sumD0`` and ``sumD1`` are their sums over those
positions. Next to the ALF virtual boundary the block uses six rows instead of
eight and its activity is scaled up to match:

.. list-table::
   :header-rows: 1

   * - Block row ``y0 - yCtb``
     - ``minY``
     - ``maxY``
     - ``ac``
   * - ``C - 8`` (last block above the boundary)
     - -2
     - 3
     - 96
   * - ``C - 4`` (first block below the boundary)
     - 0
     - 5
     - 96
   * - otherwise
     - -2
     - 5
     - 64

The rows that these Laplacians read across the boundary (row ``C - 4`` for the
block above, row ``C - 5`` for the block below) are replaced by the nearest
row of the block's own stripe through padding step 2.

Activity:

* ``A = Clip3(0, 15, ((sumV + sumH) * ac) >> 14)``
* ``avgVar = varTab[A]`` with ``varTab`` = 0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3,
  3, 3, 3, 4

Direction:

* if ``sumV > sumH``: ``hv1 = sumV``, ``hv0 = sumH``, ``dirHV = 1``, else
  ``hv1 = sumH``, ``hv0 = sumV``, ``dirHV = 3``
* if ``sumD0 > sumD1``: ``d1 = sumD0``, ``d0 = sumD1``, ``dirD = 0``, else
  ``d1 = sumD1``, ``d0 = sumD0``, ``dirD = 2``
* if ``d1 * hv0 > hv1 * d0``: ``hvd1 = d1``, ``hvd0 = d0``, ``dir1 = dirD``,
  ``dir2 = dirHV``, else ``hvd1 = hv1``, ``hvd0 = hv0``, ``dir1 = dirHV``,
  ``dir2 = dirD``
* ``dirS = 2`` if ``2 * hvd1 > 9 * hvd0``, else ``dirS = 1`` if
  ``hvd1 > 2 * hvd0``, else ``dirS = 0``

Class and transpose:

* ``filtIdx = avgVar`` when ``dirS = 0``, else
  ``filtIdx = avgVar + 5 * (2 * (dir1 & 1) + dirS)``
* ``transposeIdx = transposeTable[2 * dir1 + (dir2 >> 1)]`` with
  ``transposeTable`` = 0, 1, 0, 2, 2, 3, 1, 3

Filter coefficients and transposes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A luma filter has 12 coefficients ``F[0..11]`` and 12 clipping indices
``K[0..11]``, read from the coefficient word of the block's set and class
(interface specification, Coefficient banks). The transpose permutes both.
Tap ``k`` of the filter uses coefficient ``f[k] = F[idx[k]]`` and clipping
value ``c[k] = AlfClip[K[idx[k]]]``:

.. list-table:: Transpose index tables ``idx[k]``
   :header-rows: 1

   * - ``transposeIdx``
     - ``idx[0]`` to ``idx[11]``
   * - 0
     - 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
   * - 1
     - 9, 4, 10, 8, 1, 5, 11, 7, 3, 0, 2, 6
   * - 2
     - 0, 3, 2, 1, 8, 7, 6, 5, 4, 9, 10, 11
   * - 3
     - 9, 8, 10, 4, 3, 7, 11, 5, 1, 0, 2, 6

Chroma filters have 6 coefficients and 6 clipping indices and are not
transposed.

The clipping value for 10-bit samples is given by the clipping index as in
H.266, the adaptive loop filter data semantics:

.. list-table:: AlfClip for 10-bit samples
   :header-rows: 1

   * - Clipping index
     - 0
     - 1
     - 2
     - 3
   * - ``AlfClip``
     - 1024
     - 128
     - 32
     - 8

Index 0 never clips a difference of 10-bit samples, which makes the filter
linear.

Luma filter
~~~~~~~~~~~

Each luma sample ``(x, y)`` of a filtered block, with ``curr = R(x, y)``, is
filtered as in H.266, the coding tree block filtering process for luma
samples. With ``g(k, a, b) = Clip3(-c[k], c[k], a - curr) + Clip3(-c[k], c[k],
b - curr)`` the sum over the 7x7 diamond is::

  sum = f[0]  * g(0,  R(x,     y + r3), R(x,     y - r3))
      + f[1]  * g(1,  R(x + 1, y + r2), R(x - 1, y - r2))
      + f[2]  * g(2,  R(x,     y + r2), R(x,     y - r2))
      + f[3]  * g(3,  R(x - 1, y + r2), R(x + 1, y - r2))
      + f[4]  * g(4,  R(x + 2, y + r1), R(x - 2, y - r1))
      + f[5]  * g(5,  R(x + 1, y + r1), R(x - 1, y - r1))
      + f[6]  * g(6,  R(x,     y + r1), R(x,     y - r1))
      + f[7]  * g(7,  R(x - 1, y + r1), R(x + 1, y - r1))
      + f[8]  * g(8,  R(x - 2, y + r1), R(x + 2, y - r1))
      + f[9]  * g(9,  R(x + 3, y),      R(x - 3, y))
      + f[10] * g(10, R(x + 2, y),      R(x - 2, y))
      + f[11] * g(11, R(x + 1, y),      R(x - 1, y))

  out = Clip3(0, 1023, curr + ((sum + round) >> shift))

The row offsets ``r1``, ``r2`` and ``r3`` shrink symmetrically next to the
ALF virtual boundary, so that neither tap of a pair crosses it, and the two rows
that touch the boundary use the reduced rounding:

.. list-table:: Luma row offsets (y counted from the top of the CTB)
   :header-rows: 1

   * - Row ``y``
     - ``r1``
     - ``r2``
     - ``r3``
     - ``shift``
     - ``round``
   * - ``C - 5`` or ``C - 4``
     - 0
     - 0
     - 0
     - 10
     - 512
   * - ``C - 6`` or ``C - 3``
     - 1
     - 1
     - 1
     - 7
     - 64
   * - ``C - 7`` or ``C - 2``
     - 1
     - 2
     - 2
     - 7
     - 64
   * - otherwise
     - 1
     - 2
     - 3
     - 7
     - 64

Chroma filter
~~~~~~~~~~~~~

Each Cb or Cr sample ``(x, y)`` of a filtered block, with ``curr = Rc(x, y)``,
is filtered with the 6 coefficients and clipping values of the CTB's
alternative for that component, as in H.266, the coding tree block filtering
process for chroma samples::

  sum = f[0] * g(0, Rc(x,     y + r2), Rc(x,     y - r2))
      + f[1] * g(1, Rc(x + 1, y + r1), Rc(x - 1, y - r1))
      + f[2] * g(2, Rc(x,     y + r1), Rc(x,     y - r1))
      + f[3] * g(3, Rc(x - 1, y + r1), Rc(x + 1, y - r1))
      + f[4] * g(4, Rc(x + 2, y),      Rc(x - 2, y))
      + f[5] * g(5, Rc(x + 1, y),      Rc(x - 1, y))

  out = Clip3(0, 1023, curr + ((sum + round) >> shift))

.. list-table:: Chroma row offsets (yc counted from the top of the chroma CTB)
   :header-rows: 1

   * - Row ``yc``
     - ``r1``
     - ``r2``
     - ``shift``
     - ``round``
   * - ``C/2 - 3`` or ``C/2 - 2``
     - 0
     - 0
     - 10
     - 512
   * - ``C/2 - 4`` or ``C/2 - 1``
     - 1
     - 1
     - 7
     - 64
   * - otherwise
     - 1
     - 2
     - 7
     - 64

Cross-component filter
~~~~~~~~~~~~~~~~~~~~~~

CC-ALF corrects each chroma sample ``(x, y)`` from the input luma around its
co-located luma sample ``(xL, yL) = (2x, 2y)``, as in H.266, the
cross-component filtering process. The filter is a 3x4 diamond of 8 taps with
7 coefficients ``f[0..6]`` that act on differences from the centre sample
``L0 = R(xL, yL)``::

  sum = f[0] * (R(xL,     yL + m1) - L0)
      + f[1] * (R(xL - 1, yL)      - L0)
      + f[2] * (R(xL + 1, yL)      - L0)
      + f[3] * (R(xL - 1, yL + p1) - L0)
      + f[4] * (R(xL,     yL + p1) - L0)
      + f[5] * (R(xL + 1, yL + p1) - L0)
      + f[6] * (R(xL,     yL + p2) - L0)

  delta = Clip3(-512, 511, (sum + 64) >> 7)
  out   = Clip3(0, 1023, base + delta)

Coefficient ``f[i]`` is decoded from its 4-bit code (interface specification,
Coefficient banks), which gives the values 0 and plus or minus 1, 2, 4, 8, 16,
32 and 64, so the multiplications are shifts.

The luma rows of the diamond are clamped at the ALF virtual boundary. ``yL`` is
always even in 4:2:0, so only two rows next to the boundary differ from the
usual offsets:

.. list-table:: CC-ALF luma row offsets (yL counted from the top of the CTB)
   :header-rows: 1

   * - Row ``yL``
     - ``m1``
     - ``p1``
     - ``p2``
   * - ``C - 4`` (first row below the boundary)
     - 0
     - 0
     - 0
   * - ``C - 6``
     - -1
     - 1
     - 1
   * - otherwise
     - -1
     - 1
     - 2

``base`` is the ALF-filtered chroma sample when ALF is on for that component
in the CTB, and the unfiltered input sample when it is off. CC-ALF always
reads unfiltered luma.

Filter sets and enables
~~~~~~~~~~~~~~~~~~~~~~~

Each block is filtered with the side information of its own beat:

.. list-table::
   :header-rows: 1

   * - Component
     - Filtered when
     - Coefficients
   * - Luma
     - ``luma_enable`` is set and ``luma_set`` is at most 22
     - class filter of ``luma_set``, transposed
   * - Cb, Cr
     - ``cb_enable`` or ``cr_enable`` is set
     - alternative ``cb_alt`` or ``cr_alt``
   * - CC-ALF for Cb, Cr
     - ``cc_cb_filter`` or ``cc_cr_filter`` is 1 to 4
     - that CC-ALF filter of the component

A component that is not filtered leaves with its input samples, except that
the CC-ALF correction is still added to a chroma component whose ALF is off.

Luma sets 16 to 22 are APS sets, each with its own filter for every class. Sets
0 to 15 are the fixed sets of H.266. A block of fixed set ``s`` and class
``k`` uses fixed filter ``AlfClassToFiltMap[s][k]``, as in H.266, the adaptive
loop filter data semantics. The class map is a constant table in the RTL. The
64 fixed filters themselves (AlfFixFiltCoeff in the same clause) are not held
in the RTL: software loads their coefficients into words 175 to 238 of the
coefficient bank, filter ``f`` at word ``175 + f``, with every clipping index
0.

.. csv-table:: AlfClassToFiltMap, fixed set by class
   :header: "Set", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13", "14", "15", "16", "17", "18", "19", "20", "21", "22", "23", "24"
   :stub-columns: 1

   0, 8, 2, 2, 2, 3, 4, 53, 9, 9, 52, 4, 4, 5, 9, 2, 8, 10, 9, 1, 3, 39, 39, 10, 9, 52
   1, 11, 12, 13, 14, 15, 30, 11, 17, 18, 19, 16, 20, 20, 4, 53, 21, 22, 23, 14, 25, 26, 26, 27, 28, 10
   2, 16, 12, 31, 32, 14, 16, 30, 33, 53, 34, 35, 16, 20, 4, 7, 16, 21, 36, 18, 19, 21, 26, 37, 38, 39
   3, 35, 11, 13, 14, 43, 35, 16, 4, 34, 62, 35, 35, 30, 56, 7, 35, 21, 38, 24, 40, 16, 21, 48, 57, 39
   4, 11, 31, 32, 43, 44, 16, 4, 17, 34, 45, 30, 20, 20, 7, 5, 21, 22, 46, 40, 47, 26, 48, 63, 58, 10
   5, 12, 13, 50, 51, 52, 11, 17, 53, 45, 9, 30, 4, 53, 19, 0, 22, 23, 25, 43, 44, 37, 27, 28, 10, 55
   6, 30, 33, 62, 51, 44, 20, 41, 56, 34, 45, 20, 41, 41, 56, 5, 30, 56, 38, 40, 47, 11, 37, 42, 57, 8
   7, 35, 11, 23, 32, 14, 35, 20, 4, 17, 18, 21, 20, 20, 20, 4, 16, 21, 36, 46, 25, 41, 26, 48, 49, 58
   8, 12, 31, 59, 59, 3, 33, 33, 59, 59, 52, 4, 33, 17, 59, 55, 22, 36, 59, 59, 60, 22, 36, 59, 25, 55
   9, 31, 25, 15, 60, 60, 22, 17, 19, 55, 55, 20, 20, 53, 19, 55, 22, 46, 25, 43, 60, 37, 28, 10, 55, 52
   10, 12, 31, 32, 50, 51, 11, 33, 53, 19, 45, 16, 4, 4, 53, 5, 22, 36, 18, 25, 43, 26, 27, 27, 28, 10
   11, 5, 2, 44, 52, 3, 4, 53, 45, 9, 3, 4, 56, 5, 0, 2, 5, 10, 47, 52, 3, 63, 39, 10, 9, 52
   12, 12, 34, 44, 44, 3, 56, 56, 62, 45, 9, 56, 56, 7, 5, 0, 22, 38, 40, 47, 52, 48, 57, 39, 10, 9
   13, 35, 11, 23, 14, 51, 35, 20, 41, 56, 62, 16, 20, 41, 56, 7, 16, 21, 38, 24, 40, 26, 26, 42, 57, 39
   14, 33, 34, 51, 51, 52, 41, 41, 34, 62, 0, 41, 41, 56, 7, 5, 56, 38, 38, 40, 44, 37, 42, 57, 39, 10
   15, 16, 31, 32, 15, 60, 30, 4, 17, 19, 25, 22, 20, 4, 53, 19, 21, 22, 46, 25, 55, 26, 48, 63, 58, 55

Data flow in stripes
--------------------

The input arrives in CTU order, tile column by tile column (interface
specification, Stream order), while the filters need rows above and below each
block. The unit therefore works in stripes. The rows of a stripe that belong
to the CTU row above, the four rows below its virtual boundary, wait in the
luma and chroma line stores from the time they arrive until the tile column
below them arrives. The rows of the current CTU row wait in the stripe
buffers, a ring of three tile columns, so that a block's window holds the tile
column before it, its own and the one after it. The bottom CTU row of a
picture whose height is a multiple of the CTU size has a second stripe of four
rows, which is held in a four-row extension of each ring slot because no later
CTU row carries it through the line store.

A block is filtered once its window is complete, which happens on the beat
named in the interface specification, section Stripes and windows. The
completed windows then enter the filter engine in the order and at the start
edges given in the interface specification, section Engine schedule. The
engine takes one block per slot of eight cycles, in which the classifier and
the two luma lanes take the block's 16 luma samples two at a time, the chroma
lane filters its four Cb and four Cr samples, and CC-ALF adds its corrections.
The five coefficient words of the block (luma class filter, Cb and Cr
alternatives, CC-ALF Cb and Cr filters) are read from the block's bank and
carry through the pipeline with the block, so that neighbouring blocks of
different CTBs never share filter registers. The output beat leaves with the
filtered samples and the block's own side information at the edge that the
engine schedule gives.

Engine pipeline
---------------

The engine runs a fixed schedule from the start edge ``s`` of a block
(interface specification, Engine schedule). Without a wait, ``s`` is the edge
of the completing beat. Each row below is the cycle that ends at the edge it
names, so the input register loads at edge ``s`` and holds the beat in cycle
``s+1``, and the output register loads at edge ``s+19`` and is sampled by the
receiver at edge ``s+20``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - ``s+1``
     - Input register holds the completing beat
   * - ``s+2``
     - Window bank of the block loaded, classifier inputs registered
   * - ``s+2`` to ``s+5``
     - Cb, Cr, CC-ALF Cb and CC-ALF Cr words read from the block's bank
   * - ``s+5``
     - Class and transpose registered
   * - ``s+6``
     - Luma filter word read
   * - ``s+7``
     - Transposed coefficients registered, first sample pair enters the lanes
   * - ``s+7`` to ``s+14``
     - Eight luma sample pairs, four Cb and four Cr samples enter the lanes
   * - ``s+8`` to ``s+19``
     - Lane stages: clip and pair sum, two multiply stages, adder tree,
       rounding and clip (CC-ALF correction added in the last stage)
   * - ``s+20``
     - Output beat

The window registers have two banks used by alternate blocks, because the
last sample pairs of block ``k`` read its window after block ``k+1`` has
started to load. The engine pipeline takes 20 of the 28 cycles that the
latency bound allows, which leaves 8 cycles for a block that waits behind a
block started less than one slot before its completing beat.

Memories
--------

The unit holds 15 SRAM macros of the ASAP7 memory release. The 256x256
single-port macro that the line stores were first planned on is withdrawn,
and the technology set-up removes it from the platform copy that the flow
uses, so a reference to it fails the build.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organisation
   * - Luma line store
     - 6 x fakeram_256x128
     - Two groups of three macros accessed together (384-bit words). Group 0
       holds picture columns 0 to 2047 and group 1 columns 2048 to 4095. A word
       holds the four rows below the virtual boundary for eight columns (320
       bits) and the side information of their two blocks (64 bits). The
       address is column bits 10 to 3.
   * - Chroma line store
     - 4 x fakeram_256x128
     - A word holds the two chroma rows below the virtual boundary of one tile
       column, Cb and Cr (80 bits). The macro is tile column bits 9 and 8, the
       address tile column bits 7 to 0.
   * - Stripe buffers
     - 3 x fakeregfile_128x64 (1R1W)
     - A ring of three tile-column slots. Entry ``r`` holds stripe row ``r``:
       four luma samples (40 bits) and two chroma samples, Cb row ``r/2`` on
       even entries and Cr on odd ones.
   * - Coefficient store
     - 2 x fakeram_256x128
     - Banks 0 and 1, words as in the interface specification, section
       Coefficient banks. A block reads five words, so five of the eight
       cycles of a slot use the port.

The line store width follows from the widest picture. Four rows of 4,096
luma samples at 10 bits are 163,840 bits, and the six macros hold 196,608,
which leaves the 64 bits of side information per word. The chroma line store
needs two rows of 2,048 samples for each of Cb and Cr, 81,920 bits in four
macros of 32,768. A stripe holds at most 128 rows, the CTU size, so a ring
slot of 128 entries holds one tile column of a stripe. The four rows of the
extra stripe of a full-height bottom CTU row are held in registers beside
each slot.

Each line-store word is read before it is written, once per CTU row. It is
read a tile column ahead of its use and written after both of its blocks
below the virtual boundary have arrived. Every SRAM read takes one cycle from
the address register to registered data. The macros ship a typical view
only, so timing gives them a 10% derate, and figures that rest on them are
estimates.

Clocks and resets
-----------------

``core_clk`` (1.0 ns) clocks everything but the AHB-Lite slave and its
staging register, which run on ``fabric_clk`` (2.5 ns, asynchronous). Four
crossings exist, all in ``alf_regs`` and its synchronizers:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Request, fabric to core
     - Two-flop synchronizer
   * - Acknowledge, core to fabric
     - Two-flop synchronizer
   * - Address, data and read data of an access
     - Held stable from launch to acknowledge, captured under the synchronized
       request or acknowledge
   * - ``core_rst_n`` into the fabric domain
     - Reset synchronizer on ``fabric_clk``, both stages cleared by
       ``core_rst_n`` and released through them. The second stage clears
       the request flop at once, and one plain flop after it gives the
       slave's view, which changes only at ``fabric_clk`` edges.

``core_rst_n`` is asserted asynchronously. The reset synchronizer on
``core_clk`` has the same two stages and plain flop as the one on
``fabric_clk``, so the core's reset falls and rises at ``core_clk`` edges,
and every register that takes it as data or as an enable sees it at the same
edge. The core logic leaves reset three edges after the release, and the
fourth edge takes the first beat. ``ahb_hresetn`` is released by the bus
synchronously to ``fabric_clk`` and is timed as an AHB-Lite input, so the
slave takes a transfer in the first cycle after it. Registers reset
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset,
and only control state is reset. Every clock gate is held open while its
domain is in reset, so that gated valid bits see the reset.

Clock gates (``alf_clock_gate``, the ASAP7 integrated clock gate) stop the
classifier, the lanes and the window registers when no block is in flight.
A gate's enable is formed from registered state only, because the clock tree
clocks each gate well ahead of its registers and a late enable loses that
time. The gate of the input register therefore opens in every cycle in which
a beat at 8-cycle spacing can be taken at the stream position, and
``in_valid`` selects the new data behind it. The window context is written
one edge later from the input register. Its take flags are registered at the
beat's edge and open its gates, and a window that loads at the write edge
reads the blocks as written. A beat that breaks the spacing is not taken
into either, which leaves only the samples of that picture changed, and
those are unspecified.
The tree stage clones each gate by location, one gate for every group of at
most 12 registers within 20 um, and puts the free registers of ``core_clk``
in groups of the same size behind a BUFx4 of their own. Every register
therefore hangs one leaf driver below one tree, which the tree builder builds
from the port to the leaf drivers only. Each enable reaches its gate clones
through a tree of buffers. The SRAM clock pins are taken off while the tree
is built and hung on the nearest leaf afterwards, with a buffer of their own
beside the pin. The stage then adds buffers ahead of every leaf driver whose
registers see the edge more than 15 ps before the 90th percentile of the
leaf drivers, and the SRAM pins are moved up the tree or delayed, so that
they lead the registers' mean arrival at the fast corner by 40 ps.

That balance rests on placement estimates of the clock wires, and the setup
repair of the global route stage may move tree cells to SLVT as it moves
data cells. The repair on the routed design therefore balances the tree
again on the extracted parasitics, by threshold flavour alone, which keeps
every footprint and wire. From the root down, a tree cell whose registers'
mean arrival at the slow corner lies more than a step from the median of all
registers moves one flavour towards it, SLVT where it is late and RVT where
it is early, with steps of 25, 18 and 12 ps. Where the worst path into a
register still joins two registers more than 36 ps apart, setup at the slow
corner or hold at the fast one, the leaf cell of the register further from
the median moves one flavour towards it. Each SRAM clock pin's own branch
then moves one flavour a round until the pin leads the registers' mean by
30 to 50 ps at the fast corner.

The tree is held to the budget below, which follows from the setup and hold
budgets of ``core_clk``. Of the 1,000 ps period, 30 ps is setup uncertainty,
and the data paths are planned for 900 ps, which leaves 70 ps for the tree.
Skew between connected registers takes 40 ps of it. The 5% derates, early on
the capture clock and late on the launch clock, cost 10% of the clock path
that the two registers do not share, so that path must stay within 300 ps to
cost no more than the other 30 ps. Registers share at least the port, the
root buffer and the first trunk level, about 150 ps, so insertion stays
within 450 ps. The port budgets count from the registers' mean arrival, and
sign-off holds the registers on port paths within 50 ps of it, so the
registers of one clock spread over at most 80 ps. At the fast corner the
tree is about half as slow, and hold takes 8 ps of uncertainty, the skew and
about 15 ps of derate, which hold repair covers with its 20 ps margin. Every
SRAM input needs 50 ps of hold, so the SRAM clock pins lead the registers'
mean by 25 to 55 ps at the fast corner, and the launching register's
clock-to-output gives the rest.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Insertion delay, every sink, slow corner
     - at most 450 ps
   * - Skew over the registers of one clock, slow corner
     - at most 80 ps
   * - Skew between connected registers, setup at the slow corner and hold at the fast corner
     - at most 40 ps, without uncertainty
   * - SRAM clock pins, fast corner
     - 25 to 55 ps ahead of the registers' mean arrival

``scripts/clock_report.tcl`` measures these figures on every tree and routed
database.
In ``scan_mode`` the reset synchronizer is bypassed and ``scan_en`` opens
every clock gate. The scan mode ``shift`` runs both clocks at 10 ns from the
tester. The chains do not mix the two clock domains, so no lockup latch is
needed.

Size
----

The RTL synthesizes to 109,060 cells, 15 of which are the SRAM macros, with
13,366 flip-flops and 14,126 um2 of standard cells (31,463 um2 with the
macros). Placement adds 7,351 tap and end cells and 8,249 buffers and tie
cells, which gives 124,660 placed cells (run place_15). It also
swaps every flip-flop for the scan flip-flop of the same drive, which raises
the cell area to 15,100 um2 without changing the count. The requirements
estimate about 50,000 placed cells, and the design has 2.5 times as many.

The table splits the flat netlist by unit (run size_1). A flip-flop
belongs to the unit that its instance name gives, and a logic cell to the
unit of the nearest flip-flop, macro or port that it drives. Logic that the
two luma lanes share in the flat netlist, such as the Booth digits of their
common coefficients, is counted once, in the lane whose registers synthesis
kept. Synchronizers, clock gates, the stripe manager's own position and
side-information registers and the output beat fall under the rest. The
last column is the same RTL synthesized with every module kept whole.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Cells, hierarchy kept
   * - Window and ring
     - 31,844
     - 7,370
     - 4,366
     - 37,004
   * - Line store
     - 3,606
     - 1,142
     - 508
     - 3,865
   * - Classifier
     - 32,005
     - 529
     - 3,865
     - 33,936
   * - Coefficient path
     - 4,109
     - 639
     - 501
     - 19,391
   * - Luma lane 0
     - 9,071
     - 417
     - 1,177
     - 13,360
   * - Luma lane 1
     - 8,881
     - 497
     - 1,189
     - 13,384
   * - Chroma lane
     - 5,698
     - 310
     - 723
     - 7,795
   * - CC-ALF
     - 2,067
     - 158
     - 248
     - 2,280
   * - Registers (AHB-Lite slave and core registers)
     - 2,264
     - 586
     - 328
     - 2,744
   * - Engine queue
     - 4,558
     - 475
     - 528
     - 5,753
   * - Rest (stripe manager, synchronizers, clock gates, top)
     - 4,942
     - 1,243
     - 694
     - 6,212
   * - Total
     - 109,045
     - 13,366
     - 14,126
     - 145,724

The difference from the estimate lies in three groups, which hold 82% of
the cells. The window and ring contain 7,370 of the 13,366 flip-flops,
because the two window banks, the classifier's copy of the window, the
ring's context of three by three blocks and the four-row extension of each
ring slot are all registers. Their other 24,500 cells are the selects that
load the windows and pick each step's taps with their padding. The
classifier is as large as the window and ring. It forms the 128 Laplacians
of a block, each with its own adder, and the direction sums and products
in the three cycles that the engine schedule gives it, which takes about
12,000 adder cells (XOR, XNOR and majority). The two luma lanes, the chroma
lane and CC-ALF take 25,700 cells, mostly the Booth multipliers and
carry-save trees of 30 coefficient products (12 in each luma lane and 6 in
the chroma lane) and the five pipeline stages of each lane. Flip-flops are
12% of the cells but 28% of the cell area.

With every module kept whole the RTL gives 145,724 cells, 14,326 flip-flops
and 18,026 um2, which is 36,679 cells, 960 flip-flops and 3,900 um2 more
than the flat netlist, because synthesis then cannot carry constants, equal
registers or unused outputs across a module boundary. The largest share,
15,282 cells, is in the coefficient path. Each of its 25 fixed-map
instances keeps the whole table of 16 sets by 25 classes (616 cells),
because its class index is a constant only outside the module. The lanes
account for another 11,102 cells. Their carry-save trees then add the zero
and constant bits of the Booth rows like any other bits, and each luma lane
keeps its own Booth digits of the common coefficients.

Floorplan
---------

The block is a rectangle of 2:1 with the long side west to east, sized for
53% starting utilization of cells and macros over the core. The cells take
15,100 um2, counted with every flip-flop at the size of the scan flip-flop
that placement swaps in (section Size), and the 15 macros take 17,700 um2.
The core is therefore about 61,900 um2, 351.8 by 176.0 um (run size_1). A
frame of six rows (1.62 um) around it gives a die of 355.1 by 179.3 um, or
63,650 um2, within the 64,000 um2 outline that the specification sets for the
frozen RTL. The first estimate of 7,000 um2 of
cells and about 50,000 cells was less than half of what the two-lane RTL
needs, and the outline follows the synthesized size. The RTL of d906573,
with the ring's context written from the input register, synthesizes to
110,622 cells and gives a core of 352.2 by 176.0 um and a die of 355.4 by
179.3 um, or 63,721 um2 (release_3).

The twelve 256x128 macros (16.72 by 84 um, pins on the left edge on M4) stand
in one row along the north edge, in six pairs. The west macro of a pair is
mirrored, so that both face their pins into a shared channel. With the core
width above, a channel is 24.3 um wide, which holds rows with taps and room
for the hold buffers of the macro inputs. Pairs stand back to back, 1.08 um
apart, with a placement blockage between them. The coefficient banks are the
west pair, above the classifier and lanes. The luma line stores follow to the
east and the chroma line stores take the east end, since they are read once
per tile column a column ahead and their read data is registered twice on
the way to the window. Each luma pair holds the same 128-bit slice of both
macro groups, because the read data is selected between the groups and the
write data goes to both. The select and the shared write data then stay in
the pair's channel and run south to the logic band, instead of crossing a
macro, where only M6 carries horizontal wires. The logic band under the row
is 92.0 um high, and 90.9 um below the macros' keep-out.

The three stripe buffers (8.36 by 33.6 um) stand on the south edge at the
west end, beside the input pins, with their pins facing east towards the
window registers. Every macro has a keep-out of 1.08 um, and rows shorter
than 14 um are removed, because such rows get no tap cells.

The logic band follows the data flow from west to east: the ring beside the
stripe buffers and the input pins, the window in the middle with the
classifier south of it, and the luma lanes, the chroma lane and the CC-ALF
in the east half towards the output pins. The initial placement left to
itself can put the lanes west of the window after a small netlist change,
so the global placement starts with the flops of the lanes, the chroma lane
and the CC-ALF held at points in the east half, and the rest follows them
(seed_1).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``in_valid``, ``in_data`` (273 pins, bit order from south to north,
       above the stripe buffers)
     - M4
   * - East
     - ``out_valid``, ``out_data`` (273 pins)
     - M4
   * - South
     - AHB-Lite, clocks, core reset and scan (112 pins)
     - M5
   * - North
     - none
     -

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps that also reach the macros' M4 supply bars through macro grids, M8 and
M9 straps, and the block's supply pins on M9. pdngen does not connect M6
straps to M8 directly, so sparse M7 straps (0.544 um every 16.2 um) carry
the vias between them.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Margin
   * - Core clock
     - 1.0 ns at SS, 0.63 V, 100 C
     - 30 ps setup and 8 ps hold uncertainty, 5% derate on cells and wires,
       10% on the macros
   * - Fabric clock
     - 2.5 ns
     - 75 ps setup and 8 ps hold uncertainty
   * - Input stream
     - 400 ps input delay
     - about 570 ps to the input register
   * - Output stream
     - 450 ps output delay
     - about 520 ps from the output register
   * - AHB-Lite
     - 1.1 ns each way, ``ahb_hresetn`` included
     - about 1.3 ns inside the block
   * - Crossings and asynchronous inputs
     - ``set_max_delay`` of 1.0 ns, no hold check
     -
   * - Clock trees
     - insertion at most 450 ps, skew at most 80 ps over the registers and
       40 ps between connected registers
     - derived under Clocks and resets
   * - SLVT cells
     - at most 25% of cells
     - about 13% after placement, the rest kept for repair on the routed
       design, whose flavour swaps stop at 24%
   * - Static IR drop
     - 3% of the supply per rail
     - with 2.5 mW for each 256x128 macro and 1.5 mW for each 128x64 macro
   * - Latency
     - 28 cycles from the completing beat without stalls
     - engine pipeline 20 cycles

Threshold flavours
------------------

Logic, flip-flops and the clock tree use LVT. At the slow corner an RVT cell
is slower than its LVT twin, and the specification caps only SLVT, so the
placement stage swaps every RVT cell that synthesis chose to its LVT twin and
no later stage may pick RVT again. The exceptions are the hold delay cells
(``HB*xp67``), which are allowed in every flavour, and the clock tree cells
that the routed tree's balance slows down. SLVT comes from synthesis
and from timing repair on critical paths. About 13% of the cells are SLVT after
placement, which leaves room under the 25% cap for the repair of the routed
design. That repair swaps flavours first, because a swap keeps the footprint
and the pins and so leaves every routed wire in place, and it stops at 24%.
Any SLVT cell beyond that goes back to LVT, the cells with the most setup
slack first.

Stage margins
-------------

Each stage repairs setup with a margin that covers what the next stage lost
on earlier runs, so that the router receives a design with slack. The
placement stage repairs with 50 ps, because the tree stage lost about 50 ps
after its own repair (cts_11, cts_14). The tree stage repairs with 40 ps,
against the 50 ps that global route lost (route_4). Global route scales the
estimated signal wire capacitance by 1.15, the median ratio of extracted to
estimated capacitance on nets above 3 fF (route_5), and repairs with 30 ps.
The block is then routed afresh before hold repair, because the incremental
routes that follow each repair detour round the congestion (route_8), and
again after it, where an incremental route cost 100 to 117 ps of setup
(release_1, route_11, against none in route_12). Hold is repaired with 20 ps at the tree stage and
25 ps at global route.

The repair on the routed design starts with a metal ECO for the slew limit,
because the routed wires of some nets come out slower than the global
route's estimate: electrical repair with a 10% margin on the extracted
parasitics of the nets that stay, legalization of the new cells alone, and
a detailed route from the kept wires. The tree is then balanced by flavour
as described under Clocks and resets, and the paths that still miss setup
get SLVT swaps, both of which keep every wire. With
``FLOW_ECO_TIMING_REPAIR=1`` the metal ECO also repairs hold with 10 ps,
then setup. A whole route moved hold by 40 ps (eco_3), but a 20 ps hold
margin repaired after setup already cost 60 ps at the slow corner (eco_6).
That route from the kept wires, after about 9,000 new and resized cells,
did not converge (eco_6).
