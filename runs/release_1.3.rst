Release 1.3
===========

Release 1.3 of ``quenda_corr`` is the layout of run r24: a new layout of release 1.2's RTL
(commit c1b459a) in 1.2's footprint (``runs/r20_r24_new_layout.rst``). The outline, die
2,553.12 x 1,606.50 um (4,101,587 um2), the signal pins and their order, the supply taps and
the power grid are 1.2's; placement, clock trees, scan chains, repair and routing are new, so it
is a full mask set.

Runs
----

All runs below were made in one clean clone of the repository, beside the locked limits and the
locked bench, with ``build/`` a link to an empty folder at the start. ``git pull`` brought it to
each commit named; after 3347562 only documents, ``runs/``, the hand-off's run name and the pin
table changed, so the layout's stages were taken as they were (their inputs' content was
unchanged) and every run below judged the same DEF and GDS files.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 3347562
     - 56 min 51 s (synthesis to GDS, the whole sign-off run, own checks)
     - SIGNOFF PASS, 31 checks, the kit's extra DRC rules included; own checks passed;
       ``runs/signoff.csv`` written and committed as 09f6405
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 09f6405
     - 18 min 17 s (the layout's stages were up to date)
     - SIGNOFF PASS, 32 checks, ``frozen`` and the six planted faults of the project's own
       checks included; own checks passed
   * - ``make pin-table``, ``make handoff``, ``make handoff-bad``
     - 840ea5c
     - 1 min 42 s for the hand-off
     - every view written and read back, the spare list included; every check of the
       hand-off refused its doctored input
   * - ``make power-split``
     - 840ea5c
     - under a minute
     - ``runs/power_split_1_3.txt`` from the release run's power table
   * - ``make mask-list``
     - 840ea5c
     - 6 min 12 s
     - fails as it must on a new layout: 18 of 34 layers differ from 1.2's, the base layers
       (Activ, GatPoly, Cont, pSD, NWell) among them (``runs/mask_list_1_3.txt``, generated)
   * - ``make antenna-strict``
     - 3b7741f, in the working build of the same layout (same DEF, byte for byte)
     - 25 min
     - 0 markers

The same clone had first built the layout of r22 at commit d426e5d and run the whole sign-off on
it. That run failed ``frozen`` on the pins, which led to r23 and r24; its other 30 checks passed,
the extra DRC rules included. ``make base`` in the clone rebuilt release 1.2 from commit ac58768
(with 1.1 and 1.0 inside it), and its final DEF was the release run's DEF of 1.2 byte for byte.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

As in releases 1.1 and 1.2, the sign-off command leaves the extra rules out of a ``--release``
run over 10,000 cells, so the release run's DRC check ran the main rules alone (968 s). The
record run at 3347562 ran the whole deck on the same GDS file with no marker (2,742 s). Its log
was copied aside before the release run emptied the folder.

Summary of the release run
--------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    6 of 6 items passed, 54 s
  PASS  antenna      1 of 1 items passed, 94 s
  PASS  grid         7 of 7 items passed, 180 s
  PASS  placement    3 of 3 items passed, 182 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  bench        16 of 16 items passed, 197 s
  PASS  crossings    13 of 13 items passed, 218 s
  PASS  macros       11 of 11 items passed, 274 s
  PASS  parasitics   3 of 3 items passed, 279 s
  PASS  electrical   28 of 28 items passed, 282 s
  PASS  slack        63 of 63 items passed, 295 s
  PASS  corners      15 of 15 items passed, 296 s
  PASS  coverage     3 of 3 items passed, 305 s
  PASS  frozen       3 of 3 items passed, 319 s
  PASS  gatesim      24 of 24 items passed, 415 s
  PASS  exceptions   3 of 3 items passed, 435 s
  PASS  constrained  26 of 26 items passed, 436 s
  PASS  clocks       21 of 21 items passed, 437 s
  PASS  sdc          30 of 30 items passed, 439 s
  PASS  rtl          6 of 6 items passed, 537 s
  PASS  power        4 of 4 items passed, 539 s
  PASS  mutants      2 of 2 items passed, 572 s
  PASS  routing      6 of 6 items passed, 584 s
  PASS  ir           2 of 2 items passed, 694 s
  PASS  drc          3 of 3 items passed, 968 s
  PASS  lvs          11 of 11 items passed, 979 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       6 of 6 items passed, 40 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS quenda_corr: 32 passed; not applicable: rebuilt, levels

The project's own checks on the final netlist passed in both runs: scan shift of all eight chains
(5,248 shift cycles, chains of 863 and 864 flops, 103 unused spare flip-flops), memory BIST in
5,136 cycles, the stuck-at-0 cell and the address fault caught, the four-state reset check, and
the current density check. ``tb/pending`` holds only the locked row ``quenda_corr:*``, and the
sign-off command notes that it covers nothing by itself; nothing is listed against it.

The ``frozen`` check keeps 1.2's pins, pin order and outline, with no exception, and passed.

Power of release 1.2 and the target
-----------------------------------

``runs/power_1_2.rst`` splits 1.2's 83.801 mW: macros 30.951, clock 9.451, registers 33.931,
combinational logic 6.171, hold cells 0.739, the repair's buffers and sized cells 2.556 mW. The
target of 1.3 was therefore 83.06 mW or less (83.80 less the hold cells' 0.739 mW), with the clock
at 9.451 mW or less. The split was committed (6b25fde) after the first run of the new flow, r20,
had started and before r21.

Release 1.2 against 1.3
-----------------------

Slacks are sign-off's, in ns. Figures of 1.2 come from ``runs/release_1.2.rst``,
``runs/power_1_2.rst`` and ``runs/hold_buffers_1_1.rst`` (1.2 kept 1.1's hold cells), those of
1.3 from the runs above, ``runs/power_split_1_3.txt`` and the reports of
``runs/r20_r24_new_layout.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r19)
     - 1.3 (r24)
   * - Hold cells: scan shift, macro inputs, clock skew, port budgets, crossings
     - 2,386: 1,336, 967, 41, 39, 3
     - 297: 0, 294, 0, 3, 0
   * - Standard-cell area (sign-off), spares included
     - 774,373 um2
     - 755,445 um2
   * - Placed cells
     - 42,866
     - 40,559
   * - Cells by class: clock tree, registers, logic, hold, repair, test trees, spares and ties
     - 1,221, 6,903, 22,134, 2,458, 5,612, 1,171, 3,362
     - 1,192, 6,905, 21,925, 325, 5,590, 1,259, 3,362
   * - Power at the workload
     - 83.801 mW
     - 82.401 mW
   * - Power by class: macros, clock, registers, logic, hold, repair (mW)
     - 30.951, 9.451, 33.931, 6.171, 0.739, 2.556
     - 30.946, 8.886, 33.801, 6.218, 0.164, 2.386
   * - Clock: cells, gates, wire and pins (mW)
     - 3.131, 0.029, 6.291
     - 1.969, 0.029, 6.888
   * - Clock share
     - 11.28%
     - 10.78%
   * - Power by group: lane array, accumulator memories, sample, replay, code, drain,
       accumulate loops, BIST, ring (mW)
     - 29.164, 30.556, 4.914, 4.087, 2.989, 0.995, 0.960, 0.289, 0.267
     - 28.654, 30.320, 4.842, 4.070, 2.951, 0.979, 0.978, 0.286, 0.266
   * - Leakage
     - 0.012 mW
     - 0.012 mW
   * - Wire length
     - 2,466,060 um
     - 2,398,071 um
   * - Setup, func, slow / typ / fast
     - +0.556 / +1.693 / +2.325
     - +0.531 / +1.817 / +2.425
   * - Setup, mbist, slow / typ / fast
     - +0.565 / +1.763 / +2.389
     - +0.531 / +1.817 / +2.425
   * - Setup, shift, slow / typ / fast
     - +22.594 / +25.366 / +26.904
     - +24.288 / +26.445 / +27.706
   * - Hold, every mode, slow / typ / fast
     - +0.273 / +0.192 / +0.120
     - +0.132 / +0.098 / +0.061
   * - Core reset: spread slow / fast, worst recovery and removal slow
     - 3.974 / 1.561 ns, +2.412 and +1.325 ns
     - 0.120 / 0.077 ns, +5.141 and +1.959 ns
   * - Ring reset: spread slow / fast, worst recovery and removal slow
     - 1.798 / 0.699 ns, +36.757 and +0.899 ns
     - 0.072 / 0.042 ns, +38.010 and +1.155 ns
   * - Static drop at 1.25 times, VDD / VSS
     - 8.68 mV (0.723%) / 9.28 mV (0.773%)
     - 8.69 mV (0.724%) / 8.86 mV (0.739%)
   * - Current density at 1.25 times, worst, VDD / VSS / vias
     - 51.2% (Metal5) / 65.2% (Metal4) / 37.3% (TopVia1, VSS)
     - 50.1% (Metal5) / 63.5% (Metal4) / 36.4% (TopVia1, VSS)
   * - DRC, main rules / extra rules
     - 0 / 0
     - 0 / 0 (record run)
   * - LVS
     - clean
     - clean
   * - Antennas: sign-off / the stricter deck
     - 0 / 0 markers
     - 0 / 0 markers
   * - Spares: groups, within 100 um, groups within 100 um of the ring node
     - 103, 86.7%, one (the next at 160 um)
     - 103, 91.2%, two (37 and 39 um)

The SRAM clocks chosen, and the setup into and hold out of each SRAM before and after, are in
``runs/r20_r24_new_layout.rst`` (SRAM clocks): the accumulator SRAMs aim at 0.30 ns and the code
and sample SRAMs at 0.75 ns before the registers at the slow corner, and on the final wires
they lie 0.25 to 0.50 ns and 0.67 to 0.82 ns early.

Hand-off
--------

``build/handoff/`` holds the GDS, the abstract LEF, the timing models and SPEF of the slow,
typical and fast corners, the netlist, the constraints of func, shift and mbist, the tap list,
the spare list, the grid report and three reports, each read back. Excerpt of ``timing.txt``
(ns)::

  mode   corner check  sign-off    on its    diff   on SPEF    diff
  func   slow   setup     0.531     0.528  -0.003     0.528  -0.003
  func   fast   hold      0.061     0.061  +0.000     0.061  +0.000
  shift  slow   setup    24.288    24.288  -0.000    24.288  -0.000
  mbist  fast   setup     2.425     2.424  -0.001     2.424  -0.001

  corner check  sign-off     model    diff     given    diff
  slow   setup     0.531     0.528  -0.003     0.528  -0.003
  typ    setup     1.817     1.871  +0.054     1.818  +0.001
  fast   hold      0.061     0.053  -0.008     0.061  +0.000

Excerpt of ``power.txt``::

  rail  ir run mW  worst mV  worst %  at 1.25x mV  at 1.25x %  cells mV  macros mV  mean mV
  VDD       82.40      6.95    0.579         8.69       0.724      8.69       8.00     6.51
  VSS       82.40      7.09    0.591         8.86       0.739      8.86       8.43     7.11

Left open
---------

- The release run leaves out the kit's extra DRC rules above 10,000 cells; they passed on the same
  GDS in the record run.
- The density rules are not checked, since the GDS holds no metal fill.
- ``PROFILE_BUSY`` does not cover the about 400 ``clk`` cycles between an interval's last sample
  and the drain taking its profile, so the stop sequence keeps its wait, and the bench's
  ``stop_single`` run keeps failing as a listed weakness. The sign-off bench runs seed 1.
- 294 hold cells remain on SRAM inputs, mostly the accumulators', whose clock advance is held to
  0.30 ns by their setup; 35 of the 297 meet the margin on the final wires without their cells.
- The SRAM advances miss their aims by up to 0.20 ns, since a tap needs a tree net with room for
  a load and the buffers by the SRAM come in steps of one buffer.
- The timing models' fast-corner hold reads 0.008 ns below sign-off's in their own sessions,
  without the driving cells (``doc/integration.rst``).
- The recovery stage took out no buffer of the repair's 5,247; only sizing down was recovered.
- One ``sg13g2_decap_4`` (``FILLER_ANT_1``) stands in the layout, placed by the router's antenna
  repair, although the fill list leaves decap cells out; DRC and LVS passed with it.
- The next milliwatts lie in the registers: 33.8 mW, 32.0 mW of it internal power, which
  toggles with the clock at every register, and 21.8 mW of it in the lane array. Only clock
  gating in synthesis could cut that; it is not part of this release.
