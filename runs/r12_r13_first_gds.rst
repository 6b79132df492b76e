r12 and r13: a clean grid, the first ECO round and GDS
=======================================================

r12 took the grid fix of r11 (spread straps' vias held to three rows and ten columns) with edge
channels of 25 um. The grid check of the flow then found 168 cut shorts and 140 cut spacing
markers on TopVia1 at two macro edges, x = 832 and x = 1126: wherever a macro's edge cut a spread
strap short next to a TopMetal1 strap, its via array was centred on the shortened overlap and left
the cut grid of the rail's stack again. The overflow also rose to 87, over the limit of 80.

The grid was then changed so that no two via arrays can meet: the spread straps lie midway between
two rails and are 2.6 um wide, 0.28 um clear of the rails' via pads, and the rows stop 10 um short
of every macro's sides, where the macros' own Metal5 straps reach out to the nearest TopMetal1
strap and had met a rail's stack at the west column (24 markers at x = 1125). The edge channels
were widened to 35 um, which placed the northwest pairs' west edge clear of the first TopMetal1
straps. The grid check then passed with no marker.

r13 ran from there to GDS. The global route ended with 31 edges over; the detailed route and the
router's final check, supply wires included, ended with no marker.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, func slow
     - Hold WNS, slow / fast
     - Notes
   * - global route, estimated
     - +0.545
     - +0.027 / -0.014
     - 27 edges over first, 31 last
   * - detailed route, estimated (labelled extracted before r17)
     - +0.771
     - -0.660 / -0.269
     - 0 router markers, 0 antenna violations
   * - ECO round, estimated (labelled extracted before r17)
     - +0.618
     - +0.193 / +0.100
     - 18 hold buffers, 937 cells resized, 0 router markers
   * - sign-off, ``--only slack,electrical``
     - +0.484
     - +0.202 / +0.050
     - 63 of 63 slack items

The hold misses after the detailed route were all on SRAM inputs, whose hold time is 1.05 ns at
the slow corner::

  Startpoint: u_core.u_code_store.write_data[1]$_DFFE_PP_
  Endpoint: u_core.u_code_store.u_code_mem1.u_macro
     1.057    1.057   clock network delay (propagated)
     1.489   data arrival time
     1.053    2.149   library hold time
    -0.660   slack (VIOLATED)

The estimates before routing put the clock tree's latency at about 2.0 ns and the extraction at
about 1.1 to 1.9 ns, so the balance between register and macro clock pins moved once the wires
were real. The ECO round was meant to repair on extracted wires; the timer in fact kept its
estimates (found in r17), and the round closed these on them.

Sign-off's electrical check failed on two counts::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3804/X 636.2 fF (at most 600)
  fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

Sign-off extracts the slow corner with 12% more resistance and capacitance than the flow's rules,
so the replay sequencer's bin address, which the flow saw under its limit, was 6% over. The ECO
round now runs a design repair with 15% of each slew and load limit in hand. The scan outputs are
constant in the functional constraints, so the port buffering passed them by and their AND gates
drove the pins; the placement stage now puts a buffer after each of them.

Final figures of r13: 47,146 cells without fill (432 delay cells), 861,334 um2 of cells,
utilization 53.7% of the core less the keep-out, 142,203 fill cells.
