Runs l64-r01 to l64-r03: first full pass of quenda_corr_l64
===========================================================

``quenda_corr_l64`` is the release 1.4 RTL at 64 lanes (``rtl/derivatives/quenda_corr_l64.sv``
instantiates ``quenda_corr`` with ``LANES`` 64 as ``u_corr``). No RTL file changed for it. These
runs took it from a trial synthesis to a routed GDS and a whole sign-off run at an outline of its
own, built with ``make DESIGN=quenda_corr_l64`` in ``build/quenda_corr_l64`` at ``THREADS=8``.
Figures named "sign-off" come from that sign-off run; the others are the flow's own reports.

.. image:: quenda_corr_l64_routed.png
   :alt: routed layout of quenda_corr_l64, run l64-r03

Trial synthesis
---------------

Synthesis of the derivative (run l64-r01, commit ec86d1c, the flow's synthesis script unchanged):

.. list-table::
   :header-rows: 1

   * - Count
     - quenda_corr_l64
     - Plan
   * - All cells
     - 38,283
     - about 38,000 (release 1.0's 64-lane trial: 37,778)
   * - Logic, without buffers and ties
     - 35,638
     -
   * - Buffers
     - 2,635
     -
   * - Tie cells
     - 10
     -
   * - Registers (among the cells above)
     - 8,218
     -
   * - Macros (among the cells above)
     - 12
     - 12

The count is 0.7% over the plan, so the planned figure of the specification stands; the locked
ceiling is 76,000. Sign-off counts 38,271 cells in the synthesized netlist (the macros left out).
Synthesis estimated the clock met with 0.28 ns to spare; its own path report, which times wires by
fan-out alone, put the accumulate loop of channel 1 into ``B_DIN`` of its macros 0.49 ns short. A
second synthesis at high effort kept the default build (0.1% worse by its estimate), so the default
stands; placement timed that loop with 0.6 ns to spare.

Outline
-------

The floorplan stage computes the outline from the netlist after the scan swap, as for
``quenda_corr``: the core is the cell and macro area over the 52% utilization target, plus the
keep-out, at 1.6:1 (``CORE_ASPECT_RATIO`` 0.625), snapped to the site (0.48 um) and the row
(3.78 um).

.. list-table::
   :header-rows: 1

   * - Input or result
     - Value
   * - Standard-cell area after the scan swap
     - 802,797.6 um2
   * - Macro area, 12 macros
     - 1,407,157.6 um2
   * - Keep-out
     - 150 x 150 um = 22,500 um2
   * - Core area wanted
     - (802,797.6 + 1,407,157.6) / 0.52 + 22,500 = 4,272,414 um2
   * - Core
     - 2,614.56 x 1,632.96 um (4,269,471.9 um2), 52.04% utilization over the core less the keep-out
   * - Margins
     - 9.60 um east and west, 11.34 um north and south, as for ``quenda_corr``
   * - Die
     - 2,633.76 x 1,655.64 um, 1.591:1
   * - ``die_area_um2``
     - 4,360,558.4064 (sign-off figure of run l64-r03)

The core is fixed in ``flow/quenda_corr_l64.mk`` (``CORE_SIZE``), so later netlists keep this
outline. The plan estimated about 2,600 x 1,630 um.

Floorplan and grid
------------------

The macros stand as in release 1.3, placed by the same script on the new outline: the accumulator
block east (x 1,137.68 to 2,588.77 um, y 11.34 to 1,187.45 um), the code and sample pairs north-west
(x 44.58 to 829.06 um, y 1,149.12 to 1,640.62 um), every channel 109 um. The pins are placed in
release 1.0's regions on the new outline (``flow/quenda_corr_l64/pins.tcl``).

The grid is that of ``quenda_corr`` (Metal1 rails, 10 um TopMetal1 straps at 50 um for each rail,
Metal5 spreading straps every 14 rows, Metal5 straps across the macros), with taps of the
derivative's own (``flow/quenda_corr_l64/taps.tcl``). In release 1.3 the worst current density,
63.5% of the DC limit on VSS Metal4 at 1.25 times the workload, lay in a macro supply pin under the
north-west tap, which stood over the code pair. Each tap is now a bar on TopMetal1 along the die's
edge, 110 x 6 um, across three straps of its rail; the other rail's straps in its span stop 2 um
short of it. A tap stands only where no macro lies under its bar within 300 um of its edge, so the
north-west taps moved east of the code pair and both south taps stand under the lane array, west of
the accumulator block:

.. list-table::
   :header-rows: 1

   * - Rail
     - North taps, bar middles (x, um)
     - South taps, bar middles (x, um)
   * - VDD
     - 929.60, 1,479.60, 2,129.60
     - 329.60, 829.60
   * - VSS
     - 1,054.60, 1,604.60, 2,254.60
     - 454.60, 954.60

``check_floorplan`` holds the bars to that rule and the sign-off sources to the bars' middles.

Lane array: structured against free placement
---------------------------------------------

The lane array was placed twice from the same floorplan: free, and as a structure
(``flow/quenda_corr_l64/lane_rows.tcl``). In the structure each lane has a box, the boxes stand in
eight rows of eight in shadow-chain order, from lane 63 at the south-east corner through the rows
east to west and back to lane 0 at the north-east corner, beside the code window and the north
accumulator channel, with a 30 um spine between the west and east halves of the rows for the
sample and window broadcast. The netlist names only a lane's registers, so each lane also takes
the cells in the input cone of its registers that no other lane reaches (24,378 cells in the lanes,
1,644 shared, such as the broadcast's buffers). ``make lane-report`` gives the figures on each
placed database, func mode, slow corner, before the clock tree:

.. list-table::
   :header-rows: 1

   * - Placement
     - Wire (HPWL, m)
     - Of it on nets of lane registers (m)
     - Repair cells
     - Worst path into a lane register (ns)
     - Worst path from a lane register (ns)
     - Setup WNS (ns)
   * - Free
     - 2.307
     - 0.434
     - 6,072
     - +1.026
     - +1.941
     - +0.520
   * - Rows, boxes over the whole lane area (57% full)
     - 2.969
     - 0.706
     - 5,610
     - +0.871
     - +1.840
     - +0.781
   * - Rows, boxes 70% full, at the area's north-east corner
     - 2.858
     - 0.668
     - 5,670
     - +0.748
     - +1.573
     - +0.598
   * - Rows, boxes 80% full
     - 2.759
     - 0.638
     - 5,504
     - +0.979
     - +1.779
     - +0.830
   * - Rows, 80%, 60 um clear of the macros, window logic in its region (kept, l64-r03)
     - 2.668
     - 0.613
     - 5,765
     - +0.910
     - +1.650
     - +0.618

The structure was kept: the worst setup slack is 0.10 to 0.31 ns better than free, the repair puts
in 5 to 9% fewer cells, and the pictures show the lanes in order where the free placement leaves an
unordered disc with a hole. It costs 16% more wire. Split by net, most of that is within a lane:
the nets of one lane's registers and its unnamed logic have 0.52 m against 0.25 m free (10,665 nets
against 8,443), because a lane's cells spread over its box where the free placement packs them
tighter, while nets between lanes' registers (scan and shadow hops) fall from 0.19 m to 0.12 m. The
extra wire routed without overflow (below).

Global route and its fixes
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Global route
   * - l64-r01
     - c3fbff4
     - lane boxes 20 um from the accumulator block and the sample pair
     - 78 gcell edges over, by 1 to 4 tracks, at x 1,100 to 1,137 um, y 500 to 650 um (the west
       mouths of the channel between the two accumulator rows), and at x 800 to 850 um, y 1,000
       to 1,100 um
   * - l64-r02
     - 30bd6e2
     - ``LANE_CLEARANCE`` 60 um on the east and north sides of the lane area
     - 1 edge over by 1 track at (821, 1,138) um, crossed by the code window's funnel nets
   * - l64-r03
     - 95b8769
     - the code window's own logic (1,544 cells that only its registers reach) joins its
       registers' region, east of the north-west pairs
     - no overflow

Timing by stage (l64-r03)
-------------------------

Slow corner for setup, fast corner for hold; the flow's reports, extracted wires from routing on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func (ns)
     - Setup mbist (ns)
     - Setup shift (ns)
     - Hold (ns)
   * - Placement (ideal clocks, OCV and 0.25 ns uncertainty, scan flops and clock gates in)
     - +0.618
     - +0.618
     - +25.035
     - -0.467 (not repaired before the tree)
   * - Clock tree
     - +0.571
     - +0.533
     - +24.972
     - +0.001
   * - Global route
     - +0.723
     - +0.683
     - +25.741
     - +0.019
   * - Detailed route
     - +0.516
     - +0.476
     - +25.442
     - -0.013
   * - Recovery
     - +0.502
     - +0.478
     - +23.829
     - +0.049
   * - ECO round
     - +0.502
     - +0.478
     - +23.829
     - +0.064
   * - Sign-off
     - +0.502
     - +0.502
     - +23.829 (fast 27.579)
     - +0.064

Placed timing met the 8.333 ns period with 7.4% of it to spare, so no long path needed a fix before
the tree. Detailed routing ended with no marker, and finish found no antenna violation. The final
layout has 48,572 placed cells (54.08% utilization), 3.35 m of signal wire and 386,877 vias
(sign-off).

Power, drop and current density
-------------------------------

The specification's estimate by unit and clocked duty is 107.9 mW at the workload and 134.8 mW at
1.25 times. Sign-off's power check on the routed layout, with the workload's activity on the final
netlist (typical corner), gives 110.6 mW: macros 39.3 mW, sequential cells 45.2 mW, combinational
cells 13.8 mW, clock network 12.3 mW (the estimate kept release 1.3's clock at 8.9 mW). Static drop
at the workload, sign-off, against 1.6%: VDD 0.590% (7.08 mV), VSS 0.765% (9.18 mV). Current density
of the routed grid at 1.25 times the workload (138 mW), ``make current-density`` after the sign-off
run, worst of each rail: VDD 39.8% of the DC limit in a Metal1 rail, 28.9% on Metal5; VSS 44.9% in a
Metal1 rail, 27.6% on Metal5; TopMetal1 8.1% and 9.3%, Metal4 10.4% and 7.2% (release 1.3: 63.5% on
VSS Metal4 under the north-west tap).

The placed database
~~~~~~~~~~~~~~~~~~~

The grid was first to be judged on the placed database. The sign-off command's power check could
not serve there ("extraction found no routed net"), so ``make placed-power`` was written: the
workload runs on the placed netlist in the simulator, its dump gives the activity (every one of
169,462 pins annotated), the layout tool reports the typical corner's power on wires estimated from
placement and solves each rail from the ten tap bars with the technology LEF's resistances, and
``check_static_drop.py`` and ``check_current_density.py`` judge the result with the currents scaled
to 135 mW. It was ready only after the first sign-off run. Its figures come from a second build
of the same flow, whose placed DEF is the same file byte for byte
(``build/quenda_corr_l64/flow/placed_power/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate at the workload, specification (mW)
     - Placed netlist at the workload (mW)
   * - Lane array
     - 43.35
     - 34.72
   * - Accumulator memories
     - 40.43
     - 38.52
   * - Sample input and buffer
     - 4.84
     - 4.34
   * - Code store and window
     - 2.95
     - 2.01
   * - Replay sequencer
     - 4.07
     - 2.29
   * - Accumulate loops
     - 1.30
     - 1.07
   * - Profile drain
     - 1.31
     - 0.96
   * - Clock network
     - 8.89 (release 1.3's)
     - 2.65 (no tree: 18 cells)
   * - Ring, memory BIST, clock, reset and test, other
     - 0.72
     - 0.59
   * - Total
     - 107.86
     - 87.15

The placed figure is 21 mW under the estimate and 23 mW under the routed layout's 110.6 mW, because
it has no clock tree and no routed wire. At 135 mW (the placed figures times 1.549) the static drop
passes on both rails: VDD 1.82%, VSS 1.88%, against 2%. The current density passes on every via
layer (37.5% at most), TopMetal1 (9.3%) and Metal4 (1.8%), and fails on Metal1 (VDD 103.6%, VSS
99.4%) and Metal5 (VDD 111.8%, VSS 107.2%). Every failing segment and the worst drop lie on the
rails beside the two clock gates of the lane array, each of which drives all of its flops' clock
pins on the placed database with no tree, 1.2 mW at one place; more than 100 um from them the
check passes (Metal1 46.5%, Metal5 28.5%) and the drop is 1.00% at most. The routed layout, with
its clock trees, carries 138 mW with no segment over 44.9% (below), so the grid was kept. The Metal5
figures are those of a 0.20 um landing of a Via4 array that lies inside the 0.62 um pad of a
TopVia1 array; the check judges each shape alone, which reads such a place about three times worse
than the two shapes together. It was left as it is, on the pessimistic side.

First sign-off
--------------

``make DESIGN=quenda_corr_l64 signoff`` at commit 34d83cf on the layout of l64-r03, about 31 minutes
for the picture, the sign-off command with the kit's extra DRC rules (drc 1,798 s) and the own
checks:

::

  PASS  equiv        6 of 6 items passed, 113 s
  PASS  crossings    13 of 13 items passed, 169 s
  PASS  bench        16 of 16 items passed, 202 s
  PASS  slack        63 of 63 items passed, 216 s
  PASS  gatesim      24 of 24 items passed, 363 s
  PASS  power        4 of 4 items passed, 398 s
  PASS  mutants      2 of 2 items passed, 442 s
  PASS  ir           2 of 2 items passed, 480 s
  PASS  lvs          11 of 11 items passed, 598 s
  PASS  drc          3 of 3 items passed, 1798 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL quenda_corr_l64 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

(an excerpt; the other 19 checks passed too.) Failures by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Cause
   * - Record
     - ``record``: "runs/signoff.csv has no row for quenda_corr_l64"
     - the derivative had never run with ``--record``
   * - Timing, layout, decks, function, logic
     - none
     -
   * - Not applicable
     - ``frozen``, ``rebuilt``, ``levels``, ``faults``
     - the derivative freezes no earlier layout, has no hardened block, and its configuration lists
       no planted fault of its own checks yet

The own checks that follow the run passed: scan shift through the eight chains (1,027 and 1,028
flops), memory BIST on the final netlist (``mbist_done`` after 5,136 cycles, ``ID`` 0x51430440),
the two planted BIST faults, the four-state reset check, and current density (above).

Record run
----------

The record check fails until a run with ``--record`` writes the level's figures into
``runs/signoff.csv``. ``make DESIGN=quenda_corr_l64 signoff SIGNOFF_FLAGS=--record`` at commit
c5a0d9d, on the same layout files (no stage was rebuilt) and with the bench's ``commit_at_start``
run added, took about 27 minutes:

::

  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed, 361 s
  PASS  drc          3 of 3 items passed, 1604 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS quenda_corr_l64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every slack, power and drop figure equalled the first run's, and the own checks passed again.
The figures it wrote were committed as the quenda_corr_l64 rows of ``runs/signoff.csv``.

Not done or open
----------------

- The die area is not yet a goal of the locked limits; it is given above for that.
- The derivative's sign-off configuration lists no ``[[fault]]`` of its own checks, so the faults
  check is not applicable; the planted faults run in CI instead (``make ci-l64``).
- The testbench run ``commit_at_start_kept`` fails on both levels (``tb/pending``).
- No hand-off views were written for the derivative.
- ``make placed-power`` fails its current density on the placed database at the lane array's two
  clock gates (above); it is a study of the database before the tree and is not in CI.
- The grid was judged on the placed database after the first sign-off run, not before it.
- The via arrays are the grid generator's, each filling its crossing; they were not sized for each
  tap by hand. At 1.25 times the workload no via layer reads over 12.3% of its limit.

``quenda_corr`` still builds as released: ``make signoff`` from clean clones at commits ec86d1c and
2ceb678 (in 36 minutes, release 1.3 rebuilt first) gave SIGNOFF PASS with 32 checks, every figure
equal to its rows of ``runs/signoff.csv``.
