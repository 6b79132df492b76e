Hold cells of release 1.1
=========================

The final layout of release 1.1 holds 2,386 hold cells, the instances that
timing repair names ``hold<N>``, not the 1,507 that the ECO round of 1.0 put
in. The DEF and the netlist both hold 2,386. Of these, 804 come from the
repairs of 1.0 before its ECO round (placement, clock tree and global route,
all on estimated wires, with a hold margin of 0.1 ns at the clock tree and
global route), 1,507 from the ECO round of 1.0 (0.07 ns on extracted wires) and
75 from the repair round of 1.1. They are 1,968 ``sg13g2_buf_1``, 7 larger
buffers and 411 delay cells, 20,887 um2 in all, in 1,832 chains (cells joined
by a net) that feed 1,900 pins. This record classifies them by the paths
through them and estimates what a new layout would need. Nothing in the layout
was changed.

Method
------

``make hold-buffers`` (``flow/reports.mk``) reads the final DEF with the
extracted parasitics of each corner and the constraints of every mode, as the
routed stages do. ``flow/hold_buffers.tcl`` writes the worst hold path through
each hold cell in each mode, at the corner where it is worst (the fast corner
for every cell), and the setup and hold slack into and out of each macro.
``scripts/hold_buffer_classes.py`` takes the worst of these paths for each
cell and writes ``$(FLOW_DIR)/reports/hold_buffers.txt``. The inputs are make
variables (``HOLD_DEF``, ``HOLD_NETLIST``, ``HOLD_PARASITICS``, ``HOLD_STAGES``)
that default to the final layout. The run takes about 40 s, 30 s of it for
the timing. For this record it ran on the 1.1 final layout and its extracted
parasitics, with the 1.0 routed layout, the 1.0 ECO layout and the 1.1 change
layout as earlier stages.

The bare slack of a path is its slack less the delays of the hold cells on it,
an estimate of its slack without them that ignores the change in load and
wire. For the 1,113 scan ends that only the 1.0 ECO had buffered, the bare
slack lies within -0.019 and +0.027 ns (median -0.005 ns) of the slack that the
routed layout of 1.0 had at those ends before its ECO. The cells that a path
still needs at a given margin are its present cells scaled by the delay still
missing, rounded up.

Each cell takes the class of its worst path, in this order:

- Port budgets: an input port at the start or an output port at the end.
- Macro inputs: the end is an SRAM pin.
- Scan shift: the end is a register's SCD pin.
- Crossings: start and end run on different clocks in functional use
  (``clk`` and ``ring_clk``), so the path is timed in shift alone, where
  ``clk`` drives both.
- Clock skew: register to register on one clock, where the path would meet
  the margin bare if the capture clock came no later than the launch clock.
- Other: anything else (none was found).

Classes
-------

Savings are estimates on the final wires. The last three columns add up from
left to right: the repair aims at 0.07 ns with no padding, then at 0.05 ns,
then each class also takes its own measure (below).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Before the 1.0 ECO, 1.0 ECO, 1.1 repair
     - Median bare slack (ns)
     - Saved at 0.07 ns, no padding
     - Saved at 0.05 ns
     - Saved with the class's measure
   * - Scan shift (Q to SCD)
     - 1,336
     - 104, 1,186, 46
     - +0.126
     - 1,312
     - 1,333
     - 1,336 (no later capture clock)
   * - Macro inputs
     - 967
     - 644, 294, 29
     - -0.076
     - 255
     - 331
     - 861 (SRAM clocks earlier)
   * - Clock skew
     - 41
     - 40, 1, 0
     - +0.151
     - 41
     - 41
     - 41
   * - Port budgets
     - 39
     - 16, 23, 0
     - +0.061
     - 31
     - 34
     - 39 (budgets from each register's clock)
   * - Crossings
     - 3
     - 0, 3, 0
     - +0.124
     - 3
     - 3
     - 3
   * - All
     - 2,386
     - 804, 1,507, 75
     -
     - 1,642 (12,400 um2)
     - 1,742 (13,300 um2)
     - 2,280 (19,600 um2)

The largest start and end point groups are these. All macro groups end at the
SRAMs of the module named.

.. list-table::
   :header-rows: 1

   * - Start group
     - End group
     - Class
     - Cells
     - Median bare slack (ns)
   * - ``u_core.u_lane_array``
     - ``u_core.u_lane_array``
     - Scan shift
     - 1,095
     - +0.127
   * - ``u_core.u_accumulator_memories``
     - ``u_core.u_accumulator_memories`` macros
     - Macro inputs
     - 454
     - -0.047
   * - ``u_core.u_accumulate_loop_c*_*``
     - ``u_core.u_accumulator_memories`` macros
     - Macro inputs
     - 219
     - -0.139
   * - ``u_core.u_code_store``
     - ``u_core.u_code_store`` macros
     - Macro inputs
     - 146
     - -0.114
   * - ``u_core.u_sample_input``
     - ``u_core.u_sample_buffer`` macros
     - Macro inputs
     - 80
     - -0.209
   * - ``u_core.u_replay_sequencer``
     - ``u_ring_bridge``
     - Scan shift
     - 56
     - +0.067
   * - ``u_core.u_code_store``
     - ``u_ring_bridge``
     - Scan shift
     - 38
     - +0.069
   * - ``u_core.u_memory_bist``
     - ``u_core.u_accumulator_memories`` macros
     - Macro inputs
     - 35
     - +0.031
   * - ``u_core.u_lane_array``
     - ``u_core.u_accumulate_loop_c*_*``
     - Clock skew
     - 24
     - +0.136
   * - 39 other pairs
     -
     -
     - 239
     -

Cause
-----

Most hold cells are padding. The router's hold repair does not stop at its
margin: it also pads ends that meet the margin narrowly, up to about twice the
margin. The routed layout of 1.0 before its ECO had 37 hold ends below
0.07 ns, and the ECO put its cells on the worst paths of 1,358 ends:

.. list-table::
   :header-rows: 1

   * - Hold slack before the 1.0 ECO (ns)
     - Ends
     - Ends with ECO cells on their worst path
   * - Below 0
     - 2
     - 0
   * - 0 to 0.05
     - 10
     - 2
   * - 0.05 to 0.07
     - 25
     - 10
   * - 0.07 to 0.10
     - 114
     - 75
   * - 0.10 to 0.14
     - 1,572
     - 1,249
   * - 0.14 to 0.20
     - 4,276
     - 22

The paths through the hold cells of 1.1 now hold a median of +0.17 ns (at least
+0.12 ns) against the margin of 0.07 ns. A replay of the 1.0 ECO's hold repair
on the routed database of 1.0, with the padding turned off by the router's own
option (which the flow does not set), put in 17 cells and resized 15 for a
worst hold slack of +0.071 ns in its own view, and 3 cells at a margin of
0.05 ns. The ECO itself put in 1,507 and ended at +0.114 ns. The replays were
not routed or extracted.

The scan hops carry 56% of the cells. They are short (18 um median) and every
buffered hop has a capture clock later than its launch clock (median
+0.061 ns), but their bare slack is +0.10 to +0.15 ns, so at 0.07 ns without
padding about 24 of 1,336 cells stay. The SCD checks are also timed in func and
mbist, since the case analysis on ``scan_en`` does not turn them off, but the
same hops need the same delay in shift. Reordering the chains or lockup cells
on the short hops would only matter where padding stays.

The macro inputs are the one class that needs cells at the margin. On these
paths the SRAMs' hold time at the fast corner is 0.36 ns (median, 0.18 to
0.40 ns), against a clock-to-Q of 0.17 ns (median) for the registers that feed
them, and the SRAM clock pins see the clock with the registers (median skew
+0.008 ns). With the 0.05 ns of uncertainty, a short path into an SRAM misses
by about 0.25 ns before any margin.

The port cells sit on ``scan_in`` (17), ``ring_in_data`` and ``ring_in_valid``
(12) and ``m_axis_tdata`` (10). Their minimum delays of 0 count from the mean
clock arrival, and the registers at these ports see the clock 0.078 ns (median)
off that mean, on the side that takes hold slack. The clock skew and crossing
cells are padding alone.

What a new layout would change
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cells saved (estimate)
     - Cells left
   * - Hold repair in every stage aims at the margin of 0.07 ns with no padding
     - 1,642
     - 744
   * - The same at 0.05 ns (``ECO_HOLD_MARGIN``)
     - 1,742
     - 644
   * - The same, with a clock latency target for the SRAM clock pins earlier
       than the registers' by up to 0.3 ns at the fast corner
     - 2,280
     - 106

Turning the padding off needs the router's own option, so it belongs with the
tool's command lines in ``tools/``. It saves about 12,400 um2 of the
20,887 um2, with nearly every scan, skew and crossing cell. A margin of 0.05 ns
drops the 0.02 ns that the flow keeps for its agreement with sign-off (the two
read the same hold slack to 1 ps in run r17) and saves about 100 more.

An earlier SRAM clock takes its advance from the setup into the macro and the
hold out of it. The advance at the slow corner was taken 2.24 times that at the
fast corner (the ratio of the mean clock arrivals), and 0.3 ns of setup into
each macro was kept. The code store and sample buffer SRAMs (4.4 to 4.9 ns of
setup in) can take the full 0.3 ns. The accumulator SRAMs (0.58 to 0.80 ns of
setup in) can take 0.13 to 0.22 ns. With these advances the macro inputs keep
about 530 cells fewer than at 0.05 ns alone. The choice of delay cell matters little: at 0.05 ns the 391 SRAM pins
that still miss need 56.9 ns in all, which 454 ``sg13g2_dlygate4sd3_1`` cover in
7,414 um2, against 636 present cells in 7,531 um2.

Not checked
-----------

- The counts are estimates on the 1.1 wires. Removing cells changes loads and
  wires, which were not extracted again, and a new layout has its own
  placement, clock tree and wires.
- Each cell is counted on its own worst path. A cell on a net that several
  ends share is saved only when its worst path no longer needs it.
- The replays used the repair's own view of the new cells' wires.
- No clock tree was built with an SRAM latency target. Its cost was bounded
  only by the present setup slack into each SRAM and hold slack out of it.
- Power was not estimated, and neither was the slow corner, since every hold
  cell's worst path lies at the fast corner.
- For the 1.1 base, ``make hold-buffers`` takes ``HOLD_DEF``, ``HOLD_NETLIST``
  and ``HOLD_PARASITICS`` pointed at its final DEF, netlist and repair stage.
