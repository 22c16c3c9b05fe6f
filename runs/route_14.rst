Scan enable tree built again on the final placement (route_14)
==============================================================

The sign-off runs found most pins over the slew limit at the leaves of the
scan enable tree (signoff_4, 0.54 ns against 0.32 ns). The tree is built
before global placement, by bisection on the quick placement's locations,
and global placement then moves its loads. On the placed database of
release_2 its leaf nets spanned up to 235 um, and every one of the 201 pins
over the slew limit at the placement estimate was on the tree::

   scan_enable_tree_1_1086/A             320.00 1271.45 -951.45 (VIOLATED)
   u_stripe.u_window.cc_taps[0]$_DFF_P_/SE  320.00  634.72 -314.72 (VIOLATED)

The placement stage's electrical repair could not see them, because it ran
with the functional mode's case analysis on ``scan_en``. The tree and
global route stages repair with the scan controls free, but then buffer a
tree whose groups are scattered.

The placement stage now takes the tree apart and builds it again on the
final locations, with the same groups of at most 24 pins
(``flow/scan_enable_tree.tcl``, shared with the global placement stage),
and its electrical repair runs with the scan controls free. route_14 ran
these scripts from release_2's synthesis (6 threads), with a global
placement of its own, through the global route stage. It is compared with release_2 (8 threads, same RTL and
otherwise the same scripts).

.. list-table::
   :header-rows: 1

   * - Figure
     - release_2
     - route_14
   * - Scan enable tree HPWL after global route (um)
     - 51,380
     - 13,819
   * - Leaf nets, mean and worst HPWL (um)
     - 46.5, 168.0
     - 10.2, 144.4
   * - Slew repairs: placement, tree, first global route (nets)
     - 67, 41, 229
     - 70, 19, 194
   * - First global route: wirelength (um), overflow
     - 1,972,885, 185
     - 1,895,489, 85
   * - End of stage: congested edges
     - 333
     - 75
   * - End of stage: setup WNS (ps) and TNS (ns) at SS
     - -172.3, -152.6
     - -201.0, -166.8
   * - End of stage: hold WNS at FF (ps)
     - -19.8
     - -29.0

The tree's wire falls by 73% and the global route's congestion by more than
three quarters. The placement stage did not repeat between release_2 and
route_12 on the same scripts, and their TNS at the end of the stage differs
by 83 ns (-152.6 against -69.9 ns). The timing figures of route_14 lie
within that spread and are not read as a result of the change.

Not run: the detailed route of route_14, so the sign-off slew figure with
this tree is not known, and a repeat of either run to measure the spread
at a fixed thread count.
