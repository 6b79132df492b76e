Run f144-r10: the speed grade's first full pass
===============================================

The first layout of ``quenda_corr_f144`` taken through sign-off: the RTL of
commit c582c1a with the four speed options, the floorplan of run f144-r09,
the accumulator SRAMs clocked 1.40 ns early (1.10 ns in r09), built at commit
db9327e with ``make DESIGN=quenda_corr_f144 signoff`` (``make layout``,
release 1.6's layout for the frozen start, the whole sign-off run with the
kit's extra DRC rules, and the project's own checks). The flow took 3 min 47 s
from global route to the GDS, and the sign-off run and own checks 36 min.

Flow, func mode, ns (hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - Clock tree
     - +0.251
     - +0.004
     - ten root stages, mean accumulator advance +1.379 ns
   * - Global route
     - +0.398
     - +0.031
     - 4 gcell edges one track over, at macro corners (limit 5)
   * - Detailed route, extracted
     - +0.393
     - +0.009
     - no router marker
   * - Recovery, extracted
     - +0.393
     - +0.068
     - 35 cells new or resized, 67 nets routed again
   * - ECO round, extracted
     - +0.399
     - +0.068
     - 20 cells new or resized, 31 nets routed again

Sign-off (``build/quenda_corr_f144/flow/so_full``): 30 checks passed, two
failed, two not applicable::

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed (the kit's extra rules in)
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       8 of 8 items passed
   PASS  goals        5 of 5 items passed
   ERROR frozen       0 of 1 items passed
           error run: yosys exited with 1: ERROR: Module `quenda_corr_f144' not found!
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for quenda_corr_f144
   SIGNOFF FAIL quenda_corr_f144 (not signed off): 30 passed; failed: frozen, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Aim
   * - Setup, func and mbist, slow / typical / fast
     - +0.419 / +1.010 / +1.354 ns
     - +0.33 ns at the slow corner
   * - Setup, shift, slow
     - +24.159 ns
     - 0
   * - Hold, every mode, fast / slow / typical
     - +0.068 / +0.122 / +0.100 ns
     - 0.05 ns beyond the uncertainty
   * - Power at the workload
     - 101.90 mW (clock 12.49, macros 36.74, sequential 42.36)
     - about 102 mW (plan)
   * - Static drop at the workload
     - 0.663% (7.96 mV)
     - 1.6% (2% at 1.25 times)
   * - Current density at 1.25 times (``make current-density``)
     - 32.9%, VDD Metal5 at the south tap at a quarter of the width
     - under 70%
   * - Cells after synthesis / placed
     - 32,278 / 41,857
     - 33,000 and 42,000 planned, 66,000 at most
   * - Utilization
     - 54.74%
     - 55% +/- 2 (the grade's band)
   * - Latency, cycles a sample
     - 444, 6
     - 460, 6
   * - Die area
     - 4,101,587.28 um2
     - the locked goal of release 1.6's outline

Worst setup by path class on the ECO round's extracted wires, func, slow
corner (``make DESIGN=quenda_corr_f144 timing-classes CLASSES_STAGE=eco
CLASSES_SLACK_MAX=1.0``): ``m_axis_tready`` into the slice's load enables
+0.375 ns (119 endpoints under 1 ns), the accumulate loop's add into its write
register +0.465 ns (41), the accumulator reads +0.567 ns (256), the BIST pins
of the code SRAMs +0.960 ns, the broadcast into a lane +0.928 ns, the code
read +0.971 ns, and every path from ``adc_valid`` and into the accumulators'
write pins over 1 ns. Sign-off's worst path is ``m_axis_tready`` to the
slice's ``m_axis_tdata[23]``, +0.419 ns.

The macro clock report on the final layout gives the accumulators +1.398 to
+1.442 ns of advance at the slow corner and +0.627 to +0.652 ns at the fast,
reads of +0.567 ns or more, and +1.425 ns or more of hold out of them at the
fast corner (design specification, Early accumulator clock).

Hold cells (``make DESIGN=quenda_corr_f144 hold-buffers``): 172 cells in 106
chains, 2,223 um2: 128 at macro inputs, 36 on port budgets, 4 on scan shift
hops and 4 for register-to-register skew; 8 came with placement, 106 with the
clock tree, 39 at global route and 19 in recovery.

Tap currents at 101.90 mW (``make DESIGN=quenda_corr_f144 tap-currents``),
and at 1.25 times:

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
   * - North at a sixth of the width
     - 23.89, 29.86
     - 17.42, 21.77
   * - North at half the width
     - 16.30, 20.37
     - 22.38, 27.97
   * - North at five sixths
     - 11.99, 14.99
     - 13.31, 16.63
   * - South at a quarter
     - 19.51, 24.38
     - 18.68, 23.35
   * - South at three quarters
     - 13.23, 16.53
     - 13.13, 16.41

Release 1.6 (r27) at 82.42 mW gave 8.8 to 20.6 mA a VDD tap and 10.3 to 18.9
mA a VSS tap. The grade's rails carry 23.6% more in all, and its taps from 8%
less (the north-west VSS tap) to 53% more (the VSS tap at half the width),
since the code pair left the north-west corner; the largest, 29.86 mA at 1.25
times, stands at the north-west VDD tap.

The project's own checks on the final netlist passed: scan shift through the
eight chains of 904 to 905 flops, the memory BIST at 144 MHz (5,136 cycles,
fail map 0) with its stuck-at-0 and address faults, the four-state reset
check, the current density check, and the drop-in check against release 1.6's
final DEF (die, 139 pins with layer, shape and place, pin order).

The second failure, ``record``, wanted rows of the grade in
``runs/signoff.csv``, which only a run with ``--record`` writes. ``make
DESIGN=quenda_corr_f144 signoff SIGNOFF_FLAGS=--record`` at commit dfe6984, on
the same layout (final DEF b5ee82f4 by sha256; the flow's stages were up to
date), wrote them with the same figures and ended::

   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       8 of 8 items passed
   SIGNOFF OPEN quenda_corr_f144 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, record

The own checks passed again after it. Open after this pass is ``frozen``,
listed in ``tb/pending`` under the grade's row as a 'tool:' row: the check
elaborates the start layout under the grade's own top name and so can't read
release 1.6's DEF; ``make drop-in`` stands in and passes. The stream's
ready path keeps +0.42 ns, 0.09 ns above the margin, as the closest class to
it. The hand-off views of the grade are not written.

The lane array was placed free. The derivative's lane rows, placed on the
same floorplan from the same RTL in a scratch build at four threads, gave
2,358,616 um of wire against 1,965,266, 415,619 um within the lanes against
260,399, 5,095 repair cells against 5,144, and +0.028 ns into the lanes
against +0.210 (``make DESIGN=quenda_corr_f144 lane-report``, with
``LANE_PLACEMENT=rows`` and the derivative's lane settings), so the free
cluster stays.
