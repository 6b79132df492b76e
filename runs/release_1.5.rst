Release 1.5
===========

Release 1.5 of ``quenda_corr`` is the layout of run r26: release 1.4's routed layout (run r25)
with 2 more of its spare cells connected in metal for the RTL of commit aed7151, which keeps a
commit accepted after a ring reset for the next interval, where release 1.4 acknowledged it at the
start of an interval that ran on an earlier commit, and sets ``REVISION`` to 0x05
(``runs/r26_spare_eco.rst``). Only the masks of Via1 to Metal4 change.

The derivative ``quenda_corr_l64`` was rebuilt from the same RTL at its fixed outline (runs
l64-r04 and l64-r05, below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``, working checkout
     - 7d95294 (flow and RTL as the release; bench before its release 1.5 runs were added)
     - about 30 min for the sign-off run (the layout was built), own checks after it
     - SIGNOFF PASS, 31 checks, the kit's extra DRC rules included (drc 1,734 s, no marker);
       own checks passed; ``runs/signoff.csv`` written and committed
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean clone, empty ``build/``
     - 2e58a1f
     - 18 min 43 s (synthesis, the rebuild of 1.3 and 1.4, the spare stages, GDS, the whole
       sign-off run, own checks)
     - SIGNOFF PASS, 32 checks, ``frozen``, the six planted faults, ``record`` and the hold goal
       included; own checks passed; final DEF and netlist the record run's files byte for byte
       (sha256 b98fd976... and 12c3fbdc...), every figure equal
   * - ``make base``, ``make base-bad``
     - 7d95294
     - 443 s (1.3 and 1.4 rebuilt), seconds for the check
     - 1.4's final DEF and netlist equal to ``flow/base_files.sha256``; a DEF with one cell moved
       failed the comparison
   * - ``make mask-list``
     - 95be947
     - 45 s
     - PASS: 6 of 34 layers differ from 1.4's, Via1 to Metal4 (``runs/mask_list_1_5.txt``)
   * - ``make antenna-strict``
     - 7d95294, the record run's build
     - about 12 min
     - 0 markers

The record run was made in the working checkout on the layout of the flow that the release run
rebuilt, before the bench's release 1.5 runs (``commit_at_start_kept`` and ``commit_ring_reset``)
joined the sign-off bench; the release run judged the bench with them.

Summary of the record run
-------------------------

::

  PASS  bench        16 of 16 items passed, 154 s
  PASS  crossings    13 of 13 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 202 s
  PASS  frozen       6 of 6 items passed, 221 s
  PASS  slack        63 of 63 items passed, 226 s
  PASS  power        4 of 4 items passed, 444 s
  PASS  mutants      2 of 2 items passed, 493 s
  PASS  ir           2 of 2 items passed, 514 s
  PASS  lvs          11 of 11 items passed, 665 s
  PASS  drc          3 of 3 items passed, 1734 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 4 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS quenda_corr: 31 passed; not applicable: rebuilt, levels, record

(an excerpt; the other 19 checks passed too.) ``frozen``: 0 cells added, removed, resized or
moved against 1.4's final DEF, 9 nets rerouted, no exception. The mutant draw caught 29 of 30 over
all modules and 18 of 20 in control logic; survivors 17, 95 and 102, as before. Own checks: scan
shift of all eight chains (863 and 864 flops, as 1.4), memory BIST, the four-state reset check and
the current density of the sign-off IR run.

Summary of the release run
--------------------------

::

  PASS  frozen       6 of 6 items passed, 195 s
  PASS  bench        16 of 16 items passed, 246 s
  PASS  slack        63 of 63 items passed, 276 s
  PASS  mutants      2 of 2 items passed, 455 s
  PASS  lvs          11 of 11 items passed, 537 s
  PASS  drc          3 of 3 items passed, 582 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       6 of 6 items passed, 49 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS quenda_corr: 32 passed; not applicable: rebuilt, levels

(an excerpt; the other 23 checks passed too.) The sign-off command leaves the kit's extra DRC rules
out of a release run over 10,000 cells, so the release run's DRC check ran the main rules alone;
the record run ran the whole deck on the same GDS.

Hand-off
--------

``make pin-table``, ``make handoff`` and ``make handoff-bad`` in the record run's build (commit
4c2c5c3 for the pin table, the same layout files as the release run) wrote every view again and
read each back; every check of the hand-off refused its doctored input. Excerpt of
``timing.txt`` (ns)::

  mode   corner check  sign-off    on its    diff   on SPEF    diff
  func   slow   setup     0.531     0.528  -0.003     0.528  -0.003
  func   fast   hold      0.061     0.061  +0.000     0.061  +0.000
  shift  slow   setup    24.288    24.288  -0.000    24.288  -0.000
  mbist  fast   setup     2.425     2.424  -0.001     2.424  -0.001

Excerpt of ``power.txt``::

  workload power 82.41 mW, 1.25 times 103.01 mW
  rail  ir run mW  worst mV  worst %  at 1.25x mV  at 1.25x %  cells mV  macros mV  mean mV
  VDD       82.40      6.95    0.579         8.69       0.724      8.69       8.00     6.51
  VSS       82.40      7.09    0.591         8.86       0.739      8.86       8.43     7.11

Release 1.4 against 1.5
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r25)
     - 1.5 (r26)
   * - Setup func and mbist, slow / typ / fast (ns)
     - +0.531 / +1.817 / +2.425
     - +0.531 / +1.817 / +2.425
   * - Setup shift, slow / typ / fast (ns)
     - +24.288 / +26.444 / +27.706
     - +24.288 / +26.444 / +27.706
   * - Hold, every mode, slow / typ / fast (ns)
     - +0.132 / +0.098 / +0.061
     - +0.132 / +0.098 / +0.061
   * - Power at the workload, clock
     - 82.408 mW, 8.888 mW
     - 82.408 mW, 8.888 mW
   * - Cells after synthesis, placed cells, standard-cell area
     - 31,548, 40,559, 755,445 um2
     - 31,586, 40,559, 755,445 um2
   * - Wire length
     - 2,400,299 um
     - 2,400,553 um
   * - Static drop at the workload, VDD / VSS
     - 0.579% / 0.591%
     - 0.579% / 0.591%
   * - Current density at 1.25 times, worst, VDD / VSS / vias
     - 50.1% / 63.5% / 36.4%
     - 50.1% / 63.5% / 36.4%
   * - DRC main / extra, LVS, antennas
     - 0 / 0, clean, 0
     - 0 / 0, clean, 0
   * - Spares: cells in use, groups untouched, within 100 um
     - 19 in 7 groups, 96, 91.2%
     - 21 in 7 groups, 96, 91.2%

Power moved by less than 0.001 mW: the multiplexer switches with ``commit_taken``, a few times a
session.

Function
--------

``make commit-kept`` runs ``commit_at_start_kept`` and ``commit_ring_reset`` on seeds 1 to 8 and
passes at both levels; ``make commit-kept-old`` runs ``commit_at_start_kept`` on release 1.4's RTL
(commit bfe4c34, built from ``tests/faults/release_1_4_rtl.patch``), where it fails on every seed
with "did not use the commit accepted after the ring reset". The runs and their phases are in
``doc/verification.rst`` (Release 1.5).

The derivative at release 1.5
-----------------------------

``quenda_corr_l64`` takes the same RTL and was rebuilt from synthesis at its fixed outline (``CORE_SIZE``
unchanged, die area 4,360,558.4 um2, now a goal of its locked limits). ``make DESIGN=quenda_corr_l64
signoff SIGNOFF_FLAGS=--record`` at commit 2de9f28 (run l64-r05) first ran the grid stage on the
clock-tree database (``make tree-power``: 0 of 20 figures over their limit at 135 mW) and then the
whole sign-off run, about 32 minutes with the kit's extra DRC rules (drc 1,739 s):

::

  PASS  bench        16 of 16 items passed, 252 s
  PASS  slack        63 of 63 items passed, 335 s
  PASS  mutants      2 of 2 items passed, 519 s
  PASS  ir           2 of 2 items passed, 534 s
  PASS  lvs          11 of 11 items passed, 602 s
  PASS  drc          3 of 3 items passed, 1739 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS quenda_corr_l64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - l64-r03 (release 1.4 RTL)
     - l64-r05 (release 1.5 RTL)
   * - Cells after synthesis
     - 38,271
     - 38,329
   * - Setup func / mbist / shift, slow (ns)
     - +0.502 / - / +23.829
     - +0.474 / +0.552 / +21.639
   * - Hold, fast corner (ns)
     - +0.064
     - +0.061
   * - Power at the workload
     - 110.58 mW
     - 110.89 mW
   * - Standard-cell area, wire length
     - 901,662 um2, 3,350,750 um
     - 909,577 um2, 3,506,237 um
   * - Static drop at the workload, VDD / VSS
     - 0.590% / 0.765%
     - 0.710% / 0.782%
   * - Current density at 1.25 times, worst
     - 44.9% (VSS Metal1)
     - 48.0% (VSS Metal1)

Every figure moved by less than the 2% that ``record`` allows but the wire length (+4.6%) and the
hold slack (-0.003 ns); the synthesis of the new RTL placed and routed differently from the first.
The mutant draw at 64 lanes caught 28 of 30 over all modules and 20 of 20 in control logic; the
survivors are 0 and 19, as before. ``commit_at_start_kept`` and ``commit_ring_reset`` are in its
sign-off bench and pass.

Left open
---------

- ``commit_at_start_swap`` (``tb/pending``): a code loaded after a ring reset, while an interval
  chosen with a ``SWAP`` commit waits for its replay, is written into the buffer that interval
  reads. A defect of the 1.4 and 1.5 RTL, found by the release 1.5 runs and left for an RTL change;
  the integration notes give firmware's rule.
- The release run leaves out the kit's extra DRC rules; they passed in the record run.
- The density rules are not checked, since the GDS holds no metal fill.
- The release run of 1.4 kept no checksum of its files; the rebuilt 1.4 is compared with the
  rebuilds of 1.4 at ec86d1c and 2ceb678.
- Release 1.4's open items stand: 294 hold cells on SRAM inputs, the SRAM advance's tap steps, the
  models' fast hold 0.008 ns below sign-off's, one decap cell from antenna repair, no clock gating.
