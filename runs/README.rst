Runs
====

Each run of the back end is listed here with the last stage it reached and its figures there.
Timing is in ns: setup is the worst slack of the func mode at the slow corner, hold the worst
slack over all modes and corners (at the fast corner unless noted), both from the flow's own
reports unless the sign-off command is named. Overflow counts gcell edges over their adjusted
capacity at the end of the global route stage. DRC counts the detailed router's markers at the
end of routing. Area is the standard-cell area without fill, from the legalizer at the stage
reached. Up to r16 the flow's routed figures were timed on estimated wires:
the routed stages ran an extraction whose result the timer did not read, and
those rows were first labelled as extracted. From r17 each routed stage is
timed on the extracted parasitics of each corner. The commit is the one holding the flow that ran; runs marked "not kept" were stopped and
their change taken back before it was committed. The RTL is named by its commit too, since the
runs build an export of committed RTL (``RTL_DIR``), never the work tree.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - r00
     - 64 and 48 lanes, before c27c311
     - placement (64 lanes)
     - +0.83 (before the tree)
     - 0
     - 
     - 
     - 
     - 
     - a69782f
   * - r01
     - 98e6a24
     - clock tree
     - +0.676
     - 0
     - +0.058
     - 
     - 
     - 
     - 7bdd322
   * - r02
     - 98e6a24
     - global route
     - +0.313
     - 0
     - +0.047
     - 1,516
     - 
     - 
     - 7bdd322
   * - r03
     - 98e6a24
     - global route, stopped
     - -0.606 (before repair)
     - -1.333
     - -0.679
     - 2,255 (first route)
     - 
     - 
     - not kept
   * - r04
     - 98e6a24
     - global route
     - +0.540
     - 0
     - +0.015
     - 894
     - 
     - 805,245
     - 10ee40c
   * - r05
     - 98e6a24
     - global route
     - +0.624
     - 0
     - -0.027
     - 363
     - 
     - 
     - not kept
   * - r06
     - 89e9d55
     - global route
     - +0.594
     - 0
     - -0.003
     - 415
     - 
     - 836,074
     - not kept
   * - r07
     - 89e9d55
     - global route, stopped
     - +0.325 (before repair)
     - 0
     - -0.124
     - 597 (first route)
     - 
     - 
     - not kept
   * - r08
     - 89e9d55
     - global route
     - +0.174
     - 0
     - +0.017
     - 158
     - 
     - 
     - not kept
   * - r09
     - 89e9d55
     - global route, stopped
     - -2.670 (before repair)
     - -551.4
     - -0.407
     - 11,961 (first route)
     - 
     - 852,799
     - not kept
   * - r10
     - 89e9d55
     - global route
     - +0.637
     - 0
     - +0.029
     - 152
     - 
     - 
     - 667ce31
   * - r11
     - 89e9d55
     - detailed route
     - +0.738 (estimated)
     - 0
     - -0.551 (slow, estimated)
     - 73
     - 31,088
     - 
     - 49f76b0
   * - r12
     - 89e9d55
     - global route
     - +0.497
     - 0
     - +0.027
     - 87
     - 
     - 861,651
     - 1f87ead
   * - r13
     - 89e9d55
     - GDS
     - +0.484 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 31
     - 0
     - 861,334
     - 8e9da8c
   * - r14
     - 89e9d55
     - global route, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - b9dcd87
   * - r15
     - ffc732a
     - GDS
     - +0.516 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 3
     - 0
     - 735,218
     - b9dcd87
   * - r16
     - ffc732a
     - GDS, whole sign-off passed
     - +0.478 (sign-off)
     - 0
     - +0.024 (sign-off, shift)
     - 2
     - 0
     - 734,324
     - 6eabeaa
   * - r17
     - d85d3d8
     - GDS, whole sign-off passed
     - +0.554 (sign-off; +0.553 flow, extracted)
     - 0
     - +0.118 (sign-off; +0.118 flow, extracted)
     - 0
     - 0
     - 757,548
     - 7f58b69
   * - r18
     - 1f89463 (release 1.1), as a functional ECO on r17
     - GDS, whole sign-off passed
     - +0.553 (sign-off; +0.552 flow, extracted)
     - 0
     - +0.120 (sign-off; +0.120 flow, extracted)
     - 
     - 0
     - 774,373
     - 77ff813
   * - r19
     - c1b459a (release 1.2), as a metal-only change on the spare cells of r18
     - GDS, whole sign-off passed
     - +0.556 (sign-off; +0.555 flow, extracted)
     - 0
     - +0.120 (sign-off; +0.120 flow, extracted)
     - 
     - 0
     - 774,373
     - 1848dd6
   * - r20
     - c1b459a (release 1.2's RTL), a new layout: spares placed in the flow, SRAM clocks
       from Liberty copies with insertion delays, hold repair without padding, recovery
     - GDS, partial sign-off
     - +0.471 (sign-off; +0.471 flow, extracted)
     - 0
     - +0.060 (sign-off; +0.060 flow, extracted)
     - 0
     - 0
     - 752,560
     - 92840ba
   * - r21
     - c1b459a, SRAM clocks taken from higher in the plain tree, reset trees built whole
     - GDS, partial sign-off
     - +0.300 (sign-off; +0.299 flow, extracted)
     - 0
     - +0.059 (sign-off; +0.061 flow, extracted)
     - 0
     - 0
     - 756,200
     - 0a357af
   * - r22
     - c1b459a, hold margins by stage, setup kept by hold repair, scan order by clock leaf
     - GDS, whole sign-off failed on frozen pins, partial sign-off
     - +0.475 (sign-off; +0.476 flow, extracted)
     - 0
     - +0.058 (sign-off; +0.060 flow, extracted)
     - 0
     - 0
     - 754,340
     - 11820d2
   * - r23
     - c1b459a, the signal pins at release 1.2's places
     - GDS, partial sign-off
     - +0.529 (sign-off; +0.528 flow, extracted)
     - 0
     - +0.061 (sign-off; +0.061 flow, extracted)
     - 0
     - 0
     - 758,730
     - ed0ddf0
   * - r24
     - c1b459a (release 1.3), the clock tree's cells named, inverters among them
     - GDS, partial sign-off; whole sign-off in the release record
     - +0.531 (sign-off; +0.528 flow, extracted)
     - 0
     - +0.061 (sign-off; +0.061 flow, extracted)
     - 0
     - 0
     - 755,450
     - 3347562
   * - r25
     - a2cc5c4 (release 1.4), metal-only change on the spare cells of r24
     - GDS, partial sign-off; whole sign-off in the release record
     - +0.528 (flow, extracted)
     - 0
     - +0.061 (flow, extracted)
     - 0
     - 0
     - 755,450 (the spares were placed in r24)
     - 07e496f
   * - r26
     - aed7151 (release 1.5), metal-only change on the spare cells of r25
     - GDS, whole sign-off (record run; the release run in the release record)
     - +0.531 (sign-off; +0.528 flow, extracted)
     - 0
     - +0.061 (sign-off and flow, extracted)
     - 0
     - 0
     - 755,445 (sign-off; the spares were placed in r24)
     - 7d95294
   * - r27
     - f966e9d and 808e487 (release 1.6), metal-only change on the spare cells of r26
     - GDS, whole sign-off (record run; the release run in the release record)
     - +0.531 (sign-off; +0.528 flow, extracted)
     - 0
     - +0.061 (sign-off and flow, extracted)
     - 0
     - 0
     - 755,445 (sign-off; the spares were placed in r24)
     - 3e1cada
   * - l64-r01
     - quenda_corr_l64, the RTL of a2cc5c4 at 64 lanes
     - global route (lane rows 20 um from the macros)
     - +0.820 (global route, estimated wires)
     - 0
     - +0.008
     - 78
     -
     -
     - c3fbff4
   * - l64-r02
     - as l64-r01
     - global route (lane clearance 60 um)
     - +0.887 (global route)
     - 0
     - +0.035
     - 1
     -
     -
     - 30bd6e2
   * - l64-r03
     - as l64-r01
     - GDS, whole sign-off (29 passed, ``record`` failed)
     - +0.502 (sign-off; +0.502 flow, extracted)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0
     - 901,662 (sign-off, 48,572 cells)
     - 95b8769
   * - l64-r04
     - quenda_corr_l64, the RTL of aed7151 (release 1.5) at 64 lanes
     - clock tree, its grid judged (``make tree-power``, 0 of 20 figures over their limit)
     - +0.684
     - 0
     - +0.002
     -
     -
     -
     - ab53bf2
   * - l64-r05
     - quenda_corr_l64, the RTL of aed7151 (release 1.5) at 64 lanes
     - GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 29 checks)
     - +0.474 (sign-off; +0.477 flow, extracted)
     - 0
     - +0.061 (sign-off and flow, extracted)
     - 0
     - 0
     - 909,577 (sign-off, 49,555 cells)
     - 2de9f28
   * - l64-r06
     - quenda_corr_l64, the RTL of 808e487 (release 1.6) at 64 lanes, metal-only change on the
       spare cells of l64-r05
     - GDS, whole sign-off with ``--record`` (release 2.1; the release run in the release record)
     - +0.473 (sign-off; +0.477 flow, extracted)
     - 0
     - +0.061 (sign-off and flow, extracted)
     - 0
     - 0
     - 909,577 (sign-off, 49,555 cells)
     - 922fea2
   * - f144-t01
     - quenda_corr_f144 with every speed option at 0 (release 1.6's RTL at 6.944 ns), trial
     - clock tree (floorplan of f144-r09)
     - -0.538 placed, +0.024 after the tree
     - 
     - +0.001 (fast, after the tree)
     - 
     - 
     - 
     - 6046e0f, wrapper without options
   * - f144-p01
     - quenda_corr_f144 with every speed option at 0
     - global route
     - +0.238
     - 0
     - +0.004
     - 182
     - 
     - 
     - 201d155
   * - f144-p02
     - the same
     - global route
     - +0.120
     - 0
     - +0.007
     - 39
     - 
     - 
     - 0de26a7
   * - f144-r01
     - quenda_corr_f144 with the speed options of a2a71c8
     - global route
     - +0.083
     - 0
     - +0.017
     - 48
     - 
     - 
     - 78211b4
   * - f144-r02
     - the same
     - global route
     - +0.252
     - 0
     - +0.043
     - 312
     - 
     - 
     - 5b5b50d
   * - f144-r03
     - the same
     - global route
     - +0.092
     - 0
     - +0.008
     - 1
     - 
     - 
     - a068d7a
   * - f144-r04
     - the same
     - global route
     - +0.117
     - 0
     - +0.037
     - 2
     - 
     - 
     - a068d7a
   * - f144-r05
     - the same
     - global route
     - +0.102
     - 0
     - +0.003
     - 2
     - 
     - 
     - a068d7a
   * - f144-r06
     - the same
     - global route
     - +0.084
     - 0
     - +0.038
     - 3
     - 
     - 
     - a068d7a
   * - f144-r07
     - the same
     - global route
     - +0.092
     - 0
     - +0.060
     - 2
     - 
     - 
     - a068d7a
   * - f144-r08
     - the same, with 3da4eda's assertions
     - detailed route
     - +0.099 (flow, extracted)
     - 0
     - -0.032 (before recovery)
     - 2
     - 3
     - 
     - a068d7a
   * - f144-r09
     - the same
     - GDS
     - +0.100 (flow, extracted)
     - 0
     - +0.061 (flow, extracted)
     - 2
     - 0
     - 
     - 6046e0f
   * - f144-r10
     - quenda_corr_f144, the RTL of c582c1a (four speed options)
     - GDS, whole sign-off and its record run (SIGNOFF OPEN: frozen, a 'tool:' row)
     - +0.419 (sign-off; +0.399 flow, extracted)
     - 0
     - +0.068 (sign-off and flow, extracted)
     - 4
     - 0
     - 789,598 (sign-off, 41,857 cells)
     - db9327e
   * - r28
     - 6d25a79 (release 1.7) with the constraints of 5debb8b, metal-only change on the spare
       cells of r27
     - GDS, whole sign-off with ``--record`` (release 1.7)
     - +0.531 (sign-off; +0.528 flow, extracted)
     - 0
     - +0.061 (sign-off and flow, extracted)
     - 0
     - 0
     - 755,445 (sign-off, 40,559 cells)
     - ca026fa
   * - l64-r07
     - quenda_corr_l64, the RTL of 6d25a79 (release 1.7) at 64 lanes, metal-only change on the
       spare cells of l64-r06
     - GDS, whole sign-off with ``--record`` (release 2.2)
     - +0.473 (sign-off; +0.477 flow, extracted)
     - 0
     - +0.061 (sign-off and flow, extracted)
     - 0
     - 0
     - 909,577 (sign-off, 49,555 cells)
     - 1d06685
   * - f144-r11
     - quenda_corr_f144, the RTL of 6d25a79 (release 1.7 with the four speed options), constraints
       of 5debb8b
     - GDS, whole sign-off with ``--record`` (SIGNOFF FAIL: electrical, a macro clock pin's slew)
     - +0.294 (flow, extracted)
     - 0
     - +0.083 (flow, extracted)
     - 6
     - 0
     -
     - ca026fa
   * - f144-r12
     - as f144-r11
     - f144-r11's recovery through the ECO round with the clock-pin slew repair; GDS, whole
       sign-off with ``--record`` (SIGNOFF OPEN: frozen, a 'tool:' row)
     - +0.289 (sign-off; +0.294 flow, extracted)
     - 0
     - +0.064 (sign-off; +0.082 flow, extracted)
     - 6 (f144-r11's)
     - 0
     - 792,552 (sign-off, 42,159 cells)
     - 2b8e05a

Records
-------

- ``r00_lanes_trial.rst``: the trial synthesis at 64 and 48 lanes and the choice of 48.
- ``r01_first_tree.rst``: the first clock tree, the SRAM views and the port budgets.
- ``r02_first_global_route.rst``: the first global route and the causes of its congestion.
- ``r03_r09_congestion.rst``: the floorplan and capacity changes judged at global route.
- ``r10_r11_edge_channels.rst``: the edge channels, the routing capacity, and the power grid's
  via shorts found by the first detailed route.
- ``r12_r13_first_gds.rst``: the grid made clean, the first ECO round and GDS, and the first
  sign-off timing.
- ``r14_r16_lanes48.rst``: the 48-lane RTL, its sign-off timing and the port buffer kept from
  repair.
- ``r16_signoff.rst``: the whole sign-off run of r16.
- ``r17_closure.rst``: timing on extracted wires in the flow, the hold margin, the reset and scan
  enable trees, the global route without overflow, the memory test's start rule, and the whole
  sign-off run of r17.
- ``release_1.0.rst``: the release run of r17 and the hand-off.
- ``r18_functional_eco.rst``: release 1.1 as a functional ECO with spare cells on the routed
  layout of r17.
- ``release_1.1.rst``: the release run of r18 and the hand-off.
- ``r19_spare_eco.rst``: release 1.2 as a metal-only change on the spare cells of r18, and the
  reach of the spares.
- ``hold_buffers_1_1.rst``: the hold cells of the 1.1 layout by class, and what a new layout
  would save.
- ``release_1.2.rst``: the release run of r19, the hand-off and the mask list
  (``mask_list_1_2.txt``, generated by ``make mask-list``).
- ``power_1_2.rst``: the power of the 1.2 layout by class and by module group
  (``power_split_1_2.txt``, generated by ``make power-split``).
- ``release_1.3.rst``: the release run of r24, the hand-off, the power split
  (``power_split_1_3.txt``, generated by ``make power-split``), the mask list against 1.2
  (``mask_list_1_3.txt``, generated by ``make mask-list``) and the comparison with 1.2.
- ``r20_r24_new_layout.rst``: a new layout of 1.2's RTL for release 1.3: hold repair at its
  margin, SRAM clocks, scan order, reset trees, recovery, spares and 1.2's pins.
- ``r25_spare_eco.rst``: release 1.4 as a metal-only change on the spare cells of r24, and the
  planner's nodes.
- ``release_1.4.rst``: the record and release runs of r25, the hand-off, the mask list against 1.3
  (``mask_list_1_4.txt``, generated by ``make mask-list``) and the comparison with 1.3.
- ``l64_r01_first_pass.rst``: the derivative ``quenda_corr_l64``, runs l64-r01 to l64-r03: its
  trial synthesis, outline, tap bars, the lane array placed in rows against free, global route,
  timing by stage, power, drop and current density, and its first whole sign-off run.
- ``r26_spare_eco.rst``: release 1.5 as a metal-only change on the spare cells of r25, the planner's
  drives on gate inputs, and the reset spread of the spare flip-flop.
- ``release_1.5.rst``: the record and release runs of r26, the mask list against 1.4
  (``mask_list_1_5.txt``, generated by ``make mask-list``) and the comparison with 1.4; the
  derivative rebuilt at release 1.5's RTL (l64-r05).
- ``l64_r05_handoff.rst``: run l64-r05's planted faults of the derivative's own checks and its
  hand-off views, with the power split by unit (``power_split_l64_r05.txt``, generated by ``make
  DESIGN=quenda_corr_l64 power-split``).
- ``release_2.0.rst``: the record and release runs of l64-r05, release 2.0 of the derivative, its
  margins, the grid stage and the mutants.
- ``l64_r04_tree_grid.rst``: run l64-r04, the derivative's grid judged on its clock-tree database
  by ``make tree-power``, beside the placed database's figures.
- ``release_1.6.rst``: release 1.6 (r27) and release 2.1 of the derivative (l64-r06) as metal-only
  changes on the spare cells of r26 and l64-r05: the RTL change, the spare patches of both
  levels, the spare flip-flops on the reset trees, the record and release runs, and the mask lists
  against 1.5 and 2.0 (``mask_list_1_6.txt``, ``mask_list_2_1.txt``, generated by ``make
  mask-list``).
- ``release_1.7.rst``: release 1.7 (r28) and release 2.2 of the derivative (l64-r07) as metal-only
  changes on the spare cells of r27 and l64-r06: the RTL change and the run that failed before it,
  the memory test's request timed in ``func``, the spare patches, the record runs, and the mask
  lists against 1.6 and 2.1 (``mask_list_1_7.txt``, ``mask_list_2_2.txt``).
- ``power_reconciliation.rst``: the flow's routed power against sign-off's at both levels (96.30
  against 110.89 mW, 71.03 against 82.41 mW), traced to the power engines' use of Liberty's default
  clock-pin power, with ``make power-compare``.

- ``f144_t01_trial.rst``: run f144-t01, release 1.6's RTL at 6.944 ns on the speed grade's
  floorplan, and its failing endpoints by path class at placement and after the clock tree.
- ``f144_r01_r09_floorplan.rst``: runs f144-p01 to f144-r09, the speed grade's floorplan judged
  at global route, its taps, and the first routed layout's classes under the margin.
- ``f144_r10_first_pass.rst``: run f144-r10, the speed grade's first full pass: the flow's
  stages, the whole sign-off run, timing by class, macro clocks, hold cells, tap currents and the
  own checks.
- ``f144_r11_r12_mend.rst``: runs f144-r11 and f144-r12, the speed grade on the release 1.7 RTL
  and constraints: the flow's stages, the sign-off failure on a macro clock pin's slew and its
  repair in the ECO round, the record run, timing by class and the request's timing.

``signoff.csv`` holds the main figures of the last whole sign-off, written by ``signoff run
--record``; a later run fails its ``record`` check when a figure moves by more than 2%, and the
file is then written and committed again.

``quenda_corr_routed.png`` is the routed layout of the last run of ``quenda_corr`` that reached
GDS, r28 (signal layers Metal2 to Metal5, supply wires and fill hidden, macros named), and
``quenda_corr_marked.png`` the same layout with the spare groups and the 34 spare cells in use
marked in the colour of the release that last used them (1.4, 1.5, 1.6, 1.7; ``make routed-image
marked-image``). ``quenda_corr_l64_routed.png`` and ``quenda_corr_l64_marked.png`` are the same
pictures of run l64-r07 (release 2.2), with its 16 spare cells in use.
``quenda_corr_f144_routed.png`` and ``quenda_corr_f144_marked.png`` are those of run f144-r12,
the speed grade's layout of the release 1.7 RTL, with its 102 spare groups, none in use.

r16 was built again from a clean checkout of commit 4619517 with ``make layout``, to GDS in
5 min 40 s; its final DEF was the same file, byte for byte.
