r02: first global route
=======================

The first global route used the layer adjustments that had shortened detailed routing on IHP
before (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5) and the floorplan as it stood:
macro channels of 50 um and a 40 um gap between the accumulator columns.

Congestion
----------

The route ended with 1,516 gcell edges over their adjusted capacity (1,446 before the repairs).
A map of the congestion report showed four places:

- the east end of the sample channel, horizontal, up to 12 tracks over a capacity of 19;
- the 40 um gap between the accumulator columns, vertical, beside the lower macro of the north row
  and the upper macro of the south row;
- the 10 um margins west of the northwest pairs and east of the east column, vertical;
- the north row's channel where it meets the column gap, horizontal.

The nets named in the report explain each of them. In the sample channel they were mostly the
funnel of the code window (``u_core.u_code_window.funnel[*]``): the placer had put the window
under the sample pair, where the straight line from the code channel to the lanes passes, but no
wire crosses a macro pair from north to south, so the funnel's wires went round the east end of
the pairs and back through the sample channel. In the column gap a row of gcells carried about 144
vertical wires against about 100 tracks: the accumulator read data on their way to the drain
between the rows, and the loops' read addresses and partial sums.

Timing after the repairs on the routes was +0.313 ns setup at the slow corner and +0.047 ns hold
at the fast one.

What followed
-------------

The floorplan was changed over the next runs (r03 to r09): a wider column gap, taller channels,
lower placement density at the channel mouths, the code window in the corridor east of the
northwest pairs, and routing channels at the ends of the macro rows.
