Run r26: release 1.5 as a metal-only change on the spare cells of 1.4
======================================================================

Release 1.5 acknowledges a commit at an interval start only while that commit
is the one the interval chose, and sets ``REVISION`` to 0x05 (commit aed7151).
The reason is the testbench run ``commit_at_start_kept``, which failed on
seeds 1 to 8 at both levels on release 1.4's RTL: a commit accepted after a
ring reset, while a ``START`` waited for its first sample with an earlier
commit chosen, was acknowledged by that start and never used, and
``COMMIT_PENDING`` read 0. The RTL gates the take that raises the core side of
the commit handshake with ``commit_used`` (design specification, Context and
commit timing).

The change was made on the routed database of release 1.4 in metal and via
layers only. Every cell, fill included, stays where it was.

Start
-----

``make base`` rebuilds release 1.4 from its release commit 0d04b04 by that
commit's own flow, which rebuilds release 1.3 from 09f6405 inside it and then
runs 1.4's spare stages. The whole chain took 443 s on 8 threads. Its final
DEF and netlist are the files of the earlier rebuilds of 1.4 at ec86d1c and
2ceb678, whose sign-off figures equal ``runs/signoff.csv`` of release 1.4,
byte for byte:

.. list-table::
   :header-rows: 1

   * - File of 1.4
     - SHA-256
   * - ``final/quenda_corr.def``
     - d48522035e08cc74506be6acbe132f5b71e70892660246d8c81e96a4fc4c2634
   * - ``final/quenda_corr.v``
     - 126237f59032d0859401d194e8078cfe76301a368f13635d50adca483c20c061

The release run of 1.4 kept no checksum, and its build was lost with its
machine, so the comparison is with those rebuilds. The GDS carries the time
it was written, so two writes of the same layout differ in their bytes; the
mask list of 1.5 against the rebuilt GDS shows which layers differ.

Changed points
--------------

The equivalence run of the new synthesis against 1.4's routed netlist pairs
registers by name. 1.4's spare flip-flop ``spare_06_07_flop`` is renamed to the
register it stands for (``profile_owed``) in the copy that the run reads, so
every register of the new synthesis has a partner. The run finds four
changed points: the inputs of ``u_ring_bridge.commit_valid``,
``commit_acknowledge`` and ``start_barred``, which read the take, and of
``u_ring_node.data_shift[8]`` (bit 8 of ``ID``). The layout's 102 unused spare
flip-flops have no partner and drive nothing. The scan outputs differ as
before and are left out.

Patch and spares
----------------

``flow/spare_patch.txt`` puts one spare multiplexer between
``commit_taken`` and the three gates that read it (``_49623_``, ``_49709_``
and ``_49713_``), with ``commit_used`` on its select and the group's tie-low
net on the other input, so that it gives ``commit_taken`` and ``commit_used``.
The register's scan hop to ``replay[45]`` keeps its wire. 1.4's multiplexer of
``ID`` bit 8 (``spare_09_12_mux``) takes a spare inverter of its own group as
constant 1 in place of the tie-low net, so that ``REVISION`` reads 0x05.

The planner (``scripts/spare_eco.py``) gained three things for this change: a
drive may name a gate input of the base netlist, which must reach exactly the
changed register pins through logic; earlier spare flip-flops are paired by
the register they stand for, and scan chains are walked through them; and a
spare of an earlier change whose pin is moved is listed with its new role.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Function
     - Longest hop to fan-in, fan-out (um)
   * - ``spare_07_06_mux``
     - ``spare_07_06`` (1.4 used its NAND and inverters)
     - ``commit_taken`` while ``commit_used``, into the handshake's core side
     - 108.2, 177.5
   * - ``spare_09_12_inv_a``
     - ``spare_09_12``
     - constant 1 for ``ID`` bit 8
     - 0.0, 6.2
   * - ``spare_09_12_mux`` (in use since 1.4)
     - ``spare_09_12``
     - ``ID`` bit 8: input A0 moved from the tie-low net to the inverter
     - as 1.4

Two new spare cells are used, 21 in all, in 7 groups; 96 of 103 groups are
untouched, and every logic cell still lies within 186 um of a group (91.2%
within 100 um), as ``scripts/eco_lists.py`` counts them. No flip-flop was
needed, so the scan chains and clock trees are 1.4's and the scan record is
1.4's file.

The stage rerouted 8 nets, with no router marker and no antenna violation. The
wire on them went from 228.4 um to 480.0 um, +251.6 um, by
``scripts/net_wire.py``:

.. list-table::
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
   * - ``spare_eco_commit_take`` (new)
     - 0.0
     - 175.7
   * - ``u_core.u_replay_sequencer.commit_taken``
     - 86.4
     - 139.7
   * - ``u_core.u_replay_sequencer.commit_used``
     - 51.3
     - 83.3
   * - ``spare_eco_spare_09_12_inv_a_one`` (new)
     - 0.0
     - 6.8
   * - tie-low nets of ``spare_07_06`` (three) and ``spare_09_12``
     - 90.7
     - 74.6

The changed netlist was proved equal to the new synthesis (strict, register by
register, ``scan_en`` and ``test_mode`` at 0, 1.4's spare flip-flop under the
name of its register).

Figures of r26 (flow's extraction)
----------------------------------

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

Every slack equals r25's. Paths through the new multiplexer keep +6.369 ns of
setup at the slow corner and +0.331 ns of hold at the fast one (mbist). ``make
mask-list`` against the rebuilt 1.4 GDS finds 6 of 34 layers changed: Via1,
Metal2, Via2, Metal3, Via3 and Metal4. Metal1, Metal5, the top metals and every
base layer are unchanged (``runs/mask_list_1_5.txt``).

Reset of the spare flip-flop
----------------------------

Release 1.4 connected the reset pin of its flag's flip-flop to a net of the
core reset tree one level above the leaves and did not measure the tree
again. ``make reset-report RESET_STAGE=build/flow/spare RESET_NAME=spare``
now reports each spare flip-flop on a reset tree against the tree's other
sinks, on r26's extracted wires:

::

  core_reset from _26922_: 783 sinks (783 RESET_B), 11 to 12 buffers deep, 199 buffers
    func_slow  arrival  4.283 to  4.512 ns, spread 0.229 ns, worst recovery  5.138, removal  1.962
    func_fast  arrival  1.826 to  1.947 ns, spread 0.121 ns, worst recovery  6.808, removal  0.781
    spare spare_06_07_flop/RESET_B in func_slow: 11 buffers deep, arrival 4.283 ns
      (+0.000 from the first, +0.229 to the last), recovery 5.619, removal 2.014
    spare spare_06_07_flop/RESET_B in func_fast: 11 buffers deep, arrival 1.826 ns
      (+0.000 from the first, +0.121 to the last), recovery 7.031, removal 0.833

The flag's flip-flop takes its reset at the earliest arrival of the tree, one
buffer above the deepest sinks, and the tree's spread is 0.229 ns at the slow
corner and 0.121 ns at the fast one. Its recovery and removal slacks are above
the tree's worst (5.138 and 0.781 ns), so the earlier arrival costs nothing.
The release 1.5 change adds no register and so no reset sink.
