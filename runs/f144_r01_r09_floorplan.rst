Runs f144-p01 to f144-r09: the speed grade's floorplan
======================================================

The grade keeps release 1.6's outline, pins and taps, and three of release
1.6's macro places broke the rule that no tap stands over a macro: the code
pair under the north tap at a sixth of the width, the south-east accumulator
under the south tap at three quarters, and both under the 150 um clearance that
the floorplan check holds for the grade (``TAP_CLEARANCE``). These runs found a
floorplan that clears the taps and routes, each judged at global route, and
took the first to the GDS. Runs p01 and p02 built release 1.6's RTL, the rest
the RTL with the speed options. Each ran in the working checkout, and the
change it judged was committed after it (p01 in 201d155, p02 in 0de26a7, r01
in 78211b4, r02 in 5b5b50d, r03 to r08 in a068d7a, r09 in 6046e0f).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at global route
     - Setup at global route (func, slow)
   * - p01
     - accumulator block 150 um off the south edge; northwest pairs 256 um off
       the north edge with the sample pair on top; 35 um east edge channel
     - 182 edges: 87 at the code channel's east mouth, which faced the lanes,
       95 in the east edge channel (the stream pins' wires beside the raised
       block)
     - +0.238
   * - p02
     - the code pair on top again, its channel facing the clk and adc pins;
       70 um east edge channel
     - 39 edges, at the code channel's east mouth and the pair's north-east
       corner (the funnel and the code writes)
     - +0.120
   * - r01
     - speed options in; the low-density zone at the channel mouths reaches
       80 um beyond each end
     - 48, same place: the mouth faced the west accumulator column 193 um away
     - +0.083
   * - r02
     - the west column back on the south edge, only the east column raised
     - 312: the placer filled the strip above the pairs, and their wires ran
       round them through the west edge channel and the corridor
     - +0.252
   * - r03
     - the code pair on the north edge again, moved 405 um east between the
       taps at a sixth and at half the width; the sample pair where release
       1.6 has it, its channel facing the clk, rst_n and adc pins
     - 1 edge, one track over below the sample pair's east end
     - +0.092
   * - r04
     - low-density zone 60 um deep under the sample pair's east end
     - 2 edges, one track over, at the column gap between the offset row gaps
     - +0.117
   * - r05
     - 100 rounds of the global router; each tap over a bar across three
       straps of its rail
     - 2 edges, one track over, column gap
     - +0.102
   * - r06
     - column gap 100 um
     - 3 edges, one and two tracks over, at the west column's north-west corner
     - +0.084
   * - r07
     - Metal3 and Metal4 adjustments 0.15 and 0.10 (were 0.2 and 0.15)
     - 2 edges, one and two tracks over, same corner
     - +0.092
   * - r08
     - detailed route with two edges let through
     - 2 (let through)
     - routed: 3 markers left on TopMetal1, a short and two unconnected pins
       at the south tap at a quarter of the width
   * - r09
     - each tap bar runs away from the other rail's pin of its place
     - 2 (let through)
     - routed with no marker; after the ECO round setup +0.100 ns, hold
       +0.061 ns (fast)

The placer fills any free area next to a macro pair, and the wires of that
pair then turn round its corners. What routed was release 1.6's own
arrangement with the fewest moves: the sample pair and the accumulators of the
west column where 1.6 has them, the code pair along the north edge between two
taps, and the east column raised off the south tap. The row gaps of the two
columns then lie 150 um apart, and the column gap carries the wires between
them (r04 to r06).

The first routed layout (r09) met the hold goal and had no router marker, but
its setup was +0.10 ns in ``func`` and ``mbist``, all of it on the accumulator
reads. The timing classes on its extracted wires (``make timing-classes
CLASSES_STAGE=route CLASSES_SLACK_MAX=0.33``) gave every class except three
above the grade's +0.33 ns:

.. list-table::
   :header-rows: 1

   * - Class (func, slow corner, extracted)
     - Worst
     - Endpoints under +0.33 ns
   * - Accumulator read, 1.10 ns early clock
     - +0.099
     - 256
   * - ``m_axis_tready`` to the slice's load enables
     - +0.244
     - 14
   * - ``mbist_fail``, fail map OR to the pin (``mbist`` +0.194)
     - +0.273
     - 1

The read's budget (design specification, Setup at 6.944 ns) counted no wire
from ``A_DOUT`` to the capture flop, and the branch now clocks the
accumulators 1.40 ns early (run f144-r10). ``mbist_fail`` comes from a flop of
its own (``MBIST_RESULT_REGISTER``). The stream slice's ready path stays: its
load enables take ``m_axis_tready`` in the same cycle by the rules of the
stream, and the slice's flops stand 100 to 150 um from the pins, beyond the
east edge channel, which takes no cells.
