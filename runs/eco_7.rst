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
Not run: the sign-off command, DRC and LVS on the ECO's database, and a
route that keeps the clock nets' wires.
