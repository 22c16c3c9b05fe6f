Filter sum's upper byte added in stage 3, to global route (route_18)
=====================================================================

In release_2 (frozen RTL) the worst setup path at SS ran from
``g_luma[1].u_luma_lane.u_sum.stage3_carry`` to ``filtered[3]``: a chain of
16 carry cells (MAJx2 and MAJx3) from the lower byte's carry in through the
upper byte, although the RTL forms the upper byte's sum for both carries and
picks one with the lower byte's carry. Synthesis merged the two upper sums
into one adder behind that carry. On the synthesized netlist of release_3
(d906573's RTL) the same path has the same chain: 16 carry cells and 662.5
ps at SS with ideal clocks and no wires.

The trial (branch ``fs``, commit c5eda28, not merged) adds the upper byte
(bits 22 to 15 of the two compressed rows) in stage 3 for both carries and
registers the two sums in place of the rows' upper bits, so that stage 4
keeps an 8-bit carry chain and a select. The flop count stays at 33 for the
stage. The bench (16 of 16 items), coverage and the four-state check pass,
and the mutants pass at 27 of 30 and 16 of 20 with the survivors of
d906573. On the trial's synthesized netlist the path is 7 carry cells, an
AO21, OA21, AND3, OAI21 and OA21, 653.3 ps at SS in RVT cells, which
synthesis now chooses for the slack it has; the new stage 3 sums have 254.5
ps of slack there.

route_18 ran the trial from an empty build folder to the end of the global
route stage at 6 threads, beside release_3 (8 threads, d906573 with the
same scripts, ca58961).

.. list-table::
   :header-rows: 1

   * - Slow corner
     - release_3 (ca58961)
     - route_18 (c5eda28)
   * - Synthesized cells
     - 110,622
     - 110,920
   * - Tree stage after repair: WNS (ps), TNS (ns)
     - -61.5, -12.3
     - -50.0, -2.9
   * - First global route: WNS, TNS
     - -179.6, -53.5
     - -184.8, -61.5
   * - End of stage: WNS, TNS
     - -201.9, -42.7
     - -212.1, -59.1
   * - Hold WNS at FF at the end (ps)
     - -33.4
     - -9.8
   * - Congested edges at the end
     - 140
     - 263
   * - First route wirelength (um)
     - 1,827,806
     - 1,877,361
   * - Endpoints missing setup at the end
     - 755
     - 1,232

The endpoints that miss at the end of the stage, read again from each
stage's database with the stage's capacitance scaling, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - release_3
     - route_18
   * - Classifier (first stage, from the window's class registers)
     - 374
     - 450
   * - Luma lanes (first stage, from the window)
     - 159
     - 195
   * - Ring
     - 146
     - 147
   * - Window, input register, line store, gates and the rest
     - 76
     - 440

Neither run has a miss at a lane's ``filtered`` register at global route,
and release_3's routed and extracted database has none either: with
d906573's placement the final sum stage is not a critical path, so the
trial has nothing to gain there, and its figures differ from release_3's by
as much as two runs of the same scripts do (route_15 and route_16). The
worst group on d906573 is the classifier's first stage (``class_window`` to
``u_classify.stage1_rows``, -201.9 ps at global route and -222.8 ps routed),
whose paths cross from the window in the middle of the core to the
classifier in its east half on wires of 35 to 51 fF. The change is not
merged. Not run: the trial's detailed route and sign-off.
