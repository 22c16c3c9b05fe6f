Integration notes
=================

``vvc_alf`` is delivered as one flat hard block for ASAP7. It takes the
stream from the SAO stage on its west edge, returns the filtered stream on
its east edge, and has its AHB-Lite slave, clocks, resets and scan ports on
the south edge. Nothing connects on the north edge. The block uses every
metal layer from M1 to M9, so the parent routes around it and not over it.

The hand-off views of release 1.2 are built by ``make signoff`` from a clean
checkout of 7e99e4b (release_4): the RTL of d906573, routed, with the SLVT
swaps of its repair stage, filled and extracted. That design is not signed
off. It misses setup at the slow corner by 109.1 ps and hold at the fast
corner by 3.45 ps, and its views check misses the input stream's budget by
7.9 ps (release_4). Its RTL predates the repairs of 52af52b and c57d1d2,
which change the slave's view of the core reset, the engine queue's drops
and the hold of ``out_data`` at a core reset, and take the core reset at
clock edges (interface specification, Resets and Engine schedule), so views
of the current RTL are needed before hand-off. Figures
below name the run they come from.

Outline
-------

The floorplan stage (``flow/floorplan.tcl``) sizes the block from the
synthesized netlist for 53% utilization of cells and macros at an aspect
ratio of 2:1, and puts the core 1.62 um (six rows) inside the die on every
side, so that the die of the frozen RTL stays within its 64,000 um2 outline.
The outline therefore follows the netlist and changes when the RTL does.

.. list-table::
   :header-rows: 1

   * - Design
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Source
   * - route_5, RTL of e339747, frame of 2.16 um
     - 354.726 x 179.28
     - 63,595
     - 350.406 x 174.96
     - route_5 database and the abstract of signoff_3
   * - RTL of 423a012, frame of 1.62 um
     - 355.05 x 179.28
     - 63,653
     - 351.81 x 176.04
     - floorplan stage of place_17
   * - RTL of d906573, frame of 1.62 um
     - 355.428 x 179.28
     - 63,721
     - 352.188 x 176.04
     - floorplan stage and sign-off command of release_3

The sign-off command reported a die area of 63,546.9 um2 and a core area of
61,259.8 um2 for signoff_3, which is 0.1% below the rectangle of the route_5
database. The abstract's rectangle is what the parent places.

The origin is the south-west corner of the die, and the abstract has no
offset (``FOREIGN vvc_alf 0 0``). The block is placed in R0, so that the
input pins face west towards the SAO stage.

Pins
----

Every signal pin is a 0.24 um deep shape on the die edge. The west and east
edges carry the stream on M4, and the south edge carries the other 112 pins
on M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Placement on route_5
   * - West
     - M4
     - 273
     - South to north from y = 37.824 um to 90.048 um, 0.192 um apart
   * - East
     - M4
     - 273
     - At the same heights as the west pins, so ``out_data[k]`` faces
       ``in_data[k]``
   * - South
     - M5
     - 112
     - West to east from x = 150.72 um to 204.0 um, 0.48 um apart, centred
       on the die
   * - North
     -
     - 0
     -

The stream pins fill the band between the keep-out of the stripe buffers,
which stand on the south edge at the west end, and the keep-out of the macro
row along the north edge, with 1 um clear at each end. Their pitch is that
band divided by 273, rounded down to the M4 track pitch of 0.048 um. The
south pins are ten M5 tracks apart. On the place_15 floorplan the stream pins
keep the same heights, and the south pins move 0.672 um east with the wider
die.

The pin order is kept in ``flow/pin_order.txt``, which the floorplan stage
reads. The stage stops if the file omits a port, names one that does not
exist or names one twice. The table below is generated from that file by
``scripts/pin_table.py``, and ``scripts/pin_table.py --check`` fails when
the two differ. Positions count from the south end of the west and east
edges and from the west end of the south edge.

.. pin order table, written by scripts/pin_table.py from flow/pin_order.txt

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Position
     - Port
   * - West
     - M4
     - 1
     - ``in_valid``
   * - West
     - M4
     - 2 to 273
     - ``in_data[0]`` to ``in_data[271]``
   * - East
     - M4
     - 1
     - ``out_valid``
   * - East
     - M4
     - 2 to 273
     - ``out_data[0]`` to ``out_data[271]``
   * - South
     - M5
     - 1 to 8
     - ``scan_in[0]`` to ``scan_in[7]``
   * - South
     - M5
     - 9
     - ``scan_en``
   * - South
     - M5
     - 10
     - ``scan_mode``
   * - South
     - M5
     - 11
     - ``ahb_hresetn``
   * - South
     - M5
     - 12
     - ``ahb_hsel``
   * - South
     - M5
     - 13 to 14
     - ``ahb_htrans[0]`` to ``ahb_htrans[1]``
   * - South
     - M5
     - 15
     - ``ahb_hwrite``
   * - South
     - M5
     - 16 to 18
     - ``ahb_hsize[0]`` to ``ahb_hsize[2]``
   * - South
     - M5
     - 19 to 34
     - ``ahb_haddr[0]`` to ``ahb_haddr[15]``
   * - South
     - M5
     - 35 to 66
     - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
   * - South
     - M5
     - 67
     - ``ahb_hready``
   * - South
     - M5
     - 68
     - ``ahb_hreadyout``
   * - South
     - M5
     - 69
     - ``ahb_hresp``
   * - South
     - M5
     - 70 to 101
     - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
   * - South
     - M5
     - 102
     - ``core_rst_n``
   * - South
     - M5
     - 103
     - ``core_clk``
   * - South
     - M5
     - 104
     - ``fabric_clk``
   * - South
     - M5
     - 105 to 112
     - ``scan_out[0]`` to ``scan_out[7]``

.. end of pin order table

Power
-----

The supply pins are the top straps of the power grid, ``VDD`` and ``VSS``
on M9. Each net has 22 vertical straps, 1.6 um wide, one every 16.2 um, that
run over the height of the core (y = 2.151 um to 177.129 um). On route_5 the
``VSS`` straps start at x = 5.36 um and the ``VDD`` straps at x = 8.56 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Grid
   * - M1, M2
     - Rails along the cell rows, 0.018 um wide
   * - M5
     - Straps 0.12 um wide, every 5.4 um, also dropped onto the macros' M4
       supply bars
   * - M6
     - Straps 0.288 um wide, every 5.4 um
   * - M7
     - Straps 0.544 um wide, every 16.2 um, which carry the vias from M6 to
       M8
   * - M8
     - Straps 1.6 um wide, every 16.2 um
   * - M9
     - Straps 1.6 um wide, every 16.2 um, which are the block's supply pins

The parent must feed every M9 strap of both nets, because the block's IR
drop below was found with each strap held at the supply. The abstract
obstructs M9 over the whole die apart from the pins, so the parent reaches
the straps from the layer above or lands straps of its own on them. No
parent connection has been built or checked.

Keep-out
--------

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole die. The ring of 2.16 um between the core and the die edge holds no
cells of the block. The parent needs room on M4 outside the west and east
edges to reach 273 pins at 0.192 um, and room on M5 outside the south edge,
unless the SAO stage abuts the west edge with its pins at the same heights.
No halo for the parent has been derived, and no parent route to the pins
has been tried.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 400 MHz, asynchronous to
each other. Every crossing between them is inside the block, so the parent
needs no phase relation between the two clocks. The reset rules and the
handshake of the interface specification hold while the ``core_clk`` period
is at most 1.25 times the ``fabric_clk`` period (0.4 times at the rated
clocks). The slave's eight fabric cycles of settle after a reset must cover
the acknowledge of an abandoned request, and the core's four cycles of
request low after its own reset must end before the first request that the
slave launches after ``F+3``. Both allow each synchronizer stage one extra
cycle to resolve. The throughput figures need the rated ``core_clk``. Each clock has its own tree inside
the block, and the timing models carry its insertion delay in their arcs.
On the routed database of release_4 the slow-corner insertion on
``core_clk`` is 505.7 ps (``scripts/clock_report.tcl``). On that of
release_3 it is 517.4 ps on ``core_clk`` and 411.4 ps on ``fabric_clk``,
and the sign-off command reads the mean register arrival at 439.2 and
348.7 ps.

The port budgets count from the clock edge at the block's own registers,
taken at the register nearest the mean arrival of each clock. The other end
of each path belongs to the parent.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Load or driver assumed
   * - ``in_valid``, ``in_data``
     - ``core_clk``
     - 400 ps input delay
     - BUFx2 driver, 2 fF on the port
   * - ``out_valid``, ``out_data``
     - ``core_clk``
     - 450 ps output delay
     - 10 fF
   * - AHB-Lite inputs, ``ahb_hresetn`` included
     - ``fabric_clk``
     - 1.1 ns input delay
     - BUFx2 driver
   * - AHB-Lite outputs
     - ``fabric_clk``
     - 1.1 ns output delay
     - 4 fF
   * - ``core_rst_n``, ``scan_in``, ``scan_out``
     - asynchronous
     - at most 1.0 ns inside the block, no hold check
     - BUFx2 driver, 4 fF on ``scan_out``

Setup uncertainty is 30 ps on ``core_clk`` and 75 ps on ``fabric_clk``, and
hold uncertainty 8 ps on both. The core clock period of 1.0 ns applies at
the slow corner (SS, 0.63 V, 100 C). Sign-off checks setup and hold at the
slow and fast corners.

Resets
------

``core_rst_n`` is asserted asynchronously and passes a reset synchronizer
on each clock, whose output goes through one more flop, so the logic takes
the reset at clock edges. ``ahb_hresetn`` is the AHB-Lite HRESETn, which
the bus system releases synchronously to ``fabric_clk``. Registers reset
synchronously, so each clock must run while its reset is asserted. The
interface specification, section Resets, gives what a reset of either
domain alone does.

At power-up the following order applies:

1. The supplies come up with both clocks running, ``core_rst_n`` and
   ``ahb_hresetn`` low, and ``scan_mode`` and ``scan_en`` low.
2. ``ahb_hresetn`` is released. An address phase at the first ``fabric_clk``
   edge with ``ahb_hresetn`` high is accepted. While the core is in reset,
   only reads of ``ID`` and writes of coefficient lanes 0 to 2 are served.
3. ``core_rst_n`` is released, before or after ``ahb_hresetn``. An access
   that needs the core gets ERROR until the third ``fabric_clk`` edge after
   the first one that follows the rise of ``core_rst_n``, so software can
   poll ``STATUS`` until it reads OKAY.
4. Software writes ``PICTURE_SIZE``, ``CTU_SIZE``, ``VIRTUAL_COLUMNS`` and
   ``VIRTUAL_ROWS``, loads coefficient bank 1, requests the swap, sets
   ``CONTROL.RUN`` and clears ``STATUS.CORE_RESET``.
5. The stream starts with a picture-start beat. Beats before it, or before
   ``RUN`` is set, are ignored.

``scan_en`` and ``scan_mode`` must be held low in functional operation.

Scan
----

The block has eight scan chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 hold the ``core_clk`` flip-flops and chain 7
the ``fabric_clk`` ones, so no chain mixes the clocks and no lockup latch is
needed. The chains are built during placement in serpentine order over the
core, so their lengths follow each netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each on release_3
   * - 0 to 5
     - ``core_clk``
     - 1,868
   * - 6
     - ``core_clk``
     - 1,866
   * - 7
     - ``fabric_clk``
     - 296

These lengths come from the scan shift simulation on the routed database of
release_3 (``scripts/scan_shift.sh``), 13,370 scan flip-flops on the eight
chains; the frozen RTL's routed database of eco_4 had 1,867 in chains 0 to 5
(signoff_4). The
scan flip-flop of the kit has only an inverted output, so a chain inverts
when it holds an odd number of inverting stages. ``scripts/scan_shift.sh``
traces every chain of a database and reports its length and polarity.

In shift, ``scan_mode`` and ``scan_en`` are high, ``core_rst_n`` is held
high, and both clocks run at 10 ns from the tester. ``scan_mode`` bypasses
the core reset synchronizer, and ``scan_en`` opens every clock gate. The
shift constraints (``constraints/shift.sdc``) allow 2.0 ns of input and
output delay on every port. In release_3 shift setup passed at every corner
(+291.1 ps at the slow corner), and shift hold missed by 13.2 ps at the fast
corner on the same 22 endpoints as the functional mode. The scan shift
simulation of the routed release_3 netlist passed through all eight chains
(2,126 shift cycles of each clock), without delays. Capture with ``scan_mode`` high and ``scan_en`` low
is not a constrained mode and has not been timed.

Power and IR drop
-----------------

The static IR limit is 3% per rail, and the block and the parent share it,
because their drops add. The block's figures below come from release_4,
at the typical corner (0.70 V) with the activity of the sustained
workload run of the testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the workload
     - 123.1 mW, an estimate
     - release_4
   * - Static IR drop on ``VDD``
     - 1.90%, an estimate
     - release_4
   * - Static IR drop on ``VSS``
     - 1.86%, an estimate
     - release_4
   * - Left to the parent on ``VDD``
     - 1.10%, up to the block's M9 straps
     -
   * - Left to the parent on ``VSS``
     - 1.14%, up to the block's M9 straps
     -

The figures are estimates because the SRAM power in them is the budget
figure of the design plan, section Budgets (2.5 mW for each of the twelve
256x128 macros and 1.5 mW for each of the three 128x64 macros, 34.5 mW in
all), and not a figure from the macro models.

Estimates from the SRAM models
------------------------------

The kit's SRAM macros ship a typical view only, which the flow uses at every
corner with a 10% derate instead of 5%. These figures therefore rest on
typical SRAM timing or on the per-macro power of the design plan:

* setup and hold at the slow and fast corners on every path into or out of a
  macro, and the SRAM clock pins' lead
* the power on the workload and both IR drop figures (release_4)

Views
-----

``make views`` builds the hand-off views from a clean checkout. It runs
synthesis, the floorplan, power grid, placement, clock tree, routing, repair
and finishing stages, streams the GDS with KLayout, and then writes a timing
model for each corner with ``flow/views.tcl``. Each stage is redone only when
the content of one of its inputs changes, so a second run reuses the stages
that are still valid. The views are written to ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``vvc_alf.gds``
     - Layout
   * - ``vvc_alf.lef``
     - Abstract, with every layer obstructed over the die apart from the pins
   * - ``vvc_alf_slow.lib``, ``vvc_alf_typical.lib``, ``vvc_alf_fast.lib``
     - Timing models in the functional mode, made with propagated clocks and
       the extracted parasitics
   * - ``vvc_alf.v``
     - Netlist of the finished database
   * - ``vvc_alf.spef``
     - Extracted parasitics
   * - ``vvc_alf_func.sdc``, ``vvc_alf_shift.sdc``
     - Constraints of the two modes
   * - ``view_func.sdc``
     - The functional constraints without driving cells, from which the
       timing models are made

The timing models cover the functional mode only. Timing in shift needs the
netlist, the parasitics and the shift constraints. ``make signoff`` also
builds the views, and then runs the own checks and the sign-off command.
Note that the typical model of signoff_3 was made before the flow passed the
SRAM libraries to it. It leaves out the macros' area and their clock pins,
so it must be rebuilt before it is handed over.

Not yet measured
----------------

* Any view, timing, power, IR drop or chain length of the frozen RTL
  (423a012), which is placed but not routed
* A parent connection to the supply straps, a parent route to the pins, and
  a halo for the parent
* Abutment with the SAO stage
* Capture timing in test mode, and shift timing in simulation with delays
* SRAM timing and power at any corner other than typical
