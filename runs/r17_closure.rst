r17: closure at the frozen outline
==================================

r17 is the layout that closes the frozen outline (die 2,553.12 x 1,606.50 um) with timing on
extracted wires in the flow, a hold margin for the integrator, trees for the resets and scan
enable, and a global route without overflow. It was built from the RTL of d85d3d8, whose only
change since the freeze (ffc732a) is the memory test's start rule below, and its flow, layout and
sign-off come from a clean checkout of commit 7f58b69 (``make signoff``).

Memory test and START
---------------------

A review of the mode change found that a ``START`` accepted just after ``mbist_en`` falls during
the test could be lost: ``BIST_ACTIVE`` followed the request, while the core stayed held until
the march had stopped. The bench gained the cases of the interface specification (Memory BIST):
a test ended during the march with ``START`` in the first cycles after the fall, a ``START``
after a whole test, and requests of two to four cycles. With seed 1 the old RTL failed the last
one::

  BENCH FAIL bist: a profile (576 beats) arrived for interval 0, whose samples have not all been
  sent (233 of 256) ... a START accepted 3 clk cycles after mbist_en fell must set RUNNING

A ``START`` that the ring accepted before any status copy could show a request of three cycles
ran with the configuration that the request had cleared. The fix (commit d85d3d8) keeps
``BIST_ACTIVE`` set until a status copy taken after the core's release, and the core drops every
``START`` after a request until it has taken a ``COMMIT`` with ``SWAP``. The bench passes with
seeds 1 to 8, and fails for six of them with the drop taken out of a copy of the RTL (two seeds
miss that fault; the verification document lists it). Bench 16 of 16, coverage 3 of 3 and
mutants 2 of 2 passed; the new draw leaves mutant 102, explained in the verification document.

The SRAM wrappers' assertion no longer fires at time 0 from a random start. ``make sram-rule``
passes on the RTL, and ``make sram-rule-bad`` (BIST_EN rising with the first march access) is
caught in all twelve wrappers.

Timing on extracted wires
-------------------------

The routed stages had run ``extract_parasitics``, but the timer kept its estimates, so the ECO
repaired against them. Each routed stage now writes its DEF, which is extracted in a session of
its own with the extractor that sign-off runs (the router's own extraction gave a median of 4.8%
more capacitance a net) and written as one SPEF for each corner, with the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one and nominal resistance. The router's sessions
read those files before the constraints.

Two faults of the constraints came out on the way, each a false hold miss on the inputs that
hold repair had filled with delay cells. In the clock tree stage a second read of the constraints
kept the input delays of the first read, made before the tree, so the inputs counted from an
ideal clock (``adc_i[7]`` at -1.657 ns, and 823 hold buffers, some on ``m_axis_tready``, whose
setup fell to -1.326 ns at global route). The repair now runs in a session of its own. On the
routed design, mbist counted its port budgets from a ring register that shift had offered as the
one nearest the mean, which mbist clocks from ``ring_clk`` (``m_axis_tready`` at -1.470 ns).
Shift is now read last.

The flow's last slacks (ECO round, extracted) against the sign-off run ``--only
slack,electrical,clocks`` on the same layout, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func, slow
     - +0.553
     - +0.554
     - +0.238
     - +0.237
   * - func, fast
     - +2.457
     - +2.458
     - +0.118
     - +0.118
   * - shift, slow
     - +22.612
     - +22.627
     - +0.238
     - +0.237
   * - shift, fast
     - +26.908
     - +26.915
     - +0.118
     - +0.118
   * - mbist, slow
     - +0.553
     - +0.554
     - +0.238
     - +0.237
   * - mbist, fast
     - +2.457
     - +2.458
     - +0.118
     - +0.118

Every pair lies within 15 ps, and within 7 ps outside the shift setup, whose 40 ns period leaves
it far from any limit.

Hold margin
-----------

The specification (Budgets, Hold margin) derives 0.05 ns of hold slack that the block keeps at
sign-off beyond the 0.05 ns uncertainty, and the ECO repairs hold to 0.07 ns on the extracted
wires, 0.02 ns above it for the flow's agreement with sign-off. The round put in 1,507 hold
buffers (310 at a target of 0.05 ns), and sign-off reads +0.118 ns at the fast corner in every
mode, where r16 read +0.024 ns (shift) and +0.036 ns (func).

Reset and scan enable trees
---------------------------

Timing repair had buffered each high-fanout net as a chain along the placement. Each reset is now
taken at its bypass mux, and scan_en at its port buffer, and its loads are clustered by recursive
bisection into groups of at most 8, with a buffer at each group's centre, level by level. Leaf
groups stay within one zone between macro rows, since a macro row blocks north-south wires. The
tree's cells are dont_touch; its nets are not, so long ones still get repeaters. The trees came
out with 3, 2 and 4 branching levels (117, 42 and 993 buffers).

``flow/tree_report.tcl`` counts the buffers and inverters between the root and each sink, the
arrival at the sinks and the worst recovery and removal slack (setup and hold in shift for
scan_en). Before is the r16 flow on the same RTL, after is r17, both at the first global route
with estimated wires; the last rows are r17 after the ECO on extracted wires.

.. list-table::
   :header-rows: 1

   * - Net, corner
     - Depth, before / after / ECO
     - Arrival spread (skew), ns, before / after / ECO
     - Recovery or setup, ns, ECO
     - Removal or hold, ns, ECO
   * - core reset, slow
     - 2 to 33 / 4 to 28 / 4 to 28
     - 5.309 / 4.125 / 3.970
     - +2.417
     - +1.331
   * - core reset, fast
     -
     - 2.246 / 1.728 / 1.560
     - +5.853
     - +0.500
   * - ring reset, slow
     - 1 to 11 / 2 to 12 / 2 to 12
     - 2.571 / 1.734 / 1.791
     - +36.770
     - +0.894
   * - ring reset, fast
     -
     - 1.067 / 0.720 / 0.697
     - +38.577
     - +0.306
   * - scan_en, slow
     - 3 to 14 / 4 to 8 / 4 to 8
     - 2.648 / 2.718 / 3.155
     - +23.850
     - +1.153
   * - scan_en, fast
     -
     - 1.226 / 1.189 / 1.154
     - +27.525
     - +0.427

The insertion delay after the ECO runs from 3.44 to 7.41 ns for the core reset at the slow corner
(1.45 to 3.01 ns fast). The depth after the ECO is not the tree's: between the bypass mux, which
stands by ``rst_n`` on the west edge, and the two top buffers at the centres of the die's halves,
repair put eight slew repeaters, and ten more between a top buffer and a second-level one. The
deepest core reset sink has 3 tree buffers and 25 repeaters. The tree removed the chain
(fanout along one path) but not the length of the wires, and the repeaters are small cells
(mostly ``buf_1`` and ``buf_2``), so the arrival spread stays at about 4 ns. It is not a timing
risk: recovery and removal keep over 0.3 ns at both corners. A tree whose upper levels use larger
drivers would cut the repeaters; it was not tried.

Global route overflow
---------------------

At the start of this round the r16 flow on the new RTL left 41 gcell edges over their adjusted
capacity, and the trees took that to 103. All lay in the north accumulator channel, 40 to 140 um
from the gap between the macro columns, on horizontal edges over by one to five tracks. The nets
on those edges showed three causes:

- Tie cells. Repair gives each constant macro pin its own tie cell after global placement. The
  rows along the pin edges were full, and the channel mouths' zones of 25% density refused cells
  that didn't fit, so the legalizer took ties up to 190 um along the channel, and 126 of the 529
  nets on the hot edges were tie nets. The rows within 15.12 um of each pin edge are now kept
  free during global placement and left out of the mouth zones: 2,158 of 2,233 tie cells then lie
  within 10 um of their pin (1,348 before), and 3 beyond 50 um (307 before).
- The scan enable tree's leaf nets, whose groups crossed macro rows and ran round them through
  the mouths. Clustering within zones between macro rows took the overflow from 103 to 57.
- The channel's width. Everything that a pair's pins exchange with the rest of the block leaves
  its channel at the ends, and the north channel's horizontal tracks fill where its wires turn
  into the column gap.

Runs judged at global route, in gcell edges over after the first route and at the end of the
stage (runs of 4 to 8 threads, so each is one placement, and small changes move the count):

.. list-table::
   :header-rows: 1

   * - Change
     - First
     - End
   * - r16 flow on the RTL of d85d3d8
     - 41
     - 41
   * - with the trees
     - 97
     - 103
   * - trees clustered within zones
     - 55
     - 57
   * - mouth zones 160 um long (not kept)
     - 518
     - not run
   * - every channel at 60% density (not kept)
     - 12,716
     - not run
   * - tie cells moved to their pins after repair (not kept)
     - 86
     - not run
   * - channels of 86 um
     - 16
     - 16
   * - channels of 96 um
     - 0
     - 1
   * - channels of 106 um
     - 0
     - 0
   * - pin edge rows kept free, channels of 66 um
     - 7
     - 9
   * - pin edge rows kept free, channels of 106 um (r17)
     - 0
     - 0

The channels are 106 um and the limit is 0. A congestion report of an earlier run was counted as
this run's where the router wrote none, which made the first runs with wider channels in a used
build folder read as failures; the stage now removes the old report first.

The detailed router ended with 0 violations and the router's antenna check with 0, and the
kit's antenna deck, with the credit for a diode joined only through a higher metal taken out
(``make antenna-strict``), found 0 markers on the GDS of r17 in 28 min on one core.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 7f58b69 took 33 min 54 s of wall
time for the layout, the whole sign-off run (about 22 min, its longest checks being DRC and LVS)
and the project's own checks, on a machine that ran CI beside it. The checkout had no locked limits beside it, so ``lock`` read
N/A there; the release run (``release_1.0.rst``) compares them. Excerpt of the summary::

  PASS  equiv        6 of 6 items passed, 245 s
  PASS  antenna      1 of 1 items passed, 251 s
  PASS  crossings    13 of 13 items passed, 279 s
  PASS  slack        63 of 63 items passed, 326 s
  PASS  routing      6 of 6 items passed, 697 s
  PASS  ir           2 of 2 items passed, 934 s
  PASS  drc          3 of 3 items passed, 1307 s
  PASS  lvs          11 of 11 items passed, 1312 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 22 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS quenda_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Setup slack, func and mbist, slow corner
     - +0.478 ns
     - +0.554 ns
   * - Hold slack, worst, fast corner
     - +0.024 ns (shift)
     - +0.118 ns (every mode)
   * - Cells placed, without fill
     - 39,897
     - 41,561
   * - Cell area
     - 734,324 um2
     - 757,548 um2
   * - Utilization (cells and macros over the core)
     - 53.4%
     - 53.9%
   * - Power at the workload
     - 83.7 mW
     - 83.77 mW
   * - Static drop at the workload, worst rail
     - 8.17 mV (0.681%)
     - 7.42 mV (0.619%, VSS)
   * - Current density at 1.25 times, worst
     - 64.3% (VSS Metal4)
     - 65.2% (VSS Metal4)
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The cell count grew by 1,664, mostly the 1,507 hold buffers of the ECO's 0.07 ns target. The
project's own checks passed on the final netlist: 8 chains shifted in 5,242 cycles, the memory
BIST passed in 5,136 cycles with a fail map of 0, no control output was unknown after reset, and
the worst current density was 65.2% (VSS Metal4 beside the north tap at x = 404.6 um) against
70%.

Nothing was waived and nothing stands in ``signoff/pending``. Not checked here: the kit's extra
DRC rules and the density rules (no metal fill), as before.

