r16: whole sign-off
===================

r16 is r15 with the hand-placed port buffers kept from timing repair. It was built from the RTL of
ffc732a, which was also the RTL of the work tree when sign-off ran, and signed off with
``make signoff`` (``signoff run signoff/quenda_corr.toml``) in 19 min 48 s of wall time. Every
check passed except ``record``, which failed because ``runs/signoff.csv`` held no figures yet. A
second whole run with ``--record`` (18 min 40 s) wrote that file and ended with::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS quenda_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Nothing failed, so ``signoff/pending`` holds no row and was not made.

Excerpt of the first run's summary::

  PASS  antenna      1 of 1 items passed, 125 s
  PASS  placement    3 of 3 items passed, 159 s
  PASS  grid         7 of 7 items passed, 178 s
  PASS  equiv        6 of 6 items passed, 198 s
  PASS  crossings    13 of 13 items passed, 221 s
  PASS  electrical   28 of 28 items passed, 303 s
  PASS  slack        63 of 63 items passed, 312 s
  PASS  rtl          6 of 6 items passed, 317 s
  PASS  power        4 of 4 items passed, 373 s
  PASS  clocks       21 of 21 items passed, 427 s
  PASS  sdc          30 of 30 items passed, 427 s
  PASS  routing      6 of 6 items passed, 562 s
  PASS  ir           2 of 2 items passed, 646 s
  PASS  lvs          11 of 11 items passed, 1078 s
  PASS  drc          3 of 3 items passed, 1174 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for quenda_corr: run once with --record, and commit it
  SIGNOFF FAIL quenda_corr (not signed off): 29 passed; failed: record; not applicable: frozen,
  rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - Setup slack, func and mbist
     - +0.478 ns
     - +1.809 ns
     - +2.389 ns
   * - Setup slack, shift
     - +22.990 ns
     - +25.594 ns
     - +27.101 ns
   * - Hold slack, func and mbist
     - +0.210 ns
     - +0.107 ns
     - +0.036 ns
   * - Hold slack, shift
     - +0.210 ns
     - +0.107 ns
     - +0.024 ns
   * - Mean clock arrival, clk (func)
     - 2.327 ns
     - 1.520 ns
     - 1.054 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed, without fill
     - 39,897 (29,611 logic cells at sign-off's count)
   * - Cell area
     - 734,324 um2
   * - Utilization (cells, macros over the core)
     - 53.4%
   * - Die
     - 2553.12 x 1606.50 um
   * - Clock skew, port skew, clock slew at typical
     - 0.360 ns, 0.204 ns, 124 ps
   * - Power at the workload
     - 83.7 mW (macros 30.9 mW, clock 10.0 mW)
   * - Static drop
     - 8.17 mV, 0.681% (limit 1.6%)
   * - Wire length, vias
     - 2,371,026 um, 308,908
   * - Router markers, DRC markers
     - 0, 0

What the run left out
---------------------

The sign-off command said so in its notes:

- the kit's extra DRC rules, since ``[decks] extra_rules`` is false for this size;
- the density rules, since no fill was added to the GDS and ``[decks] density`` is not set;
- paths along the scan chains, since scan_en is taken as 0 in crossings and equivalence, and the
  scan outputs, which are not compared;
- glitch power, since the activity comes from a run without cell delays;
- the insides of the SRAM macros, which are the kit's black boxes.

Nothing in the flow measured the current density of the straps and vias against 70% of the
technology LEF's limit, and no simulation of scan shift through the chains or of the BIST on the
final netlist was run by this stage of the work.
