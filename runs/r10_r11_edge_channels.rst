r10 and r11: edge channels and routing capacity
===============================================

r10 kept r09's routing channels of 20 um between the ends of the macro rows and the core's edge,
without the loop fences. The margin east of the east column, which had carried clock leaves and
drain wires up to 15 tracks over capacity, cleared, and the overflow fell back to r08's level
with better timing. What remained::

  ('Vertical', 0, 1200)     37 edges, 144 tracks over: sample read data down the west channel
  ('Horizontal', 1900, 800) 48 edges,  95 tracks over: lane partial sums, the c1 Q loop's
                                                       partial sums and read addresses where the
                                                       north row's channel meets the column gap

Both are capacity short by 15 to 20% across whole channels, with the channels already at the
floorplan check's upper limit of 70 um, so r11 gave the router more of Metal2 and Metal3 (0.5 and
0.2 held back in place of 0.65 and 0.3), the adjustments that the notes on IHP found routable if
slower to route in detail.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow, first / last
     - Setup WNS, slow
     - Hold WNS, fast
   * - r10
     - 161 / 152
     - +0.637
     - +0.029
   * - r11
     - 70 / 73
     - +0.629
     - +0.066

The last 73 edges are over by one to seven tracks (34 by one, 27 by two), at the same two places
and at the mouth of the code channel. Detailed routing was started with them, which the flow's
global route stage allows through ``OVERFLOW_LIMIT`` and no further. It routed the signals with
no violation in 62 s.

The detailed router's final check then found 31,088 markers on TopVia1, all on VDD supply vias:
the spread straps' via arrays to TopMetal1 abutted the cuts of the two-cut via stacks that the
rails below them have, half a cut pitch apart in both directions. That came from the power grid
and was there from the floorplan on, where nothing had checked it against the router's rules.
The spread straps' vias are now held to three rows and ten columns, which puts their cuts on the
stack's cuts, and the first TopMetal1 strap is kept clear of the northwest macros (edge channel of
25 um), where 48 markers stayed. The flow checks now run the router's checker on the grid after
placement; that check failed on the 48 markers before the edge channel was widened.
