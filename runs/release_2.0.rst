Release 2.0
===========

Release 2.0 is the first release of the derivative ``quenda_corr_l64``: the release 1.5 RTL at 64
lanes (384 bins), hardened at the outline fixed at its first full pass, whose die area
(4,360,558.4 um2) is a goal of its locked limits. The layout is that of run l64-r05 (commit
2de9f28). Since then the derivative gained the grid stage on its clock-tree database, the planted
faults of its own checks, the bench's judgement of the ring's idle data, its hand-off views and its
part of the integration notes; none of these changed the layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Wall time
     - Result
   * - ``make DESIGN=quenda_corr_l64 signoff SIGNOFF_FLAGS=--record``, working checkout (l64-r05)
     - 2de9f28
     - about 40 min (the grid stage on the clock-tree database, 9 min, then the whole sign-off
       run with the kit's extra DRC rules, drc 1,739 s)
     - SIGNOFF PASS, 29 checks, the die-area goal included; own checks passed; record rows written
   * - ``make DESIGN=quenda_corr_l64 signoff SIGNOFF_FLAGS=--release``, clean clone, empty ``build/``
     - ca55067
     - 26 min 25 s (synthesis to GDS, the grid stage, the whole sign-off run, own checks)
     - SIGNOFF PASS, 31 checks, the die-area goal, the hold goal, the eight planted faults and
       ``record`` included; own checks passed; final DEF and netlist the record run's files byte
       for byte (sha256 4909aa92... and 96296e56...), every figure equal
   * - ``signoff run signoff/quenda_corr_l64.toml --only faults``
     - 2e3afaf, a rebuild of the same layout at ``THREADS=4``
     - 30 s
     - 8 of 8 planted faults caught (``runs/l64_r05_handoff.rst``)
   * - ``make DESIGN=quenda_corr_l64 handoff handoff-bad``
     - 0bf4770, on the record run's build
     - a few minutes
     - every view written and read back; every planted fault of the read-back refused
       (``runs/l64_r05_handoff.rst``)
   * - ``make signoff SIGNOFF_FLAGS=--release`` of ``quenda_corr``, clean clone
     - 3e8fcd2
     - 21 min 15 s
     - SIGNOFF PASS, 32 checks, ``frozen`` against 1.4, the six planted faults and ``record``
       included; own checks passed; release 1.5's final DEF and netlist byte for byte

The record run was made before the planted faults and the idle-data check of the bench joined the
derivative's configuration; its layout, and so its DRC with the kit's extra rules, is the release
run's (same final DEF, below). The release run judged the faults and the bench as released.

Summary of the release run
--------------------------

::

  PASS  equiv        6 of 6 items passed, 116 s
  PASS  crossings    13 of 13 items passed, 151 s
  PASS  bench        16 of 16 items passed, 280 s
  PASS  slack        63 of 63 items passed, 303 s
  PASS  coverage     3 of 3 items passed, 333 s
  PASS  ir           2 of 2 items passed, 516 s
  PASS  mutants      2 of 2 items passed, 537 s
  PASS  lvs          11 of 11 items passed, 584 s
  PASS  drc          3 of 3 items passed, 692 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       8 of 8 items passed, 44 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS quenda_corr_l64: 31 passed; not applicable: frozen, rebuilt, levels

(an excerpt; the other 19 checks passed too.) ``goals`` holds the die area at 4,360,558.4 um2
(4,360,450 to 4,360,650), the latency (458 cycles, at most 460), the sample spacing (6) and the hold
goal (+0.061 ns, at least 0.05). ``faults`` planted each of the eight faults of
``runs/l64_r05_handoff.rst`` and saw each caught with its message. The sign-off command leaves the
kit's extra DRC rules out of a release run over 10,000 cells; the record run ran them on the same
GDS.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner (ns)
     - Hold, slow / typ / fast (ns)
   * - func
     - +0.474
     - +0.170 / +0.107 / +0.061
   * - mbist
     - +0.552
     - +0.170 / +0.107 / +0.061
   * - shift
     - +21.639
     - +0.170 / +0.107 / +0.061

Setup keeps at least +0.40 ns in ``func`` and ``mbist`` at the slow corner with OCV, and hold at
least 0.05 ns at every corner and mode. The worst setup path runs from ``m_axis_tready`` into the
profile drain's occupancy; the worst hold path at the fast corner is a register of the accumulate
loop into an accumulator macro's data input (``signed_partial[4]`` to ``u_acc_c0_b1_i``
``B_DIN[4]``), the class that the hold repair's SRAM margin sets. At release 1.4's RTL (l64-r03)
the fast-corner hold was +0.064 ns; at release 1.5's it is +0.061 ns. Both sit at the ECO round's
repair target, 0.06 ns on extracted wires (``ECO_HOLD_MARGIN``: the 0.05 ns that the block keeps and
0.01 ns for the flow's difference from sign-off), which the round repairs every path to and no
further. The 3 ps between the two layouts is where the last repaired path came to rest in each, not
a path that the RTL change added, so nothing was recovered beyond the target.

Grid before sign-off
--------------------

The derivative's ``make signoff`` runs ``make tree-power`` first, on the clock-tree database with
the 64-lane workload's activity and the currents scaled to 135 mW (``runs/l64_r04_tree_grid.rst``):
0 of 20 figures over their limit, drop VDD 0.87% and VSS 1.12%, current density at most 36.7%
(a VDD Metal5 via landing). Against the routed sign-off at 1.25 times the workload (138.6 mW) the
drop agrees within 0.14 points and the current density differs by where the two solves put their
nodes (the record of l64-r04).

Mutants
-------

The release run's draw caught 29 of 30 mutants over all modules and 20 of 20 in control logic;
coverage was 98.7% of lines and 97.4% of branches. Mutant 0 (``ring_out_data`` while
``ring_out_valid`` is low) is now caught: the interface specification (Register ring) gives the idle
value 0, the bench judges it on every ``ring_clk`` cycle at both levels, and ``make ring-idle-bad``
shows the ``ring`` run failing on a copy of the RTL with the mutant. Mutant 19, the shadow chain's
clock gate enabled always, survives: it changes no port. ``make DESIGN=quenda_corr_l64
mutant-power`` measures its cost on the routed layout with the workload's activity at 96.299 mW
as built and 97.297 mW with the gate's enable tied high, +0.998 mW (1.04%), of which 0.619 mW is the
clock pins of the 2,432 shadow registers and 0.378 mW the gated clock's tree
(``doc/verification.rst``, Idle ring bytes).

Left open
---------

- ``commit_at_start_swap`` (``tb/pending``), at both levels: a code loaded after a ring reset,
  while an interval chosen with a ``SWAP`` commit waits, is written into the buffer it reads.
- The placed utilization of the derivative, 54.07% against the floorplan check's 52 +/- 2, is a
  listed miss of that check (``flow/quenda_corr_l64/floorplan_pending``); the starting utilization
  is 52.01%.
- The release run leaves out the kit's extra DRC rules; they passed in the record run on the same
  layout.
- No metal fill; the density rules are not checked.
- No spare cell of the derivative is in use.
