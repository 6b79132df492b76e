Release 1.2
===========

Release 1.2 of ``quenda_corr`` is the layout of run r19: the RTL of commit c1b459a
(``PROFILE_BUSY`` in ``STATUS`` bit 9, ``REVISION`` 0x03), made as a metal-only change on the
spare cells of release 1.1's routed database (``runs/r19_spare_eco.rst``). Every cell of 1.1,
fill included, stays where it was, and only metal and via masks change. The outline is 1.0's,
die 2,553.12 x 1,606.50 um (4,101,587 um2).

Runs
----

All runs below were made in one clean clone of the repository, beside the locked limits, with
``build/`` a link to an empty folder at the start. ``git pull`` brought it to each commit named;
between 1848dd6 and the later commits only documents, ``runs/``, the pictures' script, the pin
table and the removal of scripts that the main flow no longer calls changed, so the layout's
stages were taken as they were (their inputs' content was unchanged) and every run below judged
the same DEF and GDS files.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 1848dd6
     - 41 min 3 s (synthesis, the spare stage and GDS, the whole sign-off run, own checks)
     - SIGNOFF PASS, 31 checks, the kit's extra DRC rules included; own checks passed;
       ``runs/signoff.csv`` written and committed as ac58768
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - ac58768
     - 16 min 22 s (the layout's stages were up to date)
     - SIGNOFF PASS, 32 checks, ``frozen`` and the six planted faults of the project's own
       checks included; own checks passed
   * - ``make handoff``
     - 78cd850
     - 1 min 29 s
     - every view written and read back
   * - ``make handoff-bad mask-list mask-list-bad``
     - 78cd850
     - 2 min 35 s
     - every check of the hand-off refused its doctored input; the mask list passed
       (``runs/mask_list_1_2.txt``) and refused a GDS with one Activ box added
   * - ``signoff run signoff/quenda_corr.toml --only drc`` (own folder)
     - 78cd850
     - 34 min 5 s
     - the kit's whole deck with its extra rules on the release's GDS: no marker

The clone was first made at commit cd6647b. That run rebuilt release 1.1 from commit ea8f6c7
(with release 1.0 inside it, about 12 minutes), whose final DEF was run r18's byte for byte,
and was stopped at the spare stage when a fault of the planner was found (r19c in the run
record). The record run at 1848dd6 took the rebuilt base as it was.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration sets ``decks.extra_rules = true``. As in release 1.1, the sign-off command
leaves the extra rules out of a ``--release`` run over 10,000 cells ("the kit's extra rules were
not run: this is a release of over 10,000 cells"), so the release run's DRC check ran the main
rules alone (840 s). The record run at 1848dd6 ran the whole deck on the same GDS file with no
marker, and its DRC check took 2,263 s. Its full log was emptied by the release run, which used
the same folder, so the DRC check alone was run again on that GDS with the extra rules
(``signoff run signoff/quenda_corr.toml --only drc``, in a folder of its own, 34 min 5 s): it
ran 862 KLayout rules, the extra ones included, against 590 in the release run, and found no
marker, with the GDS matching the database (DRC check 2,041 s).

Summary of the release run
--------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  placement    3 of 3 items passed, 82 s
  PASS  antenna      1 of 1 items passed, 163 s
  PASS  grid         7 of 7 items passed, 179 s
  PASS  equiv        6 of 6 items passed, 203 s
  PASS  bench        16 of 16 items passed, 203 s
  PASS  parasitics   3 of 3 items passed, 218 s
  PASS  electrical   28 of 28 items passed, 219 s
  PASS  slack        63 of 63 items passed, 234 s
  PASS  corners      15 of 15 items passed, 251 s
  PASS  frozen       7 of 7 items passed, 267 s
  PASS  crossings    13 of 13 items passed, 269 s
  PASS  coverage     3 of 3 items passed, 310 s
  PASS  clocks       21 of 21 items passed, 313 s
  PASS  exceptions   3 of 3 items passed, 313 s
  PASS  constrained  26 of 26 items passed, 313 s
  PASS  macros       11 of 11 items passed, 314 s
  PASS  sdc          30 of 30 items passed, 315 s
  PASS  gatesim      24 of 24 items passed, 346 s
  PASS  rtl          6 of 6 items passed, 364 s
  PASS  power        4 of 4 items passed, 450 s
  PASS  routing      6 of 6 items passed, 492 s
  PASS  mutants      2 of 2 items passed, 493 s
  PASS  ir           2 of 2 items passed, 593 s
  PASS  lvs          11 of 11 items passed, 819 s
  PASS  drc          3 of 3 items passed, 840 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       6 of 6 items passed, 69 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS quenda_corr: 32 passed; not applicable: rebuilt, levels

The project's own checks on the final netlist passed in both runs: scan shift of all eight chains
(5,248 shift cycles, chains 5 and 6 now 864 flops), memory BIST in 5,136 cycles, the four-state
reset check, and the current density check.

Frozen figures
--------------

The ``frozen`` check compares the final DEF with release 1.1's rebuilt DEF and keeps the base
layers, placement, pins, pin order, outline and clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets routed again
     - 37 (the spare stage destroyed and routed 36; sign-off counts 37 whose wires differ)
   * - Exceptions
     - ``spare_07_06_flop`` and ``spare_08_06_flop``, the two spare flip-flops that became sinks
       of the status clock gate's tree and of ``ring_clk``'s tree (clock tree)

Spares used and left
--------------------

Eleven spare cells of three groups are used (``runs/r19_spare_eco.rst``, Patch and spares):
``spare_07_06`` (flip-flop, NAND, multiplexer, inverter), ``spare_08_06`` (flip-flop, NAND,
multiplexer, inverter) and ``spare_08_07`` (NAND, multiplexer, inverter). 813 spare logic cells
are left: 100 whole groups, and in the three used groups the NOR, XOR, buffer and second
inverter, with ``spare_08_07``'s flip-flop. 101 spare flip-flops are left.

Mask list
---------

``runs/mask_list_1_2.txt`` (generated by ``make mask-list``) compares 1.1's GDS with 1.2's on 34
layers. The masks that change are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5
(XOR areas from 1.1 um2 on Via1 to 294 um2 on Metal5). No base layer (NWell, Activ, GatPoly, pSD,
Cont and the device markers), no cell master and no device instance differs; Metal1, TopVia1 and
TopMetal1 are unchanged, and TopVia2 and TopMetal2 carry nothing.

Release 1.1 against 1.2
-----------------------

Slacks are sign-off's, in ns, worst over each mode and corner. Figures of 1.1 come from the
whole sign-off run of r18 (``runs/release_1.1.rst``), those of 1.2 from the runs above and the
hand-off's ``power.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r18)
     - 1.2 (r19)
   * - Setup, func, slow / typ / fast
     - +0.553 / +1.691 / +2.323
     - +0.556 / +1.693 / +2.325
   * - Setup, mbist, slow / typ / fast
     - +0.565 / +1.763 / +2.389
     - +0.565 / +1.763 / +2.389
   * - Setup, shift, slow / typ / fast
     - +22.595 / +25.366 / +26.905
     - +22.594 / +25.366 / +26.904
   * - Hold, every mode, slow / typ / fast
     - +0.273 / +0.192 / +0.120
     - +0.273 / +0.192 / +0.120
   * - Placed cells, cell area
     - 42,866, 774,373 um2
     - 42,866, 774,373 um2
   * - Power at the workload (macros, clock)
     - 83.80 mW (30.95, 9.45)
     - 83.80 mW (30.95, 9.45)
   * - Static drop at 1.25 times, VDD / VSS
     - 8.68 mV (0.723%) / 9.28 mV (0.773%)
     - 8.68 mV (0.723%) / 9.28 mV (0.773%)
   * - Current density at 1.25 times, worst, VDD / VSS / vias
     - 51.2% (Metal5) / 65.2% (Metal4) / 37.3% (TopVia1, VSS)
     - 51.2% (Metal5) / 65.2% (Metal4) / 37.3% (TopVia1, VSS)
   * - DRC, main rules / extra rules
     - 0 / 0 (whole sign-off run)
     - 0 / 0 (whole sign-off run, and the check alone: 862 rules)
   * - LVS
     - clean
     - clean
   * - Antennas: sign-off / the stricter deck
     - 0 / 0 markers
     - 0 / 0 markers (``make antenna-strict``, 19 min)
   * - Wire length
     - 2,464,097 um
     - 2,466,060 um

Hand-off
--------

``build/handoff/`` holds the GDS, the abstract LEF, the timing models and SPEF of the slow,
typical and fast corners, the netlist, the constraints of func, shift and mbist, the tap list,
the grid report and three reports, each read back. The pin table was written for r19 first
(commit 78cd850; the pins are 1.0's). Excerpt of ``timing.txt`` (ns)::

  mode   corner check  sign-off    on its    diff   on SPEF    diff
  func   slow   setup     0.556     0.555  -0.001     0.555  -0.001
  func   fast   hold      0.120     0.120  -0.000     0.120  -0.000
  shift  slow   setup    22.594    22.599  +0.005    22.599  +0.005
  mbist  fast   setup     2.389     2.387  -0.002     2.387  -0.002

  corner check  sign-off     model    diff     given    diff
  slow   setup     0.556     0.564  +0.008     0.556  -0.000
  typ    setup     1.693     1.743  +0.050     1.692  -0.001
  fast   setup     2.325     2.355  +0.030     2.325  +0.000

Excerpt of ``power.txt``::

  rail  ir run mW  worst mV  worst %  at 1.25x mV  at 1.25x %  cells mV  macros mV  mean mV
  VDD       83.80      6.94    0.578         8.68       0.723      8.68       8.21     6.66
  VSS       83.80      7.42    0.618         9.28       0.773      9.28       8.66     7.30

Left open
---------

- The release run of the sign-off command leaves out the kit's extra DRC rules above 10,000
  cells; they passed on the same GDS in the record run and in the DRC check alone (above).
- The density rules are not checked, since the GDS holds no metal fill.
- The firmware sequence before BIST or a core reset needs a wait of 460 ``clk`` and 20
  ``ring_clk`` cycles after ``RUNNING`` reads 0, since ``PROFILE_BUSY`` is the drain's state
  and does not cover the accumulation of the last interval; without the wait a profile can be
  lost or a packet cut (the bench's ``stop_single`` run shows it).
- The ring node has one spare group within 100 um; a second change there starts 160 um away.
- The hold cells of the layout (2,386) are unchanged; ``runs/hold_buffers_1_1.rst`` estimates
  that a new layout would need about 1,640 fewer.
