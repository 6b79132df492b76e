Power of release 1.2
====================

Release 1.2 of ``quenda_corr`` (run r19) draws 83.80 mW at the sign-off workload: the bench
run ``test=workload`` simulated on the final netlist, mode func, typical corner (1.20 V,
25 C), ``clk`` at 8.333 ns and ``ring_clk`` at 40 ns. The sign-off command gives the macros
(30.95 mW) and the clock (9.45 mW) as figures of their own. This record splits the rest by
kind of cell and by module, on the layout of release 1.2 rebuilt by ``make base`` from commit
ac58768. Release 1.3 is a new layout of the same RTL, and the split shows what its hold cells,
clock tree and repair can gain at most.

By class
--------

Every figure below is from the rebuilt 1.2 layout (release run r19 of commit ac58768), in mW
of the workload's average power. The whole table, with the cell counts, the internal,
switching and leakage parts and the split of each module group by class, is
``runs/power_split_1_2.txt``.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Share
   * - SRAM macros
     - 12
     - 30.951
     - 36.93 %
   * - Clock tree
     - 1,221
     - 9.451
     - 11.28 %
   * - of which buffers, inverters and the clock mux
     - 1,204
     - 3.131
     - 3.74 %
   * - of which clock gates
     - 17
     - 0.029
     - 0.04 %
   * - of which clock wire
     -
     - 6.291
     - 7.51 %
   * - Registers
     - 6,903
     - 33.931
     - 40.49 %
   * - Combinational logic
     - 22,134
     - 6.171
     - 7.36 %
   * - Hold cells
     - 2,458
     - 0.739
     - 0.88 %
   * - Timing repair
     - 5,612
     - 2.556
     - 3.05 %
   * - of which added buffers and inverters
     - 5,265
     - 2.368
     - 2.83 %
   * - of which gates remapped by repair
     - 126
     - 0.084
     - 0.10 %
   * - of which resized synthesis cells
     - 221
     - 0.105
     - 0.13 %
   * - Scan enable, reset and test port buffers
     - 1,171
     - 0.001
     - 0.00 %
   * - Spare cells, ties, antenna and fill
     - 131,113
     - 0.001
     - 0.00 %
   * - Total
     - 170,624
     - 83.801
     - 100.00 %

The clock tree costs 9.45 mW, the same as the sign-off command's own clock figure. Two
thirds of it (6.29 mW) is the switching of the clock nets, which counts the whole load of each
net: its wire and the clock pins of the registers and macros on it. The 1,203 tree buffers
and the clock mux add 3.13 mW, and the 17 clock gates 0.03 mW. The registers' own clock power
is in their internal power, which makes them the largest class at 33.93 mW (32.03 mW internal).

The hold cells cost 0.74 mW, under 1 % of the total and 1.4 % of the power outside the macros.
The 2,386 ``hold<N>`` cells of hold repair take 0.67 mW, and 72 buffers of repair and of the
ports that hold repair turned into delay cells take 0.07 mW. Dropping every hold cell would
save less than the repair's other buffers cost (2.37 mW) and less than a tenth of the clock.

By module group
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
     - Of which hold cells (mW)
   * - Lane array
     - 21,538
     - 29.164
     - 34.80 %
     - 0.304
   * - Accumulate loops
     - 451
     - 0.960
     - 1.15 %
     - 0.014
   * - Accumulator memories (8 SRAMs)
     - 4,625
     - 30.556
     - 36.46 %
     - 0.269
   * - Code store and window
     - 2,967
     - 2.989
     - 3.57 %
     - 0.000
   * - Sample input and buffer
     - 1,319
     - 4.914
     - 5.86 %
     - 0.143
   * - Replay sequencer
     - 3,643
     - 4.087
     - 4.88 %
     - 0.001
   * - Profile drain
     - 2,139
     - 0.995
     - 1.19 %
     - 0.003
   * - Ring node, bridge and registers
     - 1,695
     - 0.267
     - 0.32 %
     - 0.000
   * - Memory BIST
     - 276
     - 0.289
     - 0.34 %
     - 0.000
   * - Clock, reset and test
     - 1,334
     - 0.015
     - 0.02 %
     - 0.000
   * - Clock network
     - 1,222
     - 9.451
     - 11.28 %
     - 0.000
   * - Other
     - 129,415
     - 0.113
     - 0.13 %
     - 0.003
   * - Total
     - 170,624
     - 83.801
     - 100.00 %
     - 0.739

The lane array draws 29.16 mW, of which 21.84 mW in its registers and 5.32 mW in its logic.
The accumulator memories draw 30.56 mW, 27.82 mW of it in their eight SRAMs. The other group
holds the fill, the unused spare cells and 541 cells of logic and repair whose loads lie in
more than one group.

Method
------

``make base`` rebuilt the 1.2 layout in 14 min 20 s, and its final DEF equals the DEF of the
release run byte for byte (SHA-256 7e7f7f18...). The power check of the sign-off command was
run alone on it::

    signoff run signoff/quenda_corr.toml --only power -D layout=build/base/source/build/flow/final --out /var/cache/quenda/power/signoff_1_2

It passed in 5 min (83.8 mW, 100 % of 149,177 pins annotated), and its per-instance table
(``power/instances.tsv``) is the same file as that of the release run's whole sign-off.
``make power-split`` (``flow/reports.mk``) runs ``scripts/power_split.py`` on that table, the
final netlist and DEF and the synthesis netlist, and wrote ``runs/power_split_1_2.txt`` with
the command on its first line. The script does not compute power. It places each instance of
the table in one class and one module group and adds up its internal, switching and leakage
power. It stops when an instance falls in no class, when the table, netlist and DEF hold
different instances or cells, or when the classes or the table do not add up to the sign-off
total. A copy of the table with one row taken out, and one with one macro's power raised by
0.01 mW, were both refused.

The clock network is traced from ``clk`` and ``ring_clk`` over the netlist, with the pin
directions of Liberty, through buffers, inverters, the clock mux and the integrated clock gates,
down to 6,905 register and 40 macro clock pins. Hold cells are the ``hold<N>`` instances and
every delay cell. The cells that the DEF marks as added by timing are repair, and synthesis
instances at another cell than synthesis gave them are resized. A cell with a module name goes
to its module's group. Most synthesis cells of the flat netlist have no module name, and such a
cell takes the group of the cells that it drives, traced through other cells without one. The
rules are listed at the end of the table.

The layout's instances carry the names of release 1.0's synthesis, because 1.1 was a functional
change on the 1.0 layout and 1.2 a metal-only change on 1.1. The split therefore compares with
the synthesis netlist of the 1.0 rebuild that ``make base`` nests
(``build/base/source/build/base/source/build/base/source/build/flow/synth``). Given the
synthesis netlist of 1.2 itself, the script stops at the first instance whose cell changed
function. The 6,903 registers differ from synthesis only by the scan swap, and the 129 cells of
the 1.1 change (``eco_cell_<N>``) count as logic.

For 1.3, ``make power-split`` with its defaults reads the sign-off folder, final layout and
synthesis netlist of the current build. Another folder is given with ``POWER_INSTANCES``,
``POWER_NETLIST``, ``POWER_DEF`` and ``POWER_SYNTH``.

Not separated
-------------

- The resized cells (143 larger and 78 smaller than synthesized) are counted with their whole
  power. The part above the same function at its synthesized size would need a second power
  run and is not separated.
- The clock wire is not split between the wire and the clock pin load of the registers and
  macros, since the power table gives one switching figure for each driver.
- The activity comes from a simulation without cell delays, so glitch power is left out, as
  the sign-off command notes.
- Module groups of cells without a module name follow the netlist's connections. The 541
  cells that reach several groups are left in other rather than divided among them.
