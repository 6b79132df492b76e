Release 1.1
===========

Release 1.1 of ``quenda_corr`` is the layout of run r18: the RTL of commit 1f89463 (one
AXI4-Stream packet per channel, ``REVISION`` 0x02), made as a functional ECO on the routed
database of release 1.0 (run r17) with its placement kept, and with 103 groups of spare cells
(``runs/r18_functional_eco.rst``). The outline is 1.0's, die 2,553.12 x 1,606.50 um
(4,101,587 um2).

Runs
----

All runs below were made in one clean clone of the repository, beside the locked limits, with
``build/`` a link to an empty folder at the start. ``git pull`` brought it to each commit named;
between 77ff813 and the later commits only documents, ``runs/signoff.csv`` and the project's own
test targets changed, so the layout's stages were taken as they were (their inputs' content was
unchanged) and every run below judged the same DEF and GDS files.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 77ff813
     - 42 min 52 s (layout from release 1.0's rebuild on, whole sign-off run, own checks)
     - SIGNOFF PASS, 31 checks, the kit's extra DRC rules included; own checks passed;
       ``runs/signoff.csv`` written and committed as ea224cc
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - ea224cc
     - 15 min 0 s
     - SIGNOFF FAIL: ``faults`` failed on ``scan_chain_cut`` (below); fixed in ea8f6c7
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - ea8f6c7
     - 15 min 30 s (the layout's stages were up to date)
     - SIGNOFF PASS, 32 checks, the six planted faults of the project's own checks included; own
       checks passed
   * - ``make handoff``, then ``make handoff-bad``
     - 305a8b7, then 38843dc
     - 1 min 38 s over two calls, then 25 s
     - every view written and read back; every check of the hand-off refused its doctored input

The clone was first made at commit 5de1398. That run rebuilt release 1.0 from commit ccfcae3 in
8 min 45 s, whose final DEF was run r17's byte for byte, built the layout of the change, and
stopped at sign-off, since the command does not take ``--release`` and ``--record`` together.
The spare sites changed after it, so the record run at 77ff813 redid the stages from the spare
sites on. Its final DEF was the same file as that of the working build.

The first release run failed one planted fault. The fault ``scan_chain_cut`` ties the scan input
of the first scan flop of the final netlist to 0, and that flop is now a spare flip-flop, whose
scan input is tied already: nothing was cut and scan shift passed. The plant and
``scan-shift-bad`` now take the first scan flop that the spare list does not name.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration sets ``decks.extra_rules = true``. The sign-off command leaves the extra rules
out of a ``--release`` run of a design over 10,000 cells, whatever the setting, and says so
("the kit's extra rules were not run: this is a release of over 10,000 cells"). They ran in the
``--record`` run of 77ff813, a whole sign-off run, on the same GDS file that the release run
judged (written once at 20:22 and not rebuilt): no marker, and the DRC check took 2,244 s
(37 min 24 s) with the main rules, against 756 s for the main rules alone in the release run.
On release 1.0's GDS the same deck, run alone with ``--only drc``, also found no marker, in
1,928 s.

Summary of the release run
--------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    6 of 6 items passed, 44 s
  PASS  antenna      1 of 1 items passed, 78 s
  PASS  placement    3 of 3 items passed, 86 s
  PASS  grid         7 of 7 items passed, 118 s
  PASS  bench        16 of 16 items passed, 124 s
  PASS  equiv        6 of 6 items passed, 142 s
  PASS  macros       11 of 11 items passed, 156 s
  PASS  parasitics   3 of 3 items passed, 186 s
  PASS  electrical   28 of 28 items passed, 188 s
  PASS  coverage     3 of 3 items passed, 188 s
  PASS  crossings    13 of 13 items passed, 198 s
  PASS  corners      15 of 15 items passed, 201 s
  PASS  slack        63 of 63 items passed, 202 s
  PASS  gatesim      24 of 24 items passed, 261 s
  PASS  frozen       6 of 6 items passed, 267 s
  PASS  rtl          6 of 6 items passed, 271 s
  PASS  exceptions   3 of 3 items passed, 302 s
  PASS  constrained  26 of 26 items passed, 302 s
  PASS  clocks       21 of 21 items passed, 303 s
  PASS  sdc          30 of 30 items passed, 304 s
  PASS  power        4 of 4 items passed, 306 s
  PASS  mutants      2 of 2 items passed, 347 s
  PASS  routing      6 of 6 items passed, 473 s
  PASS  ir           2 of 2 items passed, 487 s
  PASS  drc          3 of 3 items passed, 811 s
  PASS  lvs          11 of 11 items passed, 818 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       6 of 6 items passed, 50 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS quenda_corr: 32 passed; not applicable: rebuilt, levels

Frozen figures
--------------

The ``frozen`` check compares the final DEF with release 1.0's rebuilt DEF and keeps the
placement, pins, pin order, outline and clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 1,343: 129 in the new cones, 1,133 spare cells and their ties, and 81 buffers of the ECO
       round
   * - Cells removed
     - 38, the gates of the old cones (excepted by name)
   * - Cells resized
     - 4
   * - Cells moved
     - 0
   * - Nets routed again
     - 911
   * - Exceptions
     - 38 removed gates (placement), 103 spare flip-flops added with no clock (clock tree)

Release 1.0 against 1.1
-----------------------

Slacks are sign-off's, in ns, worst over each mode and corner. Figures of 1.0 come from the
whole sign-off run of r17 (``runs/release_1.0.rst``), those of 1.1 from the runs above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r17)
     - 1.1 (r18)
   * - Setup, func, slow / typ / fast
     - +0.554 / +1.875 / +2.458
     - +0.553 / +1.691 / +2.323
   * - Setup, mbist, slow / typ / fast
     - +0.554 / +1.875 / +2.458
     - +0.565 / +1.763 / +2.389
   * - Setup, shift, slow / typ / fast
     - +22.609 / +25.374 / +26.909
     - +22.595 / +25.366 / +26.905
   * - Hold, func and mbist, slow / typ / fast
     - +0.237 / +0.172 / +0.118
     - +0.273 / +0.192 / +0.120
   * - Hold, shift, slow / typ / fast
     - +0.237 / +0.172 / +0.118
     - +0.273 / +0.192 / +0.120
   * - Placed cells (logic cells), cell area
     - 41,561 (29,618), 757,548 um2
     - 42,866 (29,557), 774,373 um2
   * - Power at the workload (macros, clock)
     - 83.77 mW (30.95, 9.44)
     - 83.80 mW (30.95, 9.45)
   * - Static drop at 1.25 times, VDD / VSS
     - 8.68 mV (0.723%) / 9.28 mV (0.773%)
     - 8.68 mV (0.723%) / 9.28 mV (0.773%)
   * - Current density at 1.25 times, worst, VDD / VSS / vias
     - 51.2% (Metal5) / 65.2% (Metal4) / under 38%
     - 51.2% (Metal5) / 65.2% (Metal4) / 37.3% at most (TopVia1, VSS)
   * - DRC, main rules / extra rules
     - 0 / 0 (run alone on the GDS)
     - 0 / 0 (whole sign-off run)
   * - LVS
     - clean
     - clean
   * - Antennas: sign-off / the stricter deck
     - 0 / 0 markers
     - 0 / 0 markers (``make antenna-strict``, 22 min)
   * - Wire length
     - 2,437,108 um
     - 2,464,097 um

The typical corner's setup fell by 0.18 ns in func, on a path of the new cone from
``m_axis_tready`` into the profile drain; the slow corner, which the limits judge, kept its
slack. Hold rose at the slow and typical corners because the ECO round repaired hold with
the extracted wires of the change.

Hand-off
--------

``build/handoff/`` holds the GDS, the abstract LEF, the timing models and SPEF of the slow,
typical and fast corners, the netlist, the constraints of func, shift and mbist, the tap list, the
grid report and three reports. The first call stopped at its check of the committed pin table,
which still named run r17; ``make pin-table`` wrote it for r18 (commit 38843dc, the pins are
1.0's) and the second call passed. The SPEF files are sign-off's own, apart from their date line.
Excerpt of ``timing.txt`` (ns)::

  mode   corner check  sign-off    on its    diff   on SPEF    diff
  func   slow   setup     0.553     0.552  -0.001     0.552  -0.001
  func   fast   hold      0.120     0.120  -0.000     0.120  -0.000
  shift  slow   setup    22.595    22.599  +0.004    22.599  +0.004
  mbist  fast   setup     2.389     2.387  -0.002     2.387  -0.002

  corner check  sign-off     model    diff     given    diff
  slow   setup     0.553     0.564  +0.011     0.553  +0.000
  typ    setup     1.691     1.741  +0.050     1.691  -0.000
  fast   setup     2.323     2.354  +0.031     2.324  +0.001

On release 1.0's hand-off, whose SPEF was the router's extraction, setup on the delivered SPEF
read 0.071 ns (func) and 0.081 ns (shift) below sign-off's at the slow corner.

Excerpt of ``power.txt``::

  rail  ir run mW  worst mV  worst %  at 1.25x mV  at 1.25x %  cells mV  macros mV  mean mV
  VDD       83.80      6.94    0.578         8.68       0.723      8.68       8.21     6.66
  VSS       83.80      7.42    0.618         9.28       0.773      9.28       8.66     7.30

Left open
---------

- The release run of the sign-off command leaves out the kit's extra DRC rules above 10,000
  cells; they passed on the same GDS in the record run (above).
- The density rules are not checked, since the GDS holds no metal fill.
- The spare cells' placement is judged by the project's own figures (distance of a logic cell
  to the nearest group, in the integration notes), not by sign-off.
