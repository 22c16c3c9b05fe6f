Registered position kind, scan enable tree before placement (place_9)
=====================================================================

The RTL of commit 4bbb539, whose context selects take the registered kind of
the next beat's position, was placed at eight threads with the placement
script of the same commit. Against place_8 the script builds the scan enable
tree before global placement, from the locations of the quick placement that
orders the chains, and keeps place_8b's two partial blockages. The placer
makes one timing-driven pass, then ``repair_design`` and ``repair_timing``
follow as in place_8.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_7
     - place_8b
     - place_9
   * - Standard cells
     - 113,981
     - 120,836
     - 119,919
   * - SLVT share
     - 12.3%
     - 15.0%
     - 15.8%
   * - Setup WNS before repair_timing (ps)
     - -175.5 (no repair_timing)
     - -514.1
     - -280.0
   * - Setup WNS at placement (ps)
     - -175.5
     - -252.7
     - -108.7
   * - Setup TNS at placement (ns)
     - -115.8
     - -478.2
     - -21.2
   * - Congested edges, global route without congestion iterations
     - 5,189
     - 9,604
     - 1,066
   * - Overflow, same route
     - not recorded
     - 14,154
     - 1,267 (M2 401, M4 739, M6 127)

The scan enable tree has 1,092 BUFx4 in three levels. The global route
estimate's overflow fell by an order of magnitude. Before, the scan enable
entered global placement as one net of about 13,000 pins, which the placer
and the router both saw as a single wide net, and its buffering afterwards
had no say in where the scan flops went. What remains lies over the macro
row at x = 160 to 200 um (165 at most in a 20 um tile).

The worst endpoints at placement are the classifier's class index
(``u_classify.class_idx[4]``, -108.7 ps), the first stage of the chroma lane's
sums (-96.3 ps) and of the luma lanes' (-62.0 ps). 1,154 endpoints miss. The
placed slack is still about twice the 50 ps wanted before the clock tree.

On the same database the floorplan, scan and SLVT check passed, and
``signoff run --early`` passed (exceptions, constrained and sdc among its
five checks). The scan shift simulation failed to compile the written
netlist::

   build/scan/vvc_alf.v:484315: error: 'scan_enable_tree_1_1082' has already
   been declared in this scope.

The scan enable tree had given each buffer and its output net one name,
which a Verilog module cannot hold. The nets are now named with ``_out``
(f43e302), and the placement has not yet been repeated with that change.
