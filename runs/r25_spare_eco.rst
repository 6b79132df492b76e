Run r25: release 1.4 as a metal-only change on the spare cells of 1.3
=====================================================================

Release 1.4 makes ``PROFILE_BUSY`` cover the gap between an interval's last
sample and the freeze, and sets ``REVISION`` to 0x04 (commit a2cc5c4). The
reason is the weakness that release 1.2's verification record lists under "A
stop with no wait": a ``STATUS`` read in that gap showed ``RUNNING`` 0 and
``PROFILE_BUSY`` 0 with a profile owed, and ``stop_single`` failed on every
seed. The RTL adds one flag, ``profile_owed`` in ``profile_drain``, set at the
edge that takes the last sample of an interval that accumulates and cleared by
the freeze, a core reset or BIST. ``PROFILE_BUSY`` is the drain state or the
flag.

The change was made on the routed database of release 1.3 in metal and via
layers only. Every cell, fill included, stays where it was, and spare cells of
1.3's groups take the new logic.

Start
-----

``make base`` rebuilds release 1.3 from its release commit 09f6405 by that
commit's own flow. Release 1.3 was a new layout whose pins come from a
committed list, so its copy needs no earlier database and rebuilds 1.3 alone.
Its final DEF was run r24's file byte for byte (595 s on 8 threads).

Changed points
--------------

An equivalence run of the new synthesis against 1.3's routed netlist,
registers paired by name, finds the inputs of ``u_ring_node.data_shift[8]``,
``[9]`` and ``[10]`` (bits 8 to 10 of ``ID``), and one register with no
partner, ``u_core.u_profile_drain.profile_owed``. One point rests on that
register and was not compared. The planner finds it in the new synthesis as
the input of ``u_ring_bridge.status_hold[41]``, the snapshot bit of
``PROFILE_BUSY``.

Patch and spares
----------------

``flow/spare_patch.txt`` gives the new logic as spare gates over nets of 1.3's
netlist. Since 1.3's netlist is the fixed base, two anchors name its own gates:
the output of ``_48319_`` (the segment count not reached, length known) and of
``rebuffer12798`` (no last sample of a segment taken). They were found by
simulating 1.3's netlist and the new synthesis on the same 8,192 vectors,
half of them with ``segments_needed`` one above ``segments_taken`` and half
with the write address at 63, since random counts almost never meet. The
core's hold (``_25568_``), the freeze, the accumulator buffers in use, the
core reset tree, scan enable and clk's tree are found as in release 1.2.

The flag's next state needs two NAND and two NOR gates, more than one group
holds, so the planner (``scripts/spare_eco.py``) gained nodes: gates placed in
a group of their own, ahead of the rest, near their inputs. A cluster's cost
now counts the wire to the groups of the nodes it takes and, for a new
register, to the pins that it drives through a drive's gates. A group's
tie-low net serves as constant 0.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Longest hop to fan-in, fan-out (um)
   * - ``spare_06_07_flop``
     - ``profile_owed`` on clk's leaf ``clknet_leaf_141_clk``, reset from the
       core reset tree (``core_reset_tree_2_122_net``)
     - 334.0, 142.6
   * - ``spare_06_07_mux``, ``_nand``, ``_inv_b``, ``_inv_a``
     - the flag's next state: kept or set, and cleared by the hold or the
       freeze (``_inv_a`` as constant 1)
     - 481.4, 9.5
   * - ``spare_06_07_nor``
     - the hold or the freeze
     - 290.0, 1.9
   * - ``spare_07_05_nor``, ``_nand``, ``_inv_a``
     - the interval's last sample, and with an accumulator buffer in use the
       flag's set
     - 220.3, 481.4
   * - ``spare_07_06_nand``, ``_inv_a``, ``_inv_b``
     - an accumulator buffer in use
     - 81.0, 220.3
   * - ``spare_07_07_mux``, ``_inv_a``
     - ``PROFILE_BUSY`` into the status snapshot: the flag or the drain state
     - 142.6, 82.5
   * - ``spare_09_11_nand``
     - an ``ID`` read (load and address)
     - 62.3, 152.3
   * - ``spare_09_12_mux``, ``spare_09_11_mux``, ``spare_08_07_mux``,
       ``spare_08_07_inv_a``
     - bits 8, 9 and 10 of the read data: 0, 0 and 1 when ``ID`` is read
       (``REVISION`` 0x04), else the old bit
     - 164.3, 122.9

Nineteen spare cells of seven groups are used: 1 flip-flop, 5 NAND gates, 2
NOR gates, 5 multiplexers and 6 inverters (three of them as constant 1). The
fan-in figure of ``spare_07_05_inv_a`` in ``spares_used.txt`` (766 um) is the
distance to the driver of the net it taps, which 1.3's repair placed far from
its loads; the inverter sits about 50 um from those loads.

The flag's flip-flop joins scan chain 6 between
``u_core.u_replay_sequencer.bin_last`` and ``freeze`` (no added hop), which
grows to 864 flops. After the change 96 groups are untouched, 1,114 spare cells
are unused, and every logic cell still lies within 186 um of a group (91.2%
within 100 um; the ring node's nearest groups at 37, 39 and 107 um), as
counted by ``scripts/eco_lists.py`` over every group.

Runs of the spare stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r25a
     - Nodes, cost of a cluster from its own inputs only
     - Planned, not routed: the flip-flop went to ``spare_04_11``, 1,190 um
       from the status snapshot and 1,694 um from its set, since a register's
       cost did not see the nodes or its load.
   * - r25b
     - Cost of nodes placed before and of the register's load
     - Proved equal, setup as 1.3, hold +0.047 ns at the fast corner on the
       new scan hop: the flip-flop took the leaf whose first register's
       arrival lay nearest its chain neighbours' (0.0003 ns), whose buffer
       stands 270 um away, and its own wire made its clock 0.154 ns late.
   * - r25c
     - The nearest leaf within ``SPARE_LEAF_SKEW`` (0.05 ns)
     - Proved equal; slacks equal 1.3's in every mode and corner; the hop
       keeps 0.222 ns of hold.

The stage rerouted 56 nets (sign-off's ``frozen`` counts 59 rerouted nets,
three more than the stage destroyed), with no router marker and no antenna
violation, and added 2,225 um of wire (3,282 um before, 5,507 um after, by
``scripts/net_wire.py``). The changed netlist, with the spare flip-flop under
the name of the register it stands for, was proved equal to the new synthesis
(strict, ``scan_en`` and ``test_mode`` at 0).

Figures of r25c (flow's extraction)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.528
     - +0.133
   * - func, fast
     - +2.424
     - +0.061
   * - shift, slow
     - +24.288
     - +0.133
   * - shift, fast
     - +27.707
     - +0.061
   * - mbist, slow
     - +0.528
     - +0.133
   * - mbist, fast
     - +2.424
     - +0.061

Paths through the used spares keep at least +1.554 ns of setup at the slow
corner and +0.222 ns of hold at the fast one. ``make mask-list`` against 1.3
finds 8 of 34 layers changed, Via1 to Metal5; Metal1 and every base layer are
unchanged. The sign-off figures are in ``release_1.4.rst``.

Not done: the flag's reset pin takes a net one level above the leaves of the
core reset tree (the nearest with room), so its reset arrives one buffer
earlier than the other core registers'. The reset tree's spread was not
measured again.
