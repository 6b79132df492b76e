Power of the flow and of sign-off on the same layout
====================================================

The derivative's sign-off power at the workload is 110.889 mW (run l64-r05, the record run and the
release 2.0 run give the same figure), while ``make DESIGN=quenda_corr_l64 mutant-power`` gives
96.299 mW for the same final layout, on sign-off's typical parasitics, as built. Of the 14.59 mW,
14.52 mW is in the sequential group (45.140 against 30.623 mW). The two figures of ``quenda_corr``
differ the same way: 82.408 mW in sign-off (run r26) and 71.029 mW in the flow.

The cause is the power engine. Both runs read the same corner, parasitics and routed clock tree,
and practically the same activity, but sign-off's OpenROAD and the flow's layout tool
(``tools/README.rst``) treat the registers' Liberty clock-pin power differently.

Inputs of the two runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Input
     - Flow (``mutant-power``, ``flow/routed_power.tcl``)
     - Sign-off (power check)
   * - Power engine
     - The flow's layout tool, ``report_power``
     - OpenROAD 26Q2, per-instance power
   * - Layout
     - Final database of the build
     - Its own import of the final DEF (the same DEF, byte for byte)
   * - Corner
     - ``sg13g2_stdcell_typ_1p20V_25C`` and the kit's typical SRAM Liberty
     - The same cell Liberty, and copies of the SRAM Liberty in which one arc's
       ``timing_type`` is changed
   * - Parasitics
     - ``so_full/parasitics/typ_1p20V_25C.spef`` of the sign-off run
     - The same file
   * - Constraints
     - ``func.sdc``, clocks propagated on the routed tree
     - No clocks, port loads and input transitions only
   * - Activity source
     - The simulator's four-state run of ``+test=workload``, seed 1, on the netlist
       written from the database, dumped to VCD over the whole run
     - Sign-off's own two-state run of the same test and seed on the final
       netlist, counted per pin over the whole run (199.27 us)
   * - Unannotated pins
     - None (175,532 of 175,532 from the dump or the clock)
     - None (174,676 pins, 100%)
   * - Gated register clock pins
     - From the dump, for example 2.15832e8 transitions/s, duty 0.450 on
       the 80 pins of one lane behind the shadow chain's gate
     - From its run, the same 2.15832e8 transitions/s, duty 0.450
   * - Ungated register clock pins
     - The clock of ``func.sdc``, 2.4001e8 transitions/s
     - From its run, 2.39981e8 transitions/s
   * - Clock tree
     - Routed and extracted
     - Routed and extracted

The activities were compared pin by pin (the flow's dump as the layout tool annotated it against
sign-off's table). Both cover the same 175,532 pins. 6,746 pins differ in density by more than 1%
and 28,471 in duty by more than 0.01 (for example a chain of remapped cells that toggles 35,129
times a second in the dump and stays at 1 in sign-off's run). Why the two simulations differ there
was not looked into. Their effect on power is 0.011 mW (below).

Experiments
-----------

Each run changes one input of the flow's power run of the final layout. The runs of
``make power-compare`` (``flow/power_compare.mk``) were made with the target of commit 850f34d,
whose OpenROAD command line then stood in the make file itself, with
``POWER_COMPARE_ODB``, ``POWER_COMPARE_DEF``, ``POWER_COMPARE_SPEF`` and ``POWER_COMPARE_SIGNOFF``
pointing at the final database, final DEF, typical SPEF and activity table of the sign-off run of
each level. The OpenROAD runs read the final DEF, because OpenROAD cannot read the layout tool's
database, and take the flow's activity as a table written by the layout tool's run, because
OpenROAD's VCD reader stops on the simulator's ``realtime`` variables. The last two rows were run
by hand in a scratch folder and are not in the target.

.. list-table:: quenda_corr_l64, run l64-r05 layout, mW
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Sequential
     - Combinational
     - Clock
     - Macro
     - Total
   * - Flow as built (``mutant-power``, commit c6fa6d4)
     - 30.623
     - 13.896
     - 12.470
     - 39.309
     - 96.299
   * - Flow as built, rerun in this build (``routed_power.tcl``)
     - 30.623
     - 13.896
     - 12.470
     - 39.309
     - 96.299
   * - Flow, ``power-compare`` run ``flow``
     - 30.627
     - 13.896
     - 12.471
     - 39.309
     - 96.303
   * - Flow without ``func.sdc`` (no clocks)
     - 30.668
     - 26.308 (clock network included)
     - 0
     - 39.305
     - 96.281
   * - Sign-off's activity in the flow's engine (``signoff_activity``)
     - 30.625
     - 13.908
     - 12.471
     - 39.309
     - 96.314
   * - The flow's activity in OpenROAD (``openroad``)
     - 44.887
     - 13.960
     - 12.470
     - 39.264
     - 110.581
   * - Sign-off's activity in OpenROAD (``openroad_signoff_activity``)
     - 44.885
     - 13.967
     - 12.470
     - 39.274
     - 110.596
   * - Sign-off's layout, libraries, port constraints, parasitics and
       activity in OpenROAD, by hand
     - 45.140
     - 26.444 (clock network included)
     - 0
     - 39.305
     - 110.889
   * - The same inputs in the flow's engine, by hand
     - 30.668
     - 26.332 (clock network included)
     - 0
     - 39.305
     - 96.305
   * - Sign-off (report, groups from its clock trace)
     - 45.140
     - 13.974
     - 12.470
     - 39.305
     - 110.889

.. list-table:: quenda_corr, run r26 layout, mW
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Sequential
     - Combinational
     - Clock
     - Macro
     - Total
   * - Flow, ``power-compare`` run ``flow``
     - 22.479
     - 8.711
     - 8.889
     - 30.950
     - 71.029
   * - Sign-off's activity in the flow's engine
     - 22.477
     - 8.720
     - 8.889
     - 30.949
     - 71.037
   * - The flow's activity in OpenROAD
     - 33.577
     - 8.763
     - 8.889
     - 30.940
     - 82.168
   * - Sign-off's activity in OpenROAD
     - 33.575
     - 8.768
     - 8.889
     - 30.914
     - 82.146
   * - Sign-off (report)
     - 33.805
     - 8.769
     - 8.888
     - 30.946
     - 82.408

Swapping the activity moves neither engine by more than 0.03 mW, and dropping the clocks of
``func.sdc`` moves the flow by 0.02 mW. Swapping the engine moves the figure by 14.28 mW at 64
lanes and 11.14 mW at 48 lanes, almost all of it in the registers. With all of sign-off's inputs
the two engines give 110.889 and 96.305 mW, so the engine accounts for the whole difference. The
0.3 mW between the target's ``openroad`` runs and sign-off is closed by the hand run, which adds
sign-off's port constraints, its reading of the SPEF names and its copies of the SRAM Liberty,
and matches sign-off to the last digit. The target's OpenROAD runs report 98 SPEF lines on nets
they could not match, and list 1,517 pins set to density 0 and duty 0 as unannotated.

One flop
~~~~~~~~

The target also runs one ``sg13g2_sdfrbpq_1`` alone, the cell of every register, with its clock at
0.24 transitions/ns and ``RESET_B`` high:

.. list-table::
   :header-rows: 1

   * - State
     - Flow's engine (uW)
     - OpenROAD (uW)
   * - ``D`` and ``Q`` at 0
     - 2.4966
     - 5.0366
   * - ``D`` at 1, ``Q`` at 0
     - 2.5400
     - 2.5400

The Liberty clock pin of this cell has seven ``internal_power`` groups with ``when`` conditions and
one without. ``!D * RESET_B * !SCE * !Q`` gives 2.4966 uW at this rate, and the group without a
condition 2.5400 uW. In the first state a conditional group holds, and OpenROAD adds the default
group to it (2.4966 + 2.5400 = 5.0366 uW). In the second no condition holds, and both engines use
the default group alone. The Liberty Reference Manual (``internal_power`` group, ``when``
attribute) makes the group without a condition the default for the states that no condition
covers, which is what the flow's engine does. Sign-off therefore counts the clock-pin energy of a
register about twice while its state is covered, which with these activities is 14.3 mW at 64
lanes and 11.1 mW at 48 lanes.

The figure for an integrator
----------------------------

The sign-off figures stand: 110.89 mW for ``quenda_corr_l64`` (run l64-r05) and 82.41 mW for
``quenda_corr`` (run r26). They are the signed-off numbers, the grid was judged at 1.25 times
them, and the rule that makes them larger only adds power, so a budget on them is safe at the
typical corner. The flow's figures, 96.30 mW (``mutant-power`` at commit c6fa6d4, and
``power-compare`` here) and 71.03 mW (``power-compare`` here), follow Liberty's rule and are the
better estimate of the current drawn at the workload. Neither counts glitch power.

Since the figure that stands equals the one the grid was judged at, the grid need not be judged
again at either level (1.25 x 110.89 = 138.61 mW and 1.25 x 82.408 = 103.01 mW).

Not done
--------

- The sign-off command was not run. Its figures are read from the reports of the build's
  ``so_full`` runs, and the derivative's report of the release 2.0 run gives the same 110.889 mW.
- The experiments with sign-off's full input set were run by hand and are not part of
  ``power-compare``. The OpenROAD runs of the target leave the 0.3 mW above unexplained item by item.
- No corner other than the typical was compared, and the flow's ``tree-power`` and
  ``placed-power`` figures (also the flow's engine, 97.39 mW on the clock-tree database) were not
  rerun.
- ``make power-compare`` ran in 7 min 34 s (derivative) and 5 min 36 s (``quenda_corr``) at
  ``THREADS=4`` with ``-j2``, each run's dump deleted after its read.
