Metal ECO on release 1.0, routed from the guides (eco_7)
========================================================

The flavour swaps of release_2 stopped at 16.6% SLVT with 2,486 paths still
missing, the last round swapping only 14 cells, so the rest of the repair
needs sizing and buffering and a second route. In eco_6 that second route
started from the kept wires and held about 4,900 violations from its 20th
iteration. eco_7 takes release_2's routed database through the repair stage
with the metal ECO (``FLOW_ECO_REROUTE=1``) and the new
``FLOW_ECO_FULL_REROUTE=1``, which takes out every signal wire after the
incremental global route and keeps the guides, so that the detailed router
starts afresh (8 threads).

The repair on release_2's extracted parasitics::

   extracted, after flavour swaps
   slow  setup worst slack   -153.3 ps
   fast  hold  worst slack    -23.4 ps
   tns max -93738.28
   metal ECO: after setup repair
   slow  setup worst slack   -113.2 ps
   fast  hold  worst slack     -0.9 ps
   tns max -30761.61
   metal ECO: 463 cells new, resized or moved; 1063 nets touched, 135908 wires taken out

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Cells
   * - Routed, extracted (release_2)
     - -163.0
     - -163.8
     - -23.4
     - 135,678
   * - Flavour swaps
     - -153.3
     - -93.7
     - -23.4
     - 135,678
   * - Electrical repair (223 buffers on 249 nets)
     - -151.7
     - -76.1
     - -23.4
     - 135,901
   * - Hold repair, 10 ps margin (98 buffers)
     - -151.7
     - -76.1
     - +10.0
     - 135,999
   * - Setup repair (858 cells resized, 700 of them to SLVT)
     - -113.2
     - -30.8
     - -0.9
     - 136,016

The setup repair took SLVT to 17.2% and gave back 10.9 ps of the hold
margin. The first start of the detailed route was ended by the machine's
memory at 30% of its first pass, while the sign-off command of release_2 ran
beside it. The route was started again from the repaired database that the
stage writes before routing, with the same command.

The detailed route from the guides reached 0 violations in 74 minutes (8
threads, peak 26 GB), where eco_6 from the kept wires did not converge. The
extracted timing of the routed ECO is far worse than its estimate::

   metal ECO: routed again and extracted
   slow  setup worst slack   -892.6 ps
   fast  setup worst slack   -407.2 ps
   fast  hold  worst slack     -6.3 ps
   tns max -235444.22
   detailed route: 0 violations

A setup miss of 407 ps at FF points at the clock network, whose wires were
taken out with the rest and routed again from guides, rather than at the
repaired logic, but the worst paths were not read before this record. The
ECO's database is therefore not used, and the routed repair stays open.
Cause of the extracted miss
---------------------------

The worst paths and the parasitics of the ECO's database were read
afterwards, with the repaired and routed database and its SPEF against
release_2's routed database and the SPEF that the repair started from. The
clock network is not the cause: the 3,742 clock nets hold 8.38 pF before and
8.42 pF after, and the worst path's clock arrivals at SS are 493.1 ps at launch and 1,421.5 ps at
capture after the ECO, against 491.2 and 1,418.4 ps in release_2's sign-off
report. The worst path at SS is release_2's worst path, from
``g_luma[1].u_luma_lane.u_sum.stage3_carry`` to ``filtered[3]``, but its
first buffer (``place30666``, BUFx3 in SLVT, neither moved nor resized by
the repair) now drives a wire of 115.9 fF with 609.8 ps of wire delay::

   net          before the ECO       after the ECO
   net30658     40.7 fF, 4.67 kohm   114.5 fF, 12.69 kohm (guides: 61 -> 322 boxes)
   net42519     -                    63.8 fF, 7.84 kohm (a repair buffer's net)

The net's pins changed in the repair, so the incremental global route
routed it again, and it did so on a block that it finished with congestion
(GRT-0115, ``-allow_congestion``): the guides grew from 61 to 322 boxes and
the detailed router followed them. Of the 137,400 nets in both databases,
20 more than doubled their resistance (by 500 ohm or more) and 32 grew by
half and 5 fF; the total wire capacitance is unchanged (359.3 and 358.1 pF).
Cell displacement is not the cause either: the legalization moved 69 cells,
68 of them by less than 2 um. The repair timed these nets on their old
extracted wires and never saw the detours, since the stage has no timing
between the incremental global route and the detailed route.

A metal ECO therefore needs a timing check on the touched nets' new guides
(or a repair on global-route parasitics of those nets) before the detailed
route, and a route of the touched nets that is held to their old length.
Neither is written yet.

Not run: the sign-off command, DRC and LVS on the ECO's database, and a
route that keeps the clock nets' wires.
