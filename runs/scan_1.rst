Scan shift on the placed netlist (scan_1)
=========================================

``scripts/scan_shift.sh`` wrote the netlist of the place_3 database (commit
eaadeea), traced each chain from ``scan_in[i]`` to ``scan_out[i]`` in the
database, and shifted a random 256-bit pattern through all eight chains in
Icarus with ``scan_mode`` and ``scan_en`` high and both clocks at 10 ns.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Output polarity
     - Bits correct
   * - 0 to 5
     - core_clk
     - 1,777 each
     - inverted
     - 256 of 256
   * - 6
     - core_clk
     - 1,772
     - true
     - 256 of 256
   * - 7
     - fabric_clk
     - 296
     - true
     - 256 of 256

Every SDFH stage inverts, because the cell has only QN, so a chain with an
odd number of stages inverts. The run ends ``SCAN PASS`` after 2,035 shift
cycles and takes about 5.5 minutes, most of it in Icarus. With
``--break 3`` the script ties one scan input of chain 3 in a copy of the
netlist, and chain 3 then gets 117 of 256 bits right and the run ends
``SCAN FAIL``.

The simulation has no delays, so it shows connection and clocking, not shift
timing. It has not been run on a routed netlist.
