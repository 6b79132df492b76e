Release 1.0
===========

Release 1.0 of ``quenda_corr`` is the layout of run r17 (RTL of d85d3d8), signed off at the
frozen outline, die 2,553.12 x 1,606.50 um (4,101,587 um2).

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - clean checkout of 7f58b69
     - 33 min 54 s (layout, whole sign-off run, own checks)
     - SIGNOFF PASS, 29 checks; own checks passed; ``runs/signoff.csv`` written
   * - ``make handoff``, then ``make handoff-bad``
     - the same, with the hand-off scripts of be05a98
     - 1 min 38 s
     - every view written and read back; every check of the hand-off refused its doctored input
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - clean checkout of e8a9878, beside the locked limits, on the build of the first run
     - 21 min 16 s (the layout's stages were up to date)
     - SIGNOFF PASS, 31 checks, the faults of the project's own checks included; own checks passed

Between 7f58b69 and e8a9878 only the hand-off scripts, the documents, the run records and a
sign-off goal of 0.05 ns of hold slack changed, so the layout's stages were taken as they were
(their inputs' content was unchanged). The first checkout had no locked limits beside it, so
its ``lock`` check read N/A; the release run compared them.

Summary of the release run::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  structure    6 of 6 items passed, 57 s
  PASS  antenna      1 of 1 items passed, 104 s
  PASS  placement    3 of 3 items passed, 117 s
  PASS  grid         7 of 7 items passed, 211 s
  PASS  bench        16 of 16 items passed, 226 s
  PASS  equiv        6 of 6 items passed, 226 s
  PASS  parasitics   3 of 3 items passed, 236 s
  PASS  electrical   28 of 28 items passed, 240 s
  PASS  slack        63 of 63 items passed, 258 s
  PASS  corners      15 of 15 items passed, 260 s
  PASS  coverage     3 of 3 items passed, 292 s
  PASS  crossings    13 of 13 items passed, 307 s
  PASS  macros       11 of 11 items passed, 398 s
  PASS  exceptions   3 of 3 items passed, 414 s
  PASS  clocks       21 of 21 items passed, 416 s
  PASS  constrained  26 of 26 items passed, 416 s
  PASS  gatesim      24 of 24 items passed, 418 s
  PASS  sdc          30 of 30 items passed, 418 s
  PASS  rtl          6 of 6 items passed, 459 s
  PASS  routing      6 of 6 items passed, 572 s
  PASS  power        4 of 4 items passed, 575 s
  PASS  mutants      2 of 2 items passed, 677 s
  PASS  ir           2 of 2 items passed, 766 s
  PASS  drc          3 of 3 items passed, 1119 s
  PASS  lvs          11 of 11 items passed, 1139 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 52 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS quenda_corr: 31 passed; not applicable: frozen, rebuilt, levels

The ``faults`` check planted the five faults of the project's own checks: a cut and a swapped
scan chain (``FAIL scan shift chain``), a stuck two-port SRAM cell (``FAIL mbist_fail = 1``), the
stream valid flop without its reset (``FAIL four-state reset check``) and the sample grid's
currents raised tenfold (``FAIL current density VDD``). Each failed as it should. The goals
were the bench's latency (442 cycles against at most 460) and spacing (6 against 6), the die
area (4,101,587 um2 between 4,101,500 and 4,101,700) and the hold margin (0.118 ns against at
least 0.05 ns). The ``record`` check found the 17 figures within 2% of ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func and mbist, slow / typical / fast
     - +0.554 / +1.875 / +2.458 ns
   * - Worst setup slack, shift, slow / typical / fast
     - +22.609 / +25.374 / +26.909 ns
   * - Worst hold slack, every mode, slow / typical / fast
     - +0.237 / +0.172 / +0.118 ns
   * - Power at the workload
     - 83.77 mW (macros 30.95 mW, clock 9.44 mW)
   * - Static drop at 1.25 times the workload (104.7 mW), VDD / VSS
     - 8.68 mV (0.723%) / 9.28 mV (0.773%)
   * - Current density at 1.25 times, worst, VDD / VSS
     - 51.2% (Metal5) / 65.2% (Metal4), every via under 38%
   * - Cells placed, without fill
     - 41,561 (29,618 logic cells), 757,548 um2
   * - DRC, LVS, router violations, antennas
     - 0, clean, 0, 0 (and 0 markers on the stricter deck)
   * - Scan shift, memory BIST, four-state reset check on the final netlist
     - 8 chains in 5,242 cycles, BIST in 5,136 cycles with a fail map of 0, no unknown output

Hand-off
--------

``build/handoff/`` holds the GDS, the abstract LEF, the timing models and SPEF of the slow,
typical and fast corners, the netlist, the constraints of func, shift and mbist, the tap list, the
grid report and three reports. Excerpt of ``timing.txt`` (ns)::

  mode   corner check  sign-off    on its    diff   on SPEF    diff     model
  func   slow   setup     0.554     0.553  -0.001     0.483  -0.071     0.483
  func   fast   hold      0.118     0.118  +0.000     0.120  +0.002     0.120
  shift  slow   setup    22.609    22.612  +0.003    22.528  -0.081         -
  mbist  fast   hold      0.118     0.118  +0.000     0.120  +0.002         -

Excerpt of ``power.txt``::

  rail  ir run mW  worst mV  worst %  at 1.25x mV  at 1.25x %  cells mV  macros mV  mean mV
  VDD       83.80      6.94    0.578         8.68       0.723      8.67       8.21     6.66
  VSS       83.80      7.42    0.618         9.28       0.773      9.28       8.66     7.30

What the release leaves to the chip, and what each view leaves out, is in the integration notes.
Not checked on the block: the kit's extra DRC rules and the density rules, since the GDS carries
no metal fill.
