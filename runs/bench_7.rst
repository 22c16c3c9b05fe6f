Bench case for the classifier's main-direction compare (bench_7)
================================================================

The RTL is 52af52b. One bench case was added, and it catches survivor 28 of
the mutant draw. The RTL and the draw were not changed.

Cause
-----

Survivor 28 inverts bit 6 of row ``a`` in the ``a & c`` term of one 3:2 step
of ``u_compare``, the tree that sums the Booth rows of hv1 * d0 - d1 * hv0 in
the classifier. Row ``a`` of that step is a carry of the second level, and
two of its three inputs at bit 5 are the sum and carry of rows 6 to 8 of
hv1 * d0, which start at bit 10. Its bit 6 is therefore always zero. The faulty carry bit is then ``c[6]`` instead of ``b[6] & c[6]``, and
the difference reads 128 too high whenever ``c[6]`` is set and ``b[6]`` is
clear. Both bits come from the low bits of the first six rows of d1 * hv0.
The sign can only go from negative to positive, so a block whose diagonal
direction wins by a margin d1 * hv0 - hv1 * d0 of 1 to 128 can be classed as
horizontal or vertical. Exact ties are never affected.

The class depends on the main direction only when one of the two directions
is strong. In the earlier cases 107 of 25,860 blocks have a small enough
margin with the faulty bit pattern, and none of them has a strong direction,
so the fault changed no class.

The mutant's effect was worked out with a bit-level copy of the compare path
in Python (Booth encoders, Booth rows and the 19-row tree, with and without
the fault), run in a scratch folder and not committed. The copy agreed with
hv1 * d0 - d1 * hv0 on 200,000 random sums, and it predicted the 20 blocks
that the bench later reported.

Test
----

The new case ``main_direction`` (128x64 luma, CTU 64, every filter on, an APS
luma set in each CTB) is written by ``tests/gen_cases.py``. The luma is a
ramp with no Laplacian. The 105 blocks on an 8-sample grid each get a patch
of up to three lines and sparse noise, inside no other such block's window.
Each patch is drawn until the block has a strong direction and a margin
between 1 and 127, with the diagonal direction or the horizontal or
vertical one winning in turn. The generator stops if any block misses its
band once all patches are in, and writes both counts into the case's
``info.txt`` (53 diagonal and 52 horizontal or vertical). The test of the same
name is played after ``ctu64`` in the ``ctu64`` run, so the bench still has 12
runs. The run takes 28 us of simulated time.

Under the mutant 20 blocks go from class 5 to class 0, and their outputs
differ from the model in 215 luma samples.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-cases``
     - PASS, every case regenerated with no difference, 26,160 beats
   * - ``make bench`` (``--only lock,design,bench``)
     - PASS, 12 runs, 16 of 16 bench items, 8 cycles per block, latency 28
       and 44 cycles with waits
   * - ``make coverage``
     - PASS, lines 99.5% (1,100 of 1,106), branches 99.3% (436 of 439)
   * - ``make mutants``
     - PASS, 28 of 30 over all modules (93.3%, bar 85%), 17 of 20 in control
       logic (85.0%, bar 70%)

::

   PASS  bench        16 of 16 items passed, 42 s
           pass run/test=ctu64,main_direction: BENCH PASS
   main_direction: 512 beats, 512 outputs checked, 0 of them by edge only, 0 output errors
   PASS  mutants      2 of 2 items passed, 200 s
   28,all,caught,"test=ctu64,main_direction","rtl/alf_csa_tree.sv:59: ..."

The run of mutant 28::

   FAIL at 26185.0 ns: output 349 at edge 3124: luma differ, expected d006898f85a1485e1686e1787a17a7e9da6697a729aa6694a6e98a5692a6696a628c got d006898f85a1485e1686e1787a17a7a9da6696a729aa5e94a7296a5a91a6296a5291
   main_direction: 512 beats, 512 outputs checked, 0 of them by edge only, 20 output errors
   BENCH FAIL

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (bench of 7ab30fb)
     - After (this bench)
   * - All modules
     - 27 of 30 (90.0%), survivors 11, 19 and 28
     - 28 of 30 (93.3%), survivors 11 and 19
   * - Control logic
     - 17 of 20 (85.0%), survivors 99, 101 and 106
     - 17 of 20 (85.0%), survivors 99, 101 and 106

Not run
-------

Gate-level simulation, equivalence and the flow were not run, since the RTL
did not change. Coverage was not run on the bench before this change. The
five survivors left were not looked at again. They are the mutants that
bench_6 discusses, on the same statements: 11 and 19 there too, 99 as 102
(the chroma gate's enable), 101 as 104 (the ring's read enable) and 106 as
the line store's ``near_valid`` stuck at 1. Mutant numbers follow the draw,
which changed with the RTL repairs of 52af52b.

Weaknesses
----------

- The generator holds each block to its margin band, not to the bit pattern
  that the fault needs, so other draws of the patches could lose the catch.
  The mutant check would show it.
- The sums are small, so the caught blocks all have an activity of 0 and go
  between classes 5 and 0. The case uses 5 classes.
- No block has an exact tie with a strong direction. Random line patches gave
  none with both lower sums above zero.
