r14 to r16: 48 lanes
====================

r14 took the two fixes of r13's sign-off timing (scan output buffers, design repair with 15% in
hand in the ECO round) on the RTL of 89e9d55. It was stopped at global route when the RTL moved to
48 lanes (commit c27c311, with later fixes up to ffc732a), since sign-off compares the layout with
the RTL of the work tree.

r15 ran the same flow on the RTL of ffc732a. Synthesis gave 31,634 cells (29,623 logic cells
without buffers and ties), and the outline from the utilization target shrank to 2553.12 x
1606.50 um, so the sign-off power sources moved with the taps. The floorplan of r13 carried over
without a change, and the global route came close to clean:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, func slow
     - Hold WNS, slow / fast
     - Notes
   * - clock tree, estimated
     - +0.255
     - +0.152 / +0.100
     -
   * - global route, estimated
     - +0.451
     - +0.046 / +0.010
     - 4 edges over first, 3 last, each by one track
   * - detailed route, estimated (labelled extracted before r17)
     - +0.738
     - -0.586 / -0.236
     - 0 router markers
   * - ECO round, estimated (labelled extracted before r17)
     - +0.557
     - +0.209 / +0.101
     - 0 router markers, 0 antenna violations
   * - sign-off, ``--only slack,electrical``
     - +0.516
     - +0.043 (worst)
     - 63 of 63 slack items; electrical 27 of 28

The three edges left over lie at the mouth of the code channel (x = 835 to 850 um, y = 1519 to
1534 um), vertical, each one track over an adjusted capacity of 19. The flow's limit on them is
set to 3 with that reason.

Sign-off's electrical check failed on one port::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_en

The placement stage buffers mbist_en by hand, because the port buffering passes by inputs that
the constraints hold constant, but timing repair removed that buffer again, since it drove one
load. The buffers put in by hand are now dont_touch. r16 is r15 with that change.

r15 ended with 39,856 cells without fill (428 delay cells, 5,550 buffers), 735,218 um2 of cells
and 130,606 fill cells.
