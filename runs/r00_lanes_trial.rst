r00: trial synthesis and the lane count
=======================================

The lane count is set after the first synthesis to the value, between 48 and
64, whose placed cell count comes nearest the planned 31,000. The full RTL was
synthesized at both ends of the range with the flow's synthesis script (slow
corner, registers kept as written), and the 64-lane netlist was taken through
floorplan, scan swap and placement.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells after synthesis
     - Registers
     - Buffers
     - Placed cells
   * - 64
     - 37,778
     - 7,997
     - 2,695
     - 44,917
   * - 48
     - 30,973
     - 6,685
     - 2,144
     - not placed in this trial

Placement added 7,139 cells at 64 lanes (buffers from repair and a tie cell
for each tied input of a scan flop). The same growth puts 48 lanes at about
37,000 placed cells, which is still above 31,000, so every lane count of the
range places above the plan's figure and the smallest, 48, comes nearest.
``LANES`` was set to 48 in the top level (commit c27c311), which gives 288 bins
in each channel.

The 64-lane placement met setup in func, shift and mbist at the slow corner
(WNS +0.83 ns before the clock tree). Hold was not judged before the clock
tree. The 48-lane figures from placement on are in the later records.
