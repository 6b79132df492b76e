Release 1.4
===========

Release 1.4 of ``quenda_corr`` is the layout of run r25: release 1.3's routed layout (run r24)
with 19 of its spare cells connected in metal for the RTL of commit a2cc5c4, which makes
``PROFILE_BUSY`` cover the whole time that a profile is owed and sets ``REVISION`` to 0x04
(``runs/r25_spare_eco.rst``). Only the masks of Via1 to Metal5 change.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean clone
     - 07e496f
     - 57 min 36 s (synthesis, the rebuild of 1.3, the spare stages, GDS, the whole sign-off
       run, own checks)
     - SIGNOFF PASS, 31 checks, the kit's extra DRC rules included (drc 2,476 s, no marker);
       own checks passed; ``runs/signoff.csv`` written and committed as 05b9949
   * - ``make signoff SIGNOFF_FLAGS=--release``, a second clean clone with an empty ``build/``
     - 0d04b04
     - 15 min 22 s (synthesis to GDS and the whole sign-off run)
     - SIGNOFF PASS, 32 checks, ``frozen``, the six planted faults and the hold goal included;
       own checks passed; every figure of ``runs/signoff.csv`` and every slack equal to the
       record run's
   * - ``make pin-table``, ``make handoff``, ``make handoff-bad``
     - 0378a93, same clone
     - about 3 min
     - every view written and read back; every check of the hand-off refused its doctored input
   * - ``make mask-list``
     - 0378a93, same clone
     - 37 s
     - PASS: 8 of 34 layers differ from 1.3's, Via1 to Metal5 (``runs/mask_list_1_4.txt``,
       generated in the record run's build)
   * - ``make antenna-strict``
     - the record run's build, same DEF
     - 29 min
     - 0 markers

The record run's build was lost with its machine before the hand-off was written, so the
release run rebuilt the layout from synthesis in a new clone. Later commits changed only
documents, the hand-off's run name and tap list, and the pin table's run name.

The sign-off command leaves the kit's extra DRC rules out of a release run over 10,000 cells, so
the release run's DRC check ran the main rules alone (512 s); the record run ran the whole deck.

Summary of the release run
--------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  crossings    13 of 13 items passed, 144 s
  PASS  slack        63 of 63 items passed, 147 s
  PASS  bench        16 of 16 items passed, 129 s
  PASS  mutants      2 of 2 items passed, 343 s
  PASS  lvs          11 of 11 items passed, 501 s
  PASS  drc          3 of 3 items passed, 512 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       6 of 6 items passed, 25 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS quenda_corr: 32 passed; not applicable: rebuilt, levels

(an excerpt; the other 19 checks passed too.) ``frozen``: 0 cells added, removed, resized or
moved, 59 nets rerouted, the spare flip-flop the one exception. The sign-off mutant draw caught
14 of 15 over all modules and 9 of 10 in control logic; survivors 1, 17, 95 and 102. Own checks:
scan shift of all eight chains (chain 6 now 864 flops with the flag's spare flip-flop), memory
BIST in 5,136 cycles.

Release 1.3 against 1.4
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r24)
     - 1.4 (r25)
   * - Setup func and mbist, slow / typ / fast (ns)
     - +0.531 / +1.817 / +2.425
     - +0.531 / +1.817 / +2.425
   * - Setup shift, slow / typ / fast (ns)
     - +24.288 / +26.445 / +27.706
     - +24.288 / +26.444 / +27.706
   * - Hold, every mode, slow / typ / fast (ns)
     - +0.132 / +0.098 / +0.061
     - +0.132 / +0.098 / +0.061
   * - Power at the workload, clock
     - 82.401 mW, 8.886 mW
     - 82.408 mW, 8.888 mW
   * - Hold cells, standard-cell area, placed cells
     - 297, 755,445 um2, 40,559
     - the same
   * - Wire length
     - 2,398,071 um
     - 2,400,299 um
   * - Static drop at 1.25 times, VDD / VSS
     - 8.69 mV (0.724%) / 8.86 mV (0.739%)
     - 8.69 mV (0.724%) / 8.86 mV (0.739%)
   * - Current density at 1.25 times, worst, VDD / VSS / vias
     - 50.1% / 63.5% / 36.4%
     - 50.1% / 63.5% / 36.4%
   * - DRC main / extra, LVS, antennas sign-off / stricter deck
     - 0 / 0, clean, 0 / 0
     - 0 / 0, clean, 0 / 0
   * - Spares: cells in use, groups untouched, within 100 um, ring node groups
     - 0, 103, 91.2%, 37 and 39 um
     - 19 in 7 groups, 96, 91.2%, 37 and 39 um

Function
--------

``make stop-single`` runs the stop sequence without a wait on seeds 1 to 8 and passes; ``make
stop-single-old`` runs it on 1.3's RTL (commit c1b459a), where it fails on each seed with
"PROFILE_BUSY read 0 with 1 of the 2 profiles of the stopped session sent", as 1.3 recorded.

Hand-off
--------

Excerpt of ``timing.txt`` (ns)::

  mode   corner check  sign-off    on its    diff   on SPEF    diff
  func   slow   setup     0.531     0.528  -0.003     0.528  -0.003
  func   fast   hold      0.061     0.061  +0.000     0.061  +0.000
  shift  slow   setup    24.288    24.288  -0.000    24.288  -0.000
  mbist  fast   setup     2.425     2.424  -0.001     2.424  -0.001

  corner check  sign-off     model    diff     given    diff
  slow   setup     0.531     0.528  -0.003     0.528  -0.003
  typ    setup     1.817     1.859  +0.042     1.818  +0.001
  fast   hold      0.061     0.053  -0.008     0.061  +0.000

Excerpt of ``power.txt``::

  workload power 82.41 mW, 1.25 times 103.01 mW
  rail  ir run mW  worst mV  worst %  at 1.25x mV  at 1.25x %  cells mV  macros mV  mean mV
  VDD       82.40      6.95    0.579         8.69       0.724      8.69       8.00     6.51
  VSS       82.40      7.09    0.591         8.86       0.739      8.86       8.43     7.11

Left open
---------

- The flag's flip-flop takes its reset from a net one level above the core reset tree's leaves;
  the reset tree's spread was not measured again.
- The release run leaves out the kit's extra DRC rules; they passed in the record run.
- The density rules are not checked, since the GDS holds no metal fill.
- ``make base`` rebuilds 1.3 alone; 1.2 and earlier rebuild only inside 1.3's own base build.
- Bench weaknesses named in ``doc/verification.rst`` (Release 1.4): runs that allow drops fall
  back to the first beat's sure level, and a ``STOP`` within four samples after an interval's
  end is not judged.
- Release 1.3's open items stand: 294 hold cells on SRAM inputs, the SRAM advance's tap steps,
  the models' fast hold 0.008 ns below sign-off's, one decap cell from antenna repair, no clock
  gating.
