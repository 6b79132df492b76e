Run r19: release 1.2 as a metal-only change on the spare cells of 1.1
=====================================================================

Release 1.2 adds ``PROFILE_BUSY`` to ``STATUS`` (bit 9) and sets ``REVISION``
to 0x03 (commit c1b459a, for the specification change of release 1.2). The
change was made on the routed database of release 1.1 in metal and via layers
only: every cell, fill included, stays where it was, and spare cells of 1.1's
groups take the new logic.

Start
-----

``make base`` rebuilds release 1.1 from its release commit ea8f6c7 by that
commit's own flow, which rebuilds release 1.0 from commit ccfcae3 inside its
copy. Its final DEF and netlist were run r18's files byte for byte in the
working build (594 s on 8 threads). Its GDS differs from r18's only in the
date of its header.

Changed points
--------------

The new RTL is synthesized as before (``build/flow/synth``, sign-off's
``files.synth``). An equivalence run of the new synthesis against 1.1's routed
netlist, registers paired by name (2.1 s), finds:

- the input of ``u_ring_node.data_shift[8]``, which loads bit 8 of ``ID``;
- two registers with no partner, ``u_ring_bridge.status_hold[41]`` (the
  snapshot bit in ``clk``) and ``u_ring_bridge.copy_profile_busy`` (its copy in
  ``ring_clk``);
- one point that rests on a new register and could not be compared, which the
  planner finds in the new synthesis as the input of
  ``u_ring_node.data_shift[9]`` (bit 9 of ``STATUS``).

The scan outputs also differ, since the chains are inserted in layout, and are
left out. The equivalence run has to sweep the points once, since new
registers leave it without a full answer; ``tools/changed_points.py`` takes the
sweep only when every point is decided.

Patch and spares
----------------

``flow/spare_patch.txt`` gives the new logic as spare gates over anchors,
nets of 1.1's netlist known by their function: the register load of the ring
node, the decodes of ``ID`` and ``STATUS``, the status capture, the core's
ready bit, the drain state, the ring reset and scan enable, and the two clock
trees. ``scripts/spare_eco.py`` finds each anchor by simulating 1.1's netlist on
8,192 random vectors, takes the copy nearest the gate with fewer than eight
loads, maps each cluster onto the nearest spare group with room, and writes pin
moves only. Neither bit had another source at its address, so each read bit
is a multiplexer that passes the old bit unless the load and the address
match.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Longest hop to fan-in, fan-out (um)
   * - ``spare_07_06_flop``
     - ``status_hold[41]``: ``draining`` on the status clock gate's leaf
       ``clknet_leaf_3__00780_``, reset held high by ``spare_07_06_inv_a``
     - 151.9, 281.4
   * - ``spare_08_06_flop``
     - ``copy_profile_busy`` on ring_clk's leaf ``clknet_leaf_13__00774_``,
       reset from the ring reset tree
     - 111.7, 284.2
   * - ``spare_08_06_nand``, ``_inv_a``, ``_mux``
     - the copy's next state: the snapshot bit on a capture, else the copy
       while the core is out of reset
     - 281.4, 15.8
   * - ``spare_08_07_nand``, ``_mux``, ``_inv_a``
     - bit 8 of the read data: 1 when ``ID`` is read (``REVISION`` 0x03)
     - 48.6, 20.3
   * - ``spare_07_06_nand``, ``_mux``
     - bit 9 of the read data: the copy when ``STATUS`` is read
     - 284.2, 229.4

Eleven spare cells of three groups are used: 2 flip-flops, 3 NAND gates, 3
multiplexers and 3 inverters (two of them as constant 1). Nothing is retired,
since the old read bits feed the new multiplexers. 100 groups are untouched,
the three used ones keep their NOR, XOR, buffer and second inverter, and
``spare_08_07`` keeps its flip-flop.

The new flip-flops join scan chain 6 between
``u_core.u_replay_sequencer.dropped`` and ``u_ring_bridge.status_hold[3]``
(7.6 um of added hop) and chain 5 between ``u_ring_node.access_address[7]`` and
``[4]`` (38.4 um), with scan enable from the nearest scan-enable leaf. Chains 5
and 6 grow to 864 flops, and the scan record follows
(``build/flow/spare/scan_chains.txt``).

Runs of the spare stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r19a
     - Anchors on vectors of even density
     - The proof failed on ``data_shift[9]``: the load anchor took a net that
       equals the load only while no register is addressed, since random
       addresses never hit a decode. Each bus now takes, in each vector, one of
       four densities of ones, and sparse values reach the register map.
   * - r19b
     - Sparse vectors
     - Proved equal, hold met. The planner had read no place for the 139,037
       cells that the DEF gives a ``SOURCE``, so part of its distances were
       unknown.
   * - r19c
     - Every placed cell read
     - Proved equal, hold missed by 0.003 ns at the fast corner: with the true
       distances the copy flip-flop took a net high in ring_clk's tree (one
       that also feeds clock buffers), 0.29 ns earlier than its chain
       neighbour's leaf, on another hop.
   * - r19d
     - Leaves by arrival
     - Proved equal, hold met. ``flow/clock_leaves.tcl`` writes the clock
       arrival at every leaf of 1.1's trees (shift, fast corner), and a new
       flop takes its chain neighbours' leaf or the leaf with room within 0.05
       ns of their arrival (``SPARE_LEAF_SKEW``). A leaf of another clock gate
       (the sign rows') was taken once on the way, and the proof refused its
       clock. r19d chose the same cells as r19b, and its final DEF is the same
       file.

Each run moved 41 pins and routed 36 nets again, incrementally, with no router
violation and no antenna violation. The stage checks that no cell was added,
removed, resized or moved and fails otherwise. The changed netlist is proved
equal to the new synthesis with the two spare flip-flops under the registers'
names and ``scan_en`` and ``test_mode`` held at 0 (strict mode, register by
register, 2.2 s).

Timing
------

Slack on the extracted wires of each corner (ns), the flow's own timing, 1.1's
repair round against r19d:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func slow
     - +0.552
     - +0.555
     - +0.273
     - +0.273
   * - func fast
     - +2.325
     - +2.326
     - +0.120
     - +0.120
   * - shift slow
     - +22.589
     - +22.599
     - +0.273
     - +0.273
   * - shift fast
     - +26.906
     - +26.905
     - +0.120
     - +0.120
   * - mbist slow
     - +0.564
     - +0.564
     - +0.273
     - +0.273
   * - mbist fast
     - +2.389
     - +2.389
     - +0.120
     - +0.120

No path gained a hold miss, so no spare buffer went into a hop. The worst
paths through the spares in any scene (``build/flow/spare/spare.spare_paths.txt``)
keep +7.078 ns of setup (the snapshot bit into the ring copy, under the
crossing's 8.333 ns bound) and +0.241 ns of hold (the copy flop's scan hop at
the fast corner).

Spare reach
-----------

The 36 nets that the stage routed again measure 2,484 um in 1.1 and 4,444 um
after the change, 1,960 um more (``scripts/net_wire.py``). Most of it is five
long hops of 230 to 285 um: the snapshot bit to the ring copy, the copy to the
read multiplexer of bit 9, and that multiplexer to ``data_shift[9]``, with the
capture and ``STATUS`` decode anchors.

The change joins places that lie apart in 1.1's placement: the drain in the
core, the status snapshot and copy in the ring bridge, and the ring node's
shift register. A spare can sit beside only one end of such a hop. The
distances from the registers concerned to the groups' centres were:

.. list-table::
   :header-rows: 1

   * - Register
     - Nearest groups (um)
   * - ``u_ring_node.data_shift[8]``
     - ``spare_08_07`` 21, ``spare_07_06`` 183
   * - ``u_ring_node.data_shift[9]``
     - ``spare_08_07`` 47, ``spare_07_06`` 162
   * - ``u_core.u_profile_drain.draining``
     - ``spare_09_03`` 79, ``spare_07_06`` 106
   * - ``u_ring_bridge.status_hold[40]`` (beside the new bit)
     - ``spare_08_06`` 113, ``spare_08_07`` 114
   * - ``u_ring_bridge.copy_bist_done`` (beside the new copy)
     - ``spare_07_06`` 86, ``spare_09_03`` 129

So the ring node has one group within 100 um, and the second lies 160 um away.
Bit 8 took the near group, and bit 9, which needs a multiplexer as well, went
to ``spare_07_06``, about 230 um of wire more than the near group would have
cost. Against the 86.7% of logic cells within 100 um of a group, this change
was served at 21 to 113 um from its registers, and a second change in the ring
node would start 160 um away. None of it cost slack: the ring side runs at
40 ns and the snapshot crossing keeps 7.078 ns.

Hold cells
----------

The hold cells of the layout, unchanged by this release, are classified in
``runs/hold_buffers_1_1.rst``: 2,386 cells, not 1,507 (that was one repair
round of 1.0), of which about 1,640 are estimated not to be needed at 0.07 ns.

Not checked here
----------------

The stage's own proof holds ``test_mode`` at 0; sign-off's ``equiv`` compares
with ``scan_en`` at 0 alone. Whether a second change would still find spares
near the ring node is not judged: the three used groups were those nearest it.
