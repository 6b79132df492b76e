Run l64-r04: the grid of quenda_corr_l64 on its clock-tree database
===================================================================

The derivative's grid is designed for 135 mW (``GRID_DESIGN_MW``), 1.25 times the estimated
workload. Run l64-r01 judged it on the placed database, where it failed current density on Metal1
and Metal5 beside the lane array's two clock gates (``runs/l64_r01_first_pass.rst``). The flow now
judges it again on the clock-tree database, before routing, with ``make tree-power``, and the
derivative's ``make signoff`` runs that stage first.

The stage
---------

``tree-power`` is ``placed-power`` run on the clock-tree stage: both are one macro of the Makefile
(``grid_power``) that takes the stage's database, DEF and netlist. The netlist is written from
``cts.odb``, since the tree stage writes none. The workload (``+test=workload``) runs on it in the
simulator, and its dump gives the activity of every pin (175,220 of 175,220 annotated). The layout
tool reports the typical corner's power on wires estimated from placement, with the clocks
propagated, and solves VDD and VSS from the ten tap bars with the technology LEF's resistances.
``check_static_drop.py`` and ``check_current_density.py`` judge the result with the currents scaled
to 135 mW, against 2% of the supply and 70% of the DC limit, as for ``placed-power``. The summary,
``build/quenda_corr_l64/flow/tree_power/summary.txt``, gives the power by class and unit, the worst
drop of each rail, the worst current density of each rail and layer with its place, and what lies
there (a macro under it, the cells within 15 um and their power, the rail's nearest tap).

The stage is redone when the content of its inputs changes. The workload and the grid solve are
redone for a new database, netlist, bench, tap list, constraints or Liberty; the checks alone are
redone when a limit changes (``STATIC_DROP_LIMIT``, ``CURRENT_DENSITY_SHARE``, ``GRID_DESIGN_MW``).
The target fails when any figure is over its limit.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make DESIGN=quenda_corr_l64 cts THREADS=4``, from an empty build
     - 3 min 3 s
     - setup +0.684 ns (func, slow), hold +0.002 ns (fast), 336 hold buffers inserted
   * - ``make DESIGN=quenda_corr_l64 tree-power THREADS=4``
     - 8 min 41 s (netlist and workload 55 s, power and grid 7 min 25 s, checks 21 s)
     - 0 of 20 figures over their limit
   * - ``make DESIGN=quenda_corr_l64 placed-power THREADS=4``, on the same build
     - 7 min 48 s
     - 4 of 20 figures over their limit, as in l64-r01
   * - ``make DESIGN=quenda_corr_l64 tree-power THREADS=4 STATIC_DROP_LIMIT=1``
     - 23 s
     - exit 2, ``FAIL static drop VSS: ... 13.47 mV (1.12%) at 1.38624 times the current``
   * - ``make DESIGN=quenda_corr_l64 tree-power THREADS=4 CURRENT_DENSITY_SHARE=30``
     - 24 s
     - exit 2, VDD Metal5 36.7% and VSS Metal5 35.6% failed
   * - ``make DESIGN=quenda_corr_l64 signoff THREADS=4 STATIC_DROP_LIMIT=1``
     - 22 s
     - exit 2, stopped at ``tree-power`` before global route

The figures below were made at commit ab53bf2; a later ``make tree-power`` at the same commit found
every stamp unchanged. The build is a new one from release 1.5's RTL at ``THREADS=4`` (38,341 cells
after synthesis, 49,409 instances after the tree), so its placed DEF is not l64-r03's. For a fair
comparison ``placed-power`` was run on the same build as well.

Power by unit
-------------

Typical corner, the workload's activity, mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed, l64-r01
     - Placed, this build
     - Clock tree, this build
   * - Lane array
     - 34.72
     - 34.85
     - 34.53
   * - Accumulator memories
     - 38.52
     - 38.50
     - 38.53
   * - Sample input and buffer
     - 4.34
     - 4.30
     - 4.34
   * - Code store and window
     - 2.01
     - 2.02
     - 1.98
   * - Replay sequencer
     - 2.29
     - 2.27
     - 2.20
   * - Accumulate loops
     - 1.07
     - 1.06
     - 1.07
   * - Profile drain
     - 0.96
     - 1.02
     - 1.00
   * - Clock network
     - 2.65 (18 cells)
     - 2.65 (18 cells)
     - 13.33 (1,501 cells)
   * - Ring, memory BIST, clock, reset and test, other
     - 0.59
     - 0.54
     - 0.41
   * - Total
     - 87.15
     - 87.20
     - 97.39
   * - Scale to 135 mW
     - 1.549
     - 1.548
     - 1.386

By class, the tree's 97.39 mW are macros 39.32, registers 30.69, clock tree 13.33, combinational
logic 8.51, timing repair 5.41 and hold cells 0.12 mW.

Drop and current density
------------------------

At 135 mW, in % of the supply for the drop and of the technology LEF's DC limit for the current
density. The routed column holds the figures of l64-r03 from ``runs/l64_r01_first_pass.rst``:
sign-off's drop at the workload (110.6 mW) and ``make current-density`` at 1.25 times it (138 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, l64-r01
     - Placed, this build
     - Clock tree, this build
     - Routed, l64-r03
   * - Drop VDD (limit 2)
     - 1.82
     - 1.80
     - 0.87
     - 0.590
   * - Drop VSS (limit 2)
     - 1.88
     - 1.68
     - 1.12
     - 0.765
   * - VDD Metal1 (limit 70)
     - 103.6
     - 97.6
     - 24.2
     - 39.8
   * - VDD Metal5
     - 111.8
     - 105.9
     - 36.7
     - 28.9
   * - VSS Metal1
     - 99.4
     - 108.4
     - 27.6
     - 44.9
   * - VSS Metal5
     - 107.2
     - 107.6
     - 35.6
     - 27.6
   * - Worst via layer
     - 37.5
     - 36.0
     - 12.3 (VDD Via1 to Via4)
     -
   * - TopMetal1, VDD and VSS
     - 9.3 at most
     - 9.1, 9.2
     - 8.5, 10.0
     - 8.1, 9.3
   * - Metal4, VDD and VSS
     - 1.8 at most
     - 1.8, 1.4
     - 1.7, 1.3
     - 10.4, 7.2
   * - Figures over their limit
     - 4 of 20
     - 4 of 20
     - 0 of 20
     -

The worst places of the clock-tree database (coordinates in um):

.. list-table::
   :header-rows: 1

   * - Rail and layer
     - %
     - Place
     - What lies there
   * - VDD drop
     - 0.87
     - (361.0, 990.8)
     - ``clkbuf_3_4_0__00786_`` (``sg13g2_inv_16``), a root inverter of the tree of the lane
       array's shadow clock gate, in the west of the lane array, 835 um from the nearest VDD tap
   * - VSS drop
     - 1.12
     - (373.9, 994.4)
     - ``rebuffer13311`` beside the same inverter, 906 um from the nearest VSS tap
   * - VDD Metal1
     - 24.2
     - (2179.6, 1640.5)
     - the top row's rail under the east end of the VDD tap bar at x 2,129.6, no cell within 15 um
   * - VDD Via1 to Via4
     - 12.3
     - (829.6, 272.2)
     - a stack of 4-cut vias under the TopMetal1 strap of the south VDD tap at x 829.6, 266 um
       north of it, among leaf inverters of the lane clock's tree (60 cells, 0.21 mW within 15 um)
   * - VDD Metal4
     - 1.7
     - (1472.7, 1078.6)
     - a supply pin of macro ``u_acc_c0_b0_i``
   * - VDD Metal5
     - 36.7
     - (829.2, 272.2)
     - the 0.20 um Via4 landing of that stack
   * - VDD TopVia1
     - 8.2
     - (832.0, 1604.6)
     - 10 cuts under the TopMetal1 strap, 62 um from the north VDD tap at x 929.6
   * - VDD TopMetal1
     - 8.5
     - (2129.6, 1652.6)
     - the VDD tap bar at x 2,129.6
   * - VSS Metal1
     - 27.6
     - (354.6, 11.3)
     - the bottom row's rail, 45 um from the south VSS tap at x 454.6 (3 cells within 15 um)
   * - VSS Via1 to Via4
     - 11.9
     - (354.6, 994.1)
     - a stack of 4-cut vias under a VSS TopMetal1 strap beside the two root inverters above
       (56 cells, 0.27 mW within 15 um)
   * - VSS Metal4
     - 1.3
     - (2258.9, 1038.6)
     - a supply pin of macro ``u_acc_c0_b0_q``
   * - VSS Metal5
     - 35.6
     - (354.2, 994.1)
     - the 0.20 um Via4 landing of that stack
   * - VSS TopVia1
     - 4.2
     - (454.6, 43.5)
     - 22 cuts under the middle strap of the south VSS tap, 37 um north of it
   * - VSS TopMetal1
     - 10.0
     - (404.6, 3.0)
     - the south VSS tap bar at x 454.6

No place fails. The largest figure, 36.7% on VDD Metal5, is again a 0.20 um Via4 landing inside
the pad of a TopVia1 array, which the check judges alone and so reads about three times worse
than the two shapes together (``runs/l64_r01_first_pass.rst``).

What changed and why
--------------------

On the placed database each of the lane array's two clock gates (``u_lane_clock_gate`` and
``u_shadow_clock_gate``, ``sg13g2_slgcp_1``) drove the clock pins of all its flops. The switching
of those two nets was charged to the gates alone, 1.24 and 1.13 mW at the placed power (1.93 and
1.74 mW at 135 mW), each drawn through the rails at one place (x 1,210.8, y 1,277.3 and x 1,083.8,
y 956.0). With the tree each gate drives one root, and draws 6.3 and 6.2 uW. The two trees behind
them hold 806 buffers and inverters, 7.69 mW spread over the lane array. The clock network rises
from 2.65 to 13.33 mW, so the total rises from 87.2 to 97.4 mW and the scale to 135 mW falls from
1.548 to 1.386. The Metal1 and Metal5 figures fall from between 97.6 and 108.4% to between 24.2 and
36.7%. The worst drop moves from the gates to the west of the lane array, 835 to 906 um from the
nearest tap of its rail, and falls from 1.80 and 1.68% to 0.87 and 1.12%. The grid therefore carries 135 mW on the clock-tree
database with at least 33 points of margin on every layer, and needs no change.

Against the routed sign-off
---------------------------

Run l64-r05 is the whole layout of the same RTL at ``THREADS=8``. Its ``make tree-power`` gave
every figure of this record again (97.385 mW, the same drop and current density, place for place),
and its routed sign-off run gives the figures below: sign-off's static drop at the workload
(110.89 mW) scaled to 1.25 times, and ``make current-density`` at 1.25 times (138.6 mW), against
the clock-tree stage at 135 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree, 135 mW
     - Routed l64-r05, 138.6 mW
   * - Drop VDD
     - 0.87% (west of the lane array)
     - 0.89% (0.71% at the workload, at ``clkbuf_6_38__f__00786_``, 856 / 273 um)
   * - Drop VSS
     - 1.12% (west of the lane array)
     - 0.98% (0.78% at the workload, at ``clkbuf_3_4_0__00787_``, 343 / 994 um)
   * - Current density VDD, Metal1 / Metal5
     - 24.2% / 36.7%
     - 32.6% / 29.7%
   * - Current density VSS, Metal1 / Metal5
     - 27.6% / 35.6%
     - 48.0% / 28.1%
   * - Current density TopMetal1, VDD / VSS
     - 8.5% / 10.0%
     - 8.3% / 9.5%

The drop agrees within 0.25 points. The VSS worst lies at the same place, west of the lane array
beside the lane trees' root buffers; the routed VDD worst is a leaf buffer of clk's tree at
(856, 273), where the tree stage reads less than at its own worst. The current density differs in where the two solves put
their nodes, not in the current. Sign-off's IR run makes every cell's supply pin part of the net,
so the Metal1 rail has a node at each pin, and the current that one strong cell draws shows in the
0.26 um piece of rail beside its pin: the routed VSS Metal1 worst, 0.169 mA at the workload, is the
rail beside ``clkbuf_6_17__f_clk``, a ``sg13g2_buf_8`` leaf driver of clk's tree in the top row at
x 997 um. The clock-tree stage solves the grid with nodes at the vias only, and at the same place
carries 0.054 mA in the 50 um of rail between two vias. On Metal5 it is the other way round: the
Via4 landing at (829.2, 272.2) carries 0.149 mA in the routed solve and 0.142 mA in the tree
solve, but the routed solve joins the landing to the strap in a 2.52 um piece, and the tree solve
keeps the 0.20 um landing as a piece of its own, which reads three times worse. The tree stage
therefore reads Metal5 pessimistically and a rail beside one strong cell optimistically; both stay
under 50% of the DC limit, so the 70% limit holds on either solve.

Not checked
-----------

- The build is not l64-r03's layout (``THREADS=4``, release 1.5's RTL), so the placed and tree
  figures are compared on this build, and l64-r01's placed figures are given beside them only.
- The figures scale the whole design's current by one factor to 135 mW. A unit that grows more
  than the rest at 1.25 times the workload is not modelled.
- ``tree-power`` needs the clock tree, so CI does not run it. Its failure was shown only with the
  limits lowered on the command line (above); the checks' own planted faults
  (``static-drop-bad``, ``current-density-bad``) cover the scripts.
