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

The project's own checks were run afterwards on the same final netlist and on the currents of the
recorded run (``make own-checks``), and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 8 chains of 862 and 863 flops, zeros, ones and random data, 5,242 shift cycles at 40 ns
   * - Memory BIST
     - ``mbist_done`` 5,136 cycles after ``mbist_en``, ``mbist_fail`` 0, ``BIST_FAIL_MAP`` 0
   * - Four-state reset check
     - no control output unknown after reset
   * - Current density at 1.25 times the current
     - worst 64.3% of the DC limit (VSS Metal4 at x = 404.3 um beside a north tap), VDD 50.9%
       (Metal5), every via under 39%

Excerpt of the current-density check::

  PASS current density VSS Metal4: worst 64.3% of the DC limit at 1.25 times the current,
       3.61 mA across 2.81 um at (404.305, 1553.12); allowed 70%
  PASS current density VDD Metal5: worst 50.9% of the DC limit at 1.25 times the current,
       4.07 mA across 4.00 um at (434.245, 1577.12); allowed 70%
  check_current_density PASS: VDD and VSS within 70% of the DC limit at 1.25 times the current

An earlier routed layout, with the grid as it stood before r15, read 83.3% on VSS Metal4 at the
same tap, so the margin there depends on the straps next to the taps.

The core size was then fixed in the settings at the value that the utilization target gives this
RTL (commit a70b045). The flow of that commit, run from synthesis in a build folder of its own,
gave a final DEF equal byte for byte to r16's.
