Quenda-CORR integration notes
=============================

``quenda_corr`` is the PMCW range correlator of one receive channel of the
radar SoC. It takes one complex 12-bit sample every sixth cycle of its 120 MHz
core clock ``clk``, sends each finished range profile on a 64-bit AXI4-Stream,
and is configured over a register ring on its own 25 MHz clock ``ring_clk``.
The block is hardened flat in IHP SG13G2 with 12 SRAM macros, about 39,900
placed standard cells (40,559 in run r26, 1,133 of them spare cells and their
ties, 19 in use), eight scan chains and a March C-
memory BIST. Its function, ports and registers are specified in "Quenda-CORR
interface", and its construction in "Quenda-CORR design specification".
The 64-lane derivative ``quenda_corr_l64`` has views of its own
(`Derivative quenda_corr_l64`_).

``make handoff`` writes the views below from the final layout into
``build/handoff/``, and reads each one back before it ends.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``quenda_corr.gds``
     - Layout, one top cell over the abstract's outline, without metal fill
   * - ``quenda_corr.lef``
     - Abstract with the signal pins, the supply taps and the obstructions
   * - ``quenda_corr_slow.lib``, ``quenda_corr_typ.lib``,
       ``quenda_corr_fast.lib``
     - Timing models of the functional mode, one for each corner
   * - ``quenda_corr.v``
     - Netlist of the layout without fill cells
   * - ``quenda_corr_slow.spef``, ``quenda_corr_typ.spef``,
       ``quenda_corr_fast.spef``
     - Parasitics of the layout, one file for each corner
   * - ``quenda_corr.sdc``, ``quenda_corr_shift.sdc``,
       ``quenda_corr_mbist.sdc``
     - Constraints of the modes ``func``, ``shift`` and ``mbist``
   * - ``taps.txt``
     - Net, edge and box of each supply tap
   * - ``spare_cells.txt``
     - Each spare cell with its cell and place (`Spare cells`_)
   * - ``grid.txt``
     - Supply straps by net, layer and width, their vias and a
       connectivity check of each rail
   * - ``clock_arrival.txt``
     - Clock arrival at the register and macro clock pins at each corner
   * - ``power.txt``
     - Workload power, static drop and current density of each rail
   * - ``timing.txt``
     - Slacks of the delivered views against sign-off's

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Macros
     - Capacitance of the SPEF
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal

Every measured figure in this document names the run that it comes from.

Release 1.7 and release 2.2
---------------------------

Release 1.7 of ``quenda_corr`` is the layout of run r28 and release 2.2 of
``quenda_corr_l64`` that of run l64-r07, each a change in metal and via layers
only on the routed layout of the release before it (1.6, run r27, and 2.1, run
l64-r06), for the RTL of commit 6d25a79 and the constraints of commit 5debb8b.
One spare multiplexer takes the new logic at each level, and no cell is added,
removed, resized or moved. Only the masks of Metal2 to Metal5 and Via1 to Via4
change (``runs/mask_list_1_7.txt``, ``runs/mask_list_2_2.txt``), and
sign-off's ``frozen`` check holds every kept item of the earlier release with
no exception. The record is ``runs/release_1.7.rst``.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.6 (2.1 for the derivative)
   * - GDS
     - Metal2 to Metal5 and Via1 to Via4 change; every other layer unchanged
   * - LEF
     - Unchanged
   * - Netlist
     - New: one spare multiplexer connected; same ports, scan chains and
       flip-flops
   * - SPEF
     - New for the six nets that were routed again at each level
   * - Liberty
     - New, from the new netlist and SPEF; same ports and arcs
   * - Constraints
     - ``func`` new: the output of ``mbist_en``'s synchronizer is no longer
       held at 0, so the paths from it are timed at ``clk``; ``shift`` and
       ``mbist`` unchanged
   * - Spare list
     - The multiplexer is marked ``used`` by 1.7 (2.2)
   * - Taps and grid
     - Unchanged

Firmware sees one change. An overrun whose sample meets the start of the
last group of a replay, while the next segment waits, now gives up the whole
interval, as every other overrun does: the stopped core takes a commit at
once, and the next ``START`` counts from chip 0 of a new interval. Releases
1.6 and 2.1 chose that segment as the interval's continuation, so
``COMMIT_PENDING`` stayed set with ``RUNNING`` 0 until a core reset or BIST,
and a ``START`` written without waiting for ``COMMIT_PENDING`` gave a first
profile that held the abandoned interval's samples. ``REVISION`` reads 0x06 on
both, so firmware cannot tell them apart: firmware that must run on 1.6 and
2.1 parts pulls ``rst_n`` low (or runs BIST) after an ``OVERRUN`` before it
loads a code, commits with ``SWAP`` and starts again, which is also right on
1.7 and 2.2. One sample every sixth cycle from the first after ``RUNNING``
reads 1 never overruns.

Release 1.6 and release 2.1
---------------------------

Release 1.6 of ``quenda_corr`` is the layout of run r27 and release 2.1 of
``quenda_corr_l64`` that of run l64-r06, each a change in metal and via layers
only on the routed layout of the release before it (1.5, run r26, and 2.0, run
l64-r05), for the RTL of commits f966e9d and 808e487. ``REVISION`` reads 0x06,
so ``ID`` reads 0x51430630 and 0x51430640. Every cell, fill included, stands
where the earlier release placed it, and 14 (``quenda_corr``) and 15
(``quenda_corr_l64``) spare cells take the new logic, three spare flip-flops
among them (`Spare cells`_). Only the masks of Metal2 to Metal5 and Via1 to
Via4 change at both levels (``runs/mask_list_1_6.txt``,
``runs/mask_list_2_1.txt``). Sign-off's ``frozen`` check holds the base layers,
placement, pins, pin order, outline and clock tree against the earlier
release's final DEF, the three spare flip-flops, new sinks of the clock trees,
being its only exceptions. The record is ``runs/release_1.6.rst``.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.5 (2.0 for the derivative)
   * - GDS
     - Metal2 to Metal5 and Via1 to Via4 change; every other layer unchanged
   * - LEF
     - Unchanged: same size, pins, pin order and obstructions
   * - Netlist
     - New: the spares connected, three spare flip-flops in the scan chains;
       same ports and chain count
   * - SPEF
     - New for the nets that were routed again (53 and 62)
   * - Liberty
     - New, from the new netlist and SPEF; same ports and arcs
   * - Constraints
     - Unchanged
   * - Spare list
     - The spares in use are marked ``used`` with the release and their role
   * - Taps and grid
     - Unchanged

Firmware sees the change in ``REVISION`` and when it loads a code after a ring
reset while the core runs. A commit with ``SWAP`` that the core has chosen for
an interval whose replay has not started now keeps ``COMMIT_PENDING`` set,
also after a ring reset, until that replay starts. Code words, configuration
writes and commits are refused meanwhile (``REFUSED`` is set), and a code
written once ``COMMIT_PENDING`` reads 0 goes into the loadable buffer. After
a ring reset firmware therefore reads ``STATUS`` until ``COMMIT_PENDING``
reads 0, then loads the code, writes the configuration and commits, with no
stop. An overrun also gives up such a context when it falls on the first
samples after a ``START``, so ``COMMIT_PENDING`` never stays set with the core
stopped.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - ``REVISION``
     - Releases
     - A code loaded after a ring reset while the core runs
   * - 0x06
     - 1.6, 2.1
     - Wait for ``COMMIT_PENDING`` 0 after the reset, then load. No stop is
       needed. A code written while no ``SWAP`` interval waits is accepted at
       once.
   * - 0x05, 0x04
     - 1.5, 2.0, 1.4
     - ``COMMIT_PENDING`` reads 0 after the reset even while an interval
       chosen with ``SWAP`` waits, and a code word written then goes into the
       buffer that interval reads. Firmware stops the core first: write
       ``STOP``, read ``STATUS`` until ``RUNNING`` and ``PROFILE_BUSY`` read
       0, then load the code, commit with ``SWAP``, wait for
       ``COMMIT_PENDING`` 0 and write ``START``.
   * - 0x03 and lower
     - 1.3 and earlier
     - As for 0x04, with the wait that 0x03 needs before ``PROFILE_BUSY`` is
       read (`Release 1.4`_); these releases were not run for this case.

Release 1.5
-----------

Release 1.5 is the layout of run r26, a change in metal and via layers only on
the routed layout of release 1.4 (run r25), for the RTL of commit aed7151. A
commit accepted after a ring reset is now used by the next interval that is
chosen after it, and ``COMMIT_PENDING`` stays set until then, also when the
reset falls between a ``START`` and the first replay of its interval.
``REVISION`` reads 0x05, so ``ID`` reads 0x51430530. Every cell, fill
included, stands where 1.4 placed it, and 2 more of the spare cells take the
new logic (`Spare cells`_). The base layers, Metal1 and Metal5 are 1.4's, and
only the masks of Via1, Metal2, Via2, Metal3, Via3 and Metal4 change
(``runs/mask_list_1_5.txt``, ``make mask-list``). Sign-off's ``frozen`` check
holds 1.4's base layers, placement, pins, pin order, outline and clock tree
against 1.4's final DEF with no exception, since only spare gates are used.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.4
   * - GDS
     - Via1 to Metal4 change; every other layer unchanged
   * - LEF
     - Unchanged: same size, pins, pin order and obstructions
   * - Netlist
     - New: 2 more spare cells connected, one pin of a spare in use moved;
       same ports, same scan chains
   * - SPEF
     - New for the 8 nets that were routed again
   * - Liberty
     - New, from the new netlist and SPEF; same ports and arcs
   * - Constraints
     - Unchanged
   * - Spare list
     - The 21 spares in use are marked ``used`` with their role
   * - Taps and grid
     - Unchanged

Firmware sees the change in ``REVISION`` and after a ring reset while the core
runs. On every release the ring reset clears ``COMMIT_PENDING`` and
``CODE_VALID`` and withdraws a commit that the core has not chosen yet, and the
core keeps running on its context.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - ``REVISION``
     - Releases
     - A commit written after a ring reset while the core runs
   * - 0x05
     - 1.5
     - Used whole by the next interval chosen after it. ``COMMIT_PENDING``
       reads 1 until that interval starts its replay, and no configuration
       write, code write or further commit is accepted until then.
   * - 0x04 to 0x01
     - 1.4 and earlier
     - Lost without a sign when the reset fell between a ``START`` (or an
       interval's choice) and the first replay of that interval: the replay
       clears ``COMMIT_PENDING`` but runs on the commit chosen before the
       reset. Firmware for such a part stops the core after a ring reset
       before it commits again: write ``STOP``, read ``STATUS`` until
       ``RUNNING`` reads 0 (and, on 0x04, ``PROFILE_BUSY`` 0, or the wait
       that 0x03 needs), then load the code, commit with ``SWAP``, wait for
       ``COMMIT_PENDING`` 0 and write ``START``. A core that is not running
       takes the commit at once.

On releases 1.4 and 1.5, whose RTL the bench ran for it, a code word written
after a ring reset, while an interval whose context was chosen with a ``SWAP``
commit before the reset waits for its replay, goes into the code buffer that
this interval reads, and its profile matches no configuration (``tb/pending``,
``commit_at_start_swap``). Earlier releases were not run. Firmware
that resets the ring while the core runs therefore stops the core, as for
parts of 0x04 and lower above, before it loads a code; a commit without
``SWAP`` needs no stop on 0x05.

Release 1.4
-----------

Release 1.4 is the layout of run r25, a change in metal and via layers only on
the routed layout of release 1.3 (run r24), for the RTL of commit a2cc5c4.
``PROFILE_BUSY`` in ``STATUS`` bit 9 is now set from the ``clk`` edge that takes
the last sample of an interval that sends a profile, and ``REVISION`` reads
0x04. Every cell, fill included, stands where 1.3 placed it, and 19 of 1.3's
spare cells take the new logic (`Spare cells`_). The base layers and Metal1
are 1.3's, and only the masks of Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4
and Metal5 change (``runs/mask_list_1_4.txt``, ``make mask-list``). Sign-off's
``frozen`` check holds 1.3's base layers, placement, pins, pin order, outline
and clock tree against 1.3's final DEF, with the spare flip-flop that joins
clk's tree as the one exception.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.3
   * - GDS
     - Via1 to Metal5 change; every other layer unchanged
   * - LEF
     - Unchanged: same size, pins, pin order and obstructions
   * - Netlist
     - New: 19 spare cells connected, the flip-flop ``spare_06_07_flop`` on
       scan chain 6; same ports
   * - SPEF
     - New for the 59 nets that were routed again
   * - Liberty
     - New, from the new netlist and SPEF; same ports and arcs
   * - Constraints
     - Unchanged
   * - Spare list
     - The 19 spares in use are marked ``used`` with their role
   * - Taps and grid
     - Unchanged

Firmware sees the change in ``REVISION`` and in the stop sequence before BIST
or a core reset ("Quenda-CORR interface", Stopping before BIST or a core
reset):

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - ``REVISION``
     - Releases
     - Sequence
   * - 0x04
     - 1.4
     - Write ``STOP``, read ``STATUS`` until one read shows ``RUNNING`` 0 and
       ``PROFILE_BUSY`` 0, then raise ``mbist_en`` or pull ``rst_n`` low.
   * - 0x03
     - 1.2, 1.3
     - Write ``STOP``, wait for ``RUNNING`` 0, wait 460 ``clk`` and then 20
       ``ring_clk`` cycles, read ``STATUS`` until ``PROFILE_BUSY`` reads 0,
       then raise ``mbist_en`` or pull ``rst_n`` low.
   * - 0x02, 0x01
     - 1.1, 1.0
     - No ``PROFILE_BUSY``: bit 9 reads 0, and no status bit shows a profile
       owed.

Release 1.3 is the layout of run r24, a new layout of the RTL of release 1.2
(commit c1b459a). The function and the registers are those of 1.2. The outline,
the pins and their order, the supply taps and the power grid are those of 1.2,
so that the block drops into the SoC in place of 1.2, and sign-off's ``frozen``
check holds them against 1.2's final DEF. Placement, clock trees, scan chains,
repair and routing are new, so every layer changes, the base layers included:
release 1.3 is a full mask set.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.2
   * - GDS
     - New on every layer; same outline and pin shapes
   * - LEF
     - New obstructions and antenna figures; same size, pins and pin order
   * - Liberty, SPEF, netlist
     - New; same ports
   * - Constraints
     - New reference registers of the port budgets (`Clock insertion
       delay`_); same budgets
   * - Spare list
     - New groups and places (`Spare cells`_); no spare is in use
   * - Taps and grid
     - Unchanged

What changed in the layout, and why, is in ``runs/r20_r24_new_layout.rst``: hold
repair adds cells only where a stage's margin is missed, the SRAMs are clocked
before their registers, the scan chains follow the clock leaves, the resets are
distributed by trees for their sinks, and cells are sized down after routing
where setup allows.

Release 1.2 (run r19) added ``PROFILE_BUSY`` in ``STATUS`` bit 9 and set
``REVISION`` to 0x03, in metal and via layers only on spare cells of 1.1.
Release 1.1 (run r18) ended each channel's packet with ``m_axis_tlast``, set
``REVISION`` to 0x02 and added the spare cells, as a functional change on the
routed layout of release 1.0 (run r17) with its placement kept.

Outline and layers
------------------

Outline
~~~~~~~

The block is a rectangle of 2,553.12 um by 1,606.50 um (4.102 mm2) with its
origin at the lower left corner, and it is placed R0. The core is inset by
9.60 um on the west and east sides and by 11.34 um on the north and south
sides. The outline is fixed in the flow's settings, and the tap positions
follow from it.

Keep-out
~~~~~~~~

The southwest corner is kept free for the SoC's process and temperature
monitor. Over a square of 150 um by 150 um from the core's corner, from
(9.60, 11.34) to (159.60, 161.34) um, no cell is placed and no row is made.
Metal1 to Metal4 are obstructed over the box from the die's corner, (0, 0)
to (159.60, 161.34) um, which leaves the monitor's area open to the west and
south edges of the block.

Metal5 and the layers above are not kept out. The block's Metal5 spread straps
and TopMetal1 straps of both rails cross the keep-out, and the router may take
Metal5 signals across it.

Layers
~~~~~~

Signals are routed on Metal2 to Metal5. Over a macro only Metal5 is free for
signals, and Metal5 runs horizontally.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Layer
     - Use in the block
     - Open to the SoC over the block
   * - Metal1
     - Standard-cell rails and cell wiring
     - Keep-out only
   * - Metal2 to Metal4
     - Signals and signal pins, the macros' own layers and their Metal4
       supply pins
     - Keep-out only
   * - Metal5
     - Horizontal signals and supply straps
     - No
   * - TopMetal1
     - Supply straps and the ten supply taps
     - The taps only
   * - TopMetal2
     - Not used
     - Yes, for the SoC grid

Abstract
~~~~~~~~

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``.
Each layer that holds any shape of the block is obstructed over the whole
outline, except at the pins. These are Metal1 to Metal5 and TopMetal1, and
``make handoff`` stops if the abstract obstructs any other set of layers.
TopMetal2 carries no obstruction.

The abstract therefore does not show the keep-out. Its Metal1 to Metal4
obstructions cover the keep-out like the rest of the outline, and the monitor's
placement and routing there must take the keep-out box given above instead.

Pins
----

Every signal pin is 0.20 um wide along its edge and 0.72 um deep, on Metal3 on
the west and east edges and on Metal2 on the south edge. The north edge has
supply taps alone. The scan input and output of each chain stand side by side
on the south edge, in chain order from west to east.

Pins of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~

The tables below are generated from the final DEF by ``make pin-table``, and
``make handoff`` stops if they differ from the layout that it delivers. Each
row gives the port, its direction, its layer, its centre in um from the die's
lower left corner, its extent along and across the edge, and the clock that its
delay is set against.

.. include:: pins.rst

Timing at the boundary
----------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held constant
   * - ``func``
     - ``clk`` 8.333 ns, ``ring_clk`` 40 ns
     - ``test_mode`` 0, ``scan_en`` 0; the ``mbist_en`` synchronizer's output
       is timed as a register, so the entry into the test and the release
       from it are timed at ``clk``
   * - ``mbist``
     - ``clk`` 8.333 ns, ``ring_clk`` 40 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` synchronizer output 1
   * - ``shift``
     - ``clk`` 40 ns, which also clocks the ring registers
     - ``test_mode`` 1

``clk`` and ``ring_clk`` are asynchronous to each other. Every crossing between
them passes through a two-flop synchronizer or is held stable behind one, and
the constraints bound each crossing path to one core period (8.333 ns) with no
hold check. The SoC needs no relation between the two clocks.

Every mode is timed with a setup uncertainty of 0.25 ns, a hold uncertainty of
0.05 ns and an on-chip variation of 5% on cell and net delays, early and late.
Sign-off checks setup and hold at the slow, typical and fast corners.

Port budgets
~~~~~~~~~~~~

Each budget is the share of the period taken outside the block, given as the
largest and smallest input or output delay. Budgets count from the mean clock
arrival at the block's registers. For an input, the largest delay is the latest
time after that clock edge at which the SoC may change the pin, and the
smallest the earliest. For an output, the largest delay is the time that the
SoC needs between the pin and the next edge, and the smallest is its hold
requirement. The same budgets are stated in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 22 22

   * - Ports
     - Dir
     - Clock
     - ``func`` and ``mbist``, max / min (ns)
     - ``shift``, max / min (ns)
   * - ``adc_valid``, ``adc_i[11:0]``, ``adc_q[11:0]``
     - in
     - ``clk``
     - 3.7 / 0.0
     - 10.0 / 0.0
   * - ``m_axis_tready``
     - in
     - ``clk``
     - 4.6 / 0.0
     - 10.0 / 0.0
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser[1:0]``
     - out
     - ``clk``
     - 4.6 / 0.0
     - 10.0 / 0.0
   * - ``mbist_done``, ``mbist_fail``
     - out
     - ``clk``
     - 4.6 / 0.0
     - 10.0 / 0.0
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - 2.083 / 0.0 (25% of the period)
     - 10.0 / 0.0
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - 2.083 / 0.0 (25% of the period)
     - 10.0 / 0.0
   * - ``scan_en``
     - in
     - ``clk``
     - held at 0
     - 10.0 / 0.0
   * - ``test_mode``
     - in
     - static
     - held at 0
     - held at 1
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - 20.0 / 0.0
     - 10.0 / 0.0 on ``clk``
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - 20.0 / 0.0
     - 10.0 / 0.0 on ``clk``
   * - ``rst_n``, ``ring_rst_n``, ``mbist_en``
     - in
     - asynchronous
     - at most 8.333 to the synchronizers, no hold check
     - 10.0 / 0.0 on ``clk``
   * - ``ring_clk``
     - in
     - clock
     - 40 ns clock
     - 10.0 / 0.0 on ``clk``, reaches the clock mux alone

In the ``shift`` mode the tester drives and samples every port on ``clk``, and
a quarter of the 40 ns period each way leaves half of it for the tester and the
package. The scan ports have a quarter of the core period each way in the
functional modes so that the chain ends stay near their pins, although they are
idle there.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The SoC's clock tree balances the clock at its own port registers against the
mean clock arrival at the block's registers. The figures below are from
``clock_arrival.txt`` of the hand-off of run r26, on the delivered SPEF of each
corner, in the ``func`` mode. Each arrival is taken midway between early and
late, and clock gates are left out.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - slow, mean (min to max)
     - typ, mean (min to max)
     - fast, mean (min to max)
   * - ``clk``, 6,387 registers
     - 1.752 ns (0.934 to 1.952)
     - 1.127 ns (0.601 to 1.252)
     - 0.763 ns (0.409 to 0.857)
   * - ``clk``, 40 macro clock pins
     - 1.331 ns (0.934 to 1.501)
     - 0.845 ns (0.601 to 0.951)
     - 0.566 ns (0.409 to 0.634)
   * - ``ring_clk``, 539 registers
     - 1.101 ns (0.969 to 1.166)
     - 0.703 ns (0.621 to 0.746)
     - 0.475 ns (0.421 to 0.508)

The SRAMs are clocked earlier than the registers on purpose, by 0.25 to
0.82 ns at the slow corner (``runs/r20_r24_new_layout.rst``, SRAM clocks), so
the macro clock pins' mean lies 0.42 ns before the registers' there.

The delivered constraints do not refer to the mean itself. For each clock they
count the port budgets from the clock pin of one register of the block, the one
whose arrival lies nearest the mean at all three corners.

Port electrical
~~~~~~~~~~~~~~~

The constraints of every mode take each input as driven by ``sg13g2_buf_4``
(output ``X``), clock ports included, and put a load of 0.020 pF on every input
and output. Every port has a buffer beside its pin.

Asynchronous inputs and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Synchronizer
     - Domain
   * - ``rst_n``
     - Two-flop ``reset_sync``, asserted asynchronously and released
       synchronously
     - ``clk``, and through a ``bit_sync`` into ``ring_clk``
   * - ``ring_rst_n``
     - Two-flop ``reset_sync``, asserted asynchronously and released
       synchronously
     - ``ring_clk``, and through a ``bit_sync`` into ``clk``
   * - ``mbist_en``
     - Two-flop ``bit_sync`` (``u_mbist_sync``)
     - ``clk``

The functional constraints give these ports an input delay of 0 on their own
clock, bound them to one core period (8.333 ns, without clock latency) to the
first synchronizer stage, and remove their hold checks. In test mode the reset
synchronizers are bypassed, and ``rst_n`` and ``ring_rst_n`` drive the
registers directly, so they are timed as ordinary inputs in the ``shift``
mode.

The shortest reset pulses and the first cycles after a release are given in
"Quenda-CORR interface", Resets. A pulse shorter than that resets its own
domain but may be missed by the other one.

Hold margin
~~~~~~~~~~~

The block keeps 0.05 ns of hold slack at sign-off beyond the hold uncertainty
of 0.05 ns, in every mode and corner. The uncertainty is the integrator's, for
the difference between the SoC's clock arrival at the block's ports and the
arrival that the budgets count from. The further 0.05 ns covers the hand-off's
parasitics, the timing models' arcs and the effects that neither sign-off nor
the views time, and its derivation is in the design specification (Budgets,
Hold margin). The flow's routed stages work on the extracted wires of the
layout at the slow and fast corners and repair hold to 0.06 ns, since their
slack lies within 0.003 ns of sign-off's (``runs/r20_r24_new_layout.rst``,
Hold margin).

In run r26 sign-off reads a worst hold slack of +0.061 ns at the fast corner in
every mode, and a worst setup slack of +0.531 ns (``func`` and ``mbist``, slow
corner).

Agreement of the views with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times the delivered netlist with the delivered constraints in
every mode at every corner, once with sign-off's parasitics and once with the
delivered SPEF. It also times the session that wrote each timing model a second
time, after reading the ``func`` constraints as given over the models' copy. It
stops if a slack differs from sign-off's by more than the tolerance, and
``timing.txt`` lists every pair.

.. list-table::
   :header-rows: 1

   * - Views timed
     - Setup tolerance
     - Hold tolerance
   * - Netlist and constraints on sign-off's parasitics
     - 0.005 ns
     - 0.005 ns
   * - Netlist and constraints on the delivered SPEF
     - 0.010 ns
     - 0.010 ns
   * - Timing models' sessions, with the models' constraints
     - none, slack shown for comparison
     - none, slack shown for comparison
   * - Timing models' sessions, with the constraints as given
     - 0.010 ns
     - 0.010 ns

Sign-off and the flow's routed stages extract the layout with OpenROAD's
extractor and the platform's nominal rules, and the delivered SPEF is extracted
the same way. Each corner's file is the nominal extraction with the corner's
capacitance factor in its capacitance unit. In the hand-off of run r26 every
slack on the delivered files lies within 0.003 ns of sign-off's in every mode
and corner. That
difference is the same on sign-off's own parasitics, and comes from the
constraints as written out, in which a reference register stands in for the
mean arrival. A slow SPEF with the typical capacitance reads ``func`` setup
0.175 ns above sign-off's in run r24 (0.024 ns in r19, whose worst path was
another), and ``make handoff-bad`` checks that the tolerance refuses it.

The hand-off of release 1.0 delivered the router's own extraction instead, which
gives a median of 4.8% more capacitance a net. On it setup read up to 0.081 ns
below sign-off's (slow corner) and hold up to 0.009 ns above.

The timing models differ from sign-off for these reasons:

- They are written from the ``func`` constraints alone, so the ``shift`` and
  ``mbist`` modes are not in them.
- Their constraints have no driving cell, since the model would count it into
  every arc, clock ports included. Sign-off drives every input from
  ``sg13g2_buf_4``, and at the SoC the real driver takes its place. In run r26
  the sessions that wrote the models read the worst setup slack 0.003 ns below
  sign-off's at the slow corner, 0.042 ns above at the typical corner and
  0.035 ns above at the fast corner, and the worst hold slack at the fast
  corner 0.008 ns below sign-off's (+0.053 ns against +0.061 ns). With the
  constraints as given, the same sessions read sign-off's slacks to 0.003 ns at
  every corner, so the difference is the driving cells' alone. In run r17, whose worst paths also started at ``m_axis_tready``, the
  driving cell and the slower edge that it gives the port's buffer made up
  0.055 of the 0.061 ns at the typical corner.
- ``test_mode`` and ``scan_en`` are held at 0 in the ``func`` mode, which
  deselects the scan input of every flop and holds ``scan_out[7:0]`` at 0. The
  scan ports, ``scan_en`` and ``test_mode`` have no arcs in the models.
- A Liberty model cannot hold path exceptions. The bounds of one core period
  from ``rst_n``, ``ring_rst_n`` and ``mbist_en``, the bounds between ``clk``
  and ``ring_clk``, and the removed hold checks exist only in the delivered
  constraints. The crossings lie inside the block, but the bounds on the
  asynchronous inputs must be applied at the SoC level from those
  constraints.

Power
-----

Taps
~~~~

The block is fed only at five taps a rail, which the SoC's TopMetal2 grid
reaches from above. Each tap is a 10 um square on TopMetal1 at the die edge,
centred at y = 1,601.50 um on the north edge and at y = 5.00 um on the south
edge.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Centres, x in um
   * - VDD
     - north
     - 429.60, 1,279.60, 2,129.60
   * - VDD
     - south
     - 629.60, 1,929.60
   * - VSS
     - north
     - 404.60, 1,254.60, 2,104.60
   * - VSS
     - south
     - 654.60, 1,904.60

Each tap stands on the end of a TopMetal1 strap of its rail. The sign-off
voltage sources are the centres of these ten taps, so the drop of the SoC grid
down to the taps comes on top of the block's figures below.

Grid
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 12 42

   * - Layer
     - Part
     - Width (um)
     - Direction
     - Placement
   * - Metal1
     - Cell rails
     - 0.44
     - horizontal
     - On every row boundary, VDD and VSS in turn
   * - Metal5
     - Spread straps
     - 2.6
     - horizontal
     - One of each rail every 14 rows (52.92 um), midway between two rails,
       VDD and VSS 26.46 um apart
   * - Metal5
     - Macro straps
     - 4.0
     - horizontal
     - Across the Metal4 supply pins of each macro, six on a 512x32 macro
       and three on a 64x64 macro
   * - TopMetal1
     - Core straps
     - 10.0
     - vertical
     - One of each rail every 50 um, VDD centres at x = 29.60 um plus
       multiples of 50 um and VSS straps midway between them, over the whole
       height of the die

The rails reach the TopMetal1 straps through via stacks of up to four cuts
across, which leave Metal2 to Metal4 free. The spread straps connect to
TopMetal1 alone. The macro straps connect down to the macros' Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and up to TopMetal1. Each rail
takes 20% of TopMetal1. ``grid.txt`` gives the straps as built, with their
counts, pitches and vias, and the connectivity check of each rail.

Power, drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is sized for 1.25 times the power of the peak workload, which is
full-scale noise with a random code, both channels updating every cycle while a
profile drains. The testbench's sustained workload run gives the activity.
Static drop and current density scale with current, so the figures at 1.25
times are scaled from the run at the workload's power. Glitch power is not
counted.

The figures are those of run r26: its sign-off run's static IR analysis at the
workload's power, scaled to 1.25 times, and ``make current-density`` on the
currents of that analysis, both written to ``power.txt`` of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Value (run r26)
     - Limit
   * - Power at the workload
     - 82.40 mW, of which macros 30.95 mW and clock 8.89 mW
     -
   * - Power at 1.25 times the workload
     - 103.01 mW
     -
   * - Static drop at 1.25 times, VDD
     - 8.69 mV, 0.724% of 1.2 V (8.69 mV at cells, 8.00 mV at macros)
     - 2%
   * - Static drop at 1.25 times, VSS
     - 8.86 mV, 0.739% of 1.2 V (8.86 mV at cells, 8.43 mV at macros)
     - 2%

Strap and via current density at 1.25 times, worst segment or via array of each
layer, in percent of the DC limit (limit 70%):

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1 (rails)
     - 24.3%
     - 27.6%
   * - Via1, Via2, Via3
     - 10.0%
     - 10.1%
   * - Metal4
     - 38.1%
     - 63.5% (beside the north tap at x = 404.60 um)
   * - Via4
     - 11.2%
     - 18.6%
   * - Metal5
     - 50.1%
     - 55.2%
   * - TopVia1
     - 17.7%
     - 36.4%
   * - TopMetal1
     - 17.2%
     - 15.8%

The DC limits are those of the technology LEF. ``power.txt`` of the hand-off
gives the drop of each rail at 1.25 times, split into the worst drop at
standard-cell and at macro supply pins, and the worst current density of each
rail.

The flow's own power run of the same layout, on the same parasitics and with
the same workload, gives 71.03 mW. Nearly all of the 11.4 mW between the two is
register clock power. Sign-off's power engine adds the Liberty default
``internal_power`` group of each register's clock pin in every state, on top of
the group whose ``when`` condition holds, while the flow's engine uses the
default only for states that no condition covers. An integrator should budget
the sign-off figure, 82.41 mW, which bounds the other from above. The grid was
judged at 1.25 times that figure and need not be judged again. The comparison
and its runs are in ``runs/power_reconciliation.rst``.

Test
----

Scan
~~~~

``test_mode`` is 0 in functional use and static during a test. With
``test_mode`` at 1 the ring registers are clocked from ``clk`` through the
clock mux, the reset synchronizers are bypassed, and the scan outputs are
enabled. With ``test_mode`` at 0 every ``scan_out`` is 0. ``scan_en`` at 1
shifts the chains and at 0 captures. It also holds every clock gate open during
shift.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, for ``k`` from 0 to 7.
Shift and capture are both timed at 40 ns (25 MHz) on ``clk`` in the ``shift``
mode, with the port budgets above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run r25)
   * - Chains
     - 8: chains 0 to 5 of 863 flops, chains 6 and 7 of 864 (6,906 in all),
       stitched on the clock tree by clock leaf in run r24; the owed flag's
       spare flip-flop joins chain 6 in run r25
   * - Scan shift on the final netlist
     - Zeros, ones and random data through every chain, 5,248 shift cycles
       at 40 ns, passed

Memory BIST
~~~~~~~~~~~

Raising ``mbist_en`` runs a March C- test of all 12 macros through their BIST
ports at the ``clk`` rate, with ``test_mode`` and ``scan_en`` at 0 as the
``mbist`` constraints assume. ``mbist_en`` is asynchronous and is synchronized
inside. While it is high the core is held idle as in a core reset.
``mbist_done`` rises when the test ends and stays high until ``mbist_en``
falls, and ``mbist_fail`` is valid while ``mbist_done`` is high. Lowering
``mbist_en`` releases the core. Raising it cuts a packet that is on its way, so
firmware that must lose none follows the stop sequence of "Quenda-CORR
interface", Stopping before BIST or a core reset, and waits for a ``STATUS``
read with ``RUNNING`` 0 and ``PROFILE_BUSY`` 0 first (`Release 1.4`_). The test leaves every macro cleared, so a code
must be loaded and committed again before the next start. The rules for a
request that ends early and for commands during the test are given in
"Quenda-CORR interface", Memory BIST.

.. list-table::
   :header-rows: 1

   * - Result
     - Where
     - Meaning
   * - ``mbist_done``
     - pin
     - Test ended
   * - ``mbist_fail``
     - pin
     - At least one macro failed
   * - ``BIST_ACTIVE``
     - ``STATUS`` bit 6 (0x0008)
     - The core is held by a test request
   * - ``BIST_DONE``, ``BIST_FAIL``
     - ``STATUS`` bits 7 and 8
     - As on ``mbist_done`` and ``mbist_fail``
   * - ``BIST_FAIL_MAP``
     - 0x0014, bits 11:0
     - One fail bit a macro, kept until the next test starts or a core reset
       clears it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run r26)
   * - Test duration, ``mbist_en`` rising to ``mbist_done`` rising
     - 5,136 ``clk`` cycles
   * - Result on the final netlist
     - ``mbist_fail`` 0, ``BIST_FAIL_MAP`` 0

Spare cells
-----------

The block carries 103 groups of spare cells for later changes in metal only.
Each group holds two inverters (``sg13g2_inv_1``), a two-input NAND
(``sg13g2_nand2_1``) and NOR (``sg13g2_nor2_1``), a multiplexer
(``sg13g2_mux2_1``), an XOR (``sg13g2_xor2_1``), a buffer (``sg13g2_buf_1``) and
a scan flip-flop with reset (``sg13g2_sdfrbpq_1``), named
``spare_<row>_<column>_<kind>``. Every input is tied low through the group's
three tie cells (``spare_<row>_<column>_tie0`` to ``tie2``), the flip-flop's
clock and reset too, the outputs are open, and all of them are marked
``dont_touch``. An unused flip-flop is on no scan chain and no clock tree.

The groups are placed after the first global placement
(``scripts/spare_sites.py``): on a staggered lattice of 220 by 170 um, each
point moved off the macros, their 10 um halo and the south-west keep-out, with
more groups where logic cells would otherwise lie farther than 100 um from
every group, until 90% of them are within it, and two groups within 75 um of
the ring node's centre. Legalization then places each group's cells round its
point. ``scripts/eco_lists.py`` writes the list of spare cells with their
places from the final DEF (``build/flow/final/spare_cells.txt``, generated,
delivered as ``spare_cells.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run r27)
   * - Groups, spare logic cells, tie cells
     - 103, 824, 309
   * - Spare logic cells against the layout's logic cells
     - 2.2% of 37,196
   * - Spare cells in use
     - 33 in 10 groups: 19 of release 1.4 (1 flip-flop, 5 NAND, 2 NOR, 5
       multiplexers, 6 inverters), 2 of release 1.5 (1 multiplexer, 1
       inverter) and 14 of release 1.6 (3 flip-flops, 1 buffer, 1 XOR, 4
       multiplexers, 1 NAND, 2 inverters, and two of 1.4's multiplexers with
       a pin moved); 1.5's inverter ``spare_09_12_inv_a`` drives nothing
       since 1.6; 93 groups untouched
   * - Distance from a logic cell to the middle of the nearest group
     - median 65 um, 91.2% within 100 um, at most 186 um
   * - Groups from the middle of the ring node's cells
     - two within 100 um, at 37 and 39 um

A metal-only change uses a spare by cutting its input from the tie net and
joining it to the nets it needs, and routes again only the nets whose pins
changed, as releases 1.2, 1.4, 1.5 and 1.6 did (``runs/r19_spare_eco.rst``,
``runs/r25_spare_eco.rst``, ``runs/r26_spare_eco.rst``,
``runs/release_1.6.rst``). The spare list names the release that used each
spare. A spare flip-flop takes its clock from the
nearest leaf of its own clock's tree with fewer than eight sinks, since the
library allows eight, whose clock arrival lies within 0.05 ns of its scan
chain neighbours'. Its ``RESET_B`` goes to the reset tree of its
domain, or to a spare inverter whose input stays tied low where the register
has no reset. It joins the scan chain whose hop passes nearest, with ``SCE``
from the nearest scan-enable leaf, and the scan record follows. Every such
change must be timed again at both corners.

Left to the chip
----------------

Fill and DRC
~~~~~~~~~~~~

The GDS holds the standard-cell fillers but no metal fill. The density rules
were not checked on the block, and the SoC must add metal fill over the block
and check density at the chip level.

The block's sign-off runs the kit's whole DRC deck, the extra rules included.
On the GDS of run r26 it found no marker, and the DRC check took 29 minutes
(1,734 s) in the record run of release 1.5 (41 minutes on r25, 46 on r24). The sign-off command leaves the extra rules out of a release run of a
block over 10,000 cells, so for releases 1.1 to 1.5 they count from the whole
run before it, on the same GDS file.

The insides of the SRAM macros are the kit's black boxes and were not checked
by the block's sign-off.

What each view leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Not in it
   * - GDS
     - Metal fill
   * - Abstract
     - Everything inside the outline except the pins. The keep-out is not
       shown, and Metal1 to Metal5 and TopMetal1 are obstructed over the
       whole outline.
   * - Timing models
     - The ``shift`` and ``mbist`` modes, the driving cell, arcs of the scan
       ports, ``scan_en`` and ``test_mode``, and every path exception
   * - Netlist
     - Fill cells, which hold no devices. The macros are instances of the
       kit's cells.
   * - SPEF
     - Resistance corners. Each corner has the nominal resistance of the
       platform's rules, with the via resistance of the technology LEF, and
       only the capacitance is scaled (1.12 slow, 1.0 typical, 0.88 fast)
       through the file's capacitance unit. Drivers with no load, such as
       the accumulators' unused read ports, have no parasitics.
   * - Constraints
     - The library name of the driving cell, which differs by corner, and
       the clock arrival calculation, which is replaced by the reference
       register of each clock

Speed grade quenda_corr_f144
----------------------------

``quenda_corr_f144`` is ``quenda_corr`` at 48 lanes with ``clk`` at 144 MHz
(6.944 ns), a drop-in for ``quenda_corr`` (release 1.7, whose outline, pins
and taps are release 1.6's) in the SoC. Its top module instantiates
``quenda_corr`` with the speed options of the design specification (Speed
grade quenda_corr_f144) as ``u_corr``, so every hierarchical name in its views
carries that prefix. Its layout is new, inside release 1.6's outline.

What stays as release 1.6 has it, so that the SoC's floorplan and TopMetal2
grid do not change: the die (2,553.12 x 1,606.50 um), the keep-out, the
layers, the 137 signal pins with their layer, shape, place and order on each
edge, and the five tap pads of each rail on TopMetal1 at the same places
(``make drop-in`` compares the final DEF with release 1.6's). The register
map, ``ID`` (0x51430630), the ring clock at 25 MHz, scan shift at 25 MHz, the
memory BIST at the core clock, the modes and the absolute port budgets (3.7
ns on the samples, 4.6 ns on the stream, 20 ns on the ring) are those of
release 1.6.

What differs for the SoC:

- ``clk`` runs at 144 MHz in ``func`` and ``mbist``. The samples come every
  sixth cycle, at 24 MS/s.
- The first beat of a profile comes at most 444 cycles after the interval's
  last sample when the samples come every sixth cycle (442 on quenda_corr),
  within the same 460. The stream's
  outputs come from the flops of a register slice at the east pins.
- A sample presented in the cycle that ends at the edge accepting a
  ``START`` is chip 0, where release 1.6 takes the next one; a ``STOP`` that
  reaches the core one cycle after an interval's last sample was presented
  ends the run after that interval. Firmware that starts the samples after it
  has seen ``RUNNING`` sees no difference (interface specification, Speed
  grade quenda_corr_f144).
- The power is higher: 101.15 mW at the workload in the sign-off run of run
  f144-r12, against 82.42 mW of ``quenda_corr`` (release 1.7, as 1.6). Each
  tap carries the current of the table below into the SoC's TopMetal2 grid,
  from the sign-off run's static IR analysis (``make DESIGN=quenda_corr_f144
  tap-currents``); the rails carry 22.7% more than ``quenda_corr``'s in all.
- The hand-off views (``make handoff``) are not yet written for the grade.

.. list-table::
   :header-rows: 1

   * - Tap (pad middle on the die's edge)
     - VDD at the workload / at 1.25 times (mA)
     - VSS at the workload / at 1.25 times (mA)
     - Release 1.6, VDD / VSS at the workload (mA)
   * - North, VDD x 429.60, VSS x 404.60
     - 23.91 / 29.89
     - 17.40 / 21.75
     - 20.60 / 18.92
   * - North, VDD x 1279.60, VSS x 1254.60
     - 16.37 / 20.46
     - 22.46 / 28.08
     - 12.90 / 14.64
   * - North, VDD x 2129.60, VSS x 2104.60
     - 11.81 / 14.76
     - 13.06 / 16.32
     - 8.83 / 10.31
   * - South, VDD x 629.60, VSS x 654.60
     - 19.15 / 23.93
     - 18.38 / 22.98
     - 13.52 / 13.74
   * - South, VDD x 1929.60, VSS x 1904.60
     - 13.06 / 16.32
     - 12.99 / 16.24
     - 12.82 / 11.08

Derivative quenda_corr_l64
--------------------------

``quenda_corr_l64`` is ``quenda_corr`` at 64 lanes, hardened as a block of its
own with its own outline, floorplan, grid and sign-off. Its top module
instantiates ``quenda_corr`` with ``LANES`` 64 as ``u_corr``, so every
hierarchical name in its views carries that prefix. The ports, registers,
clocks, modes, port budgets, hold margin, keep-out, layers and test access are
those of ``quenda_corr`` given above, and this part gives what differs.

The views of the derivative's release 2.2 are written from run l64-r07, release
2.0's layout (run l64-r05, the RTL of commit aed7151 built at commit 2de9f28)
with 15 spare cells connected in metal for the release 1.6 RTL (`Release 1.6
and release 2.1`_, ``runs/release_1.6.rst``) and one more for the release 1.7
RTL (`Release 1.7 and release 2.2`_, ``runs/release_1.7.rst``). The outline,
pins, keep-out, taps, grid, clock trees and placement are 2.0's, so the
figures below that name run l64-r05 hold for 2.2 too, except where those
sections and their records give l64-r06's or l64-r07's (``ID``, slacks,
power, spares). ``make DESIGN=quenda_corr_l64 handoff``
writes the files of the table at the top of these notes, with
``quenda_corr_l64`` in place of ``quenda_corr`` in their names, into
``build/quenda_corr_l64/handoff/`` and reads each one back. The corners are
those of ``quenda_corr``.

Firmware at 64 lanes
~~~~~~~~~~~~~~~~~~~~

Firmware reads ``LANES`` from bits 7:0 of ``ID`` and takes the profile's length
from it. Every register, command and sequence is that of a ``quenda_corr`` part
whose ``REVISION`` reads 0x06 (0x05 on release 2.0), including the rules after
a ring reset of `Release 1.6 and release 2.1`_ and `Release 1.5`_. What differs
is the size of a profile and the time it takes:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quenda_corr`` (run r27)
     - ``quenda_corr_l64`` (run l64-r06)
   * - ``ID``
     - 0x51430630 (0x51430530 on 1.5)
     - 0x51430640 (0x51430540 on 2.0)
   * - Bins in each channel
     - 288
     - 384
   * - Beats in a profile, and the bin that carries ``tlast``
     - 576, bin 287
     - 768, bin 383
   * - Bytes in a channel's packet
     - 2,304
     - 3,072
   * - First beat after the interval's last sample, samples every sixth cycle
     - 442 ``clk`` cycles
     - 458 ``clk`` cycles
   * - ``m_axis_tready`` low before an interval is dropped, shortest
       interval (1,536 cycles)
     - at least 600 cycles
     - at least 600 cycles, about 630

Buffers and DMA descriptors for the stream must hold 768 beats a profile. The
stall budget leaves about 630 cycles at the shortest interval, which keeps the
interface's promise of 600, and a stall of about 700 cycles drops an interval.
The derivation is in the design specification (Derivative quenda_corr_l64,
Stall budget). The 12 macros, the memory BIST and ``BIST_FAIL_MAP`` are those
of ``quenda_corr``, and a test takes 5,136 ``clk`` cycles on both.

Outline, keep-out and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 2,633.76 um by 1,655.64 um (4.361 mm2) with its
origin at the lower left corner, and it is placed R0. The core is
2,614.56 um by 1,632.96 um, inset by 9.60 um on the west and east sides and by
11.34 um on the north and south sides, as for ``quenda_corr``.

The keep-out for the SoC's monitor is the box of ``quenda_corr``. No cell is
placed and no row is made from (9.60, 11.34) to (159.60, 161.34) um, and
Metal1 to Metal4 are obstructed from (0, 0) to (159.60, 161.34) um. On the
final DEF of run l64-r05 the box holds no instance and no Metal1 to Metal4
shape, under a hard placement blockage and the obstructions of those four
layers (the keep-out items of ``scripts/check_floorplan.py``). The Metal5 and
TopMetal1 straps of both rails cross it.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline
and leaves TopMetal2 free, so it does not show the keep-out either. The layers
are used as in `Layers`_.

Pins of quenda_corr_l64
~~~~~~~~~~~~~~~~~~~~~~~

The pins follow the rules of `Pins`_ at places of their own: 27 on the west
edge between y = 1,215.90 and 1,288.14 um, 89 on the east edge between
y = 566.58 and 1,455.30 um, and 21 on the south edge between x = 235.68 and
1,116.96 um, with the scan ports in chain order. The tables below are
generated by ``make DESIGN=quenda_corr_l64 pin-table``, and
``make DESIGN=quenda_corr_l64 handoff`` stops if they differ from the layout
that it delivers.

.. include:: pins_l64.rst

Taps and grid
~~~~~~~~~~~~~

The block is fed at five tap bars a rail. Each bar is 110 um by 6 um on
TopMetal1 along the die edge, centred at y = 1,652.64 um on the north edge and
at y = 3.00 um on the south edge, and it lies across three TopMetal1 straps of
its rail. The taps of ``quenda_corr`` do not apply. No bar stands where a macro
lies under it within 300 um of its edge, so the north bars stand east of the
code and sample pairs and both south bars under the lane array, which draws
the most current.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Bar centres, x in um
   * - VDD
     - north
     - 929.60, 1,479.60, 2,129.60
   * - VDD
     - south
     - 329.60, 829.60
   * - VSS
     - north
     - 1,054.60, 1,604.60, 2,254.60
   * - VSS
     - south
     - 454.60, 954.60

The sign-off voltage sources are the middles of the ten bars. The grid is that
of `Grid`_, with VDD TopMetal1 straps at x = 29.60 um plus multiples of 50 um
and VSS straps midway between them. Within the span of a bar the other rail's
straps stop 2 um short of it. ``grid.txt`` of the hand-off gives the straps as
built and the connectivity check of each rail.

Power of quenda_corr_l64
~~~~~~~~~~~~~~~~~~~~~~~~

The power at the workload is 110.89 mW in run l64-r05's sign-off run (typical
corner, the workload's activity on the final netlist). By unit, from
``runs/power_split_l64_r05.txt`` (``make DESIGN=quenda_corr_l64 power-split``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Share
   * - Lane array
     - 44.08
     - 39.8%
   * - Accumulator memories
     - 39.09
     - 35.3%
   * - Clock network
     - 12.47
     - 11.2%
   * - Sample input and buffer
     - 4.81
     - 4.3%
   * - Replay sequencer
     - 4.13
     - 3.7%
   * - Code store and window
     - 3.16
     - 2.9%
   * - Accumulate loops
     - 1.25
     - 1.1%
   * - Profile drain
     - 1.23
     - 1.1%
   * - Ring node, bridge and registers, memory BIST, clock, reset and test,
       other
     - 0.67
     - 0.6%
   * - Workload
     - 110.89
     - 100%

By class, the macros draw 39.31 mW, the registers 45.14 mW, the clock network
12.47 mW, combinational logic 8.59 mW, timing repair 5.19 mW and hold cells
0.19 mW. The flow's own power run of the same layout (``make DESIGN=quenda_corr_l64
mutant-power``, as built) gives 96.30 mW, with 30.62 mW in the registers. The
14.6 mW between the two is register clock power. Sign-off's power engine adds
the Liberty default ``internal_power`` group of each register's clock pin in
every state, on top of the group whose ``when`` condition holds, while the
flow's engine uses the default only for states that no condition covers
(``runs/power_reconciliation.rst``). An integrator should budget the sign-off
figure, 110.89 mW, which bounds the other from above. The grid was judged at
1.25 times that figure, so it need not be judged again. The grid was designed for 135 mW, 1.25 times the specification's
estimate. 1.25 times the routed workload is 138.61 mW, and the figures below
are taken at that power, from ``power.txt`` of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Value (run l64-r05)
     - Limit
   * - Static drop at 1.25 times, VDD
     - 10.64 mV, 0.886% of 1.2 V (10.64 mV at cells, 7.63 mV at macros)
     - 2%
   * - Static drop at 1.25 times, VSS
     - 11.72 mV, 0.977% of 1.2 V (11.72 mV at cells, 8.14 mV at macros)
     - 2%

Strap and via current density at 1.25 times, worst segment or via array of each
layer, in percent of the DC limit (limit 70%):

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1 (rails)
     - 32.6%
     - 48.0%
   * - Via1, Via2, Via3, Via4
     - 11.6%
     - 10.0%
   * - Metal4
     - 10.7%
     - 7.7%
   * - Metal5
     - 29.7%
     - 28.1%
   * - TopVia1
     - 11.0%
     - 12.5%
   * - TopMetal1
     - 8.3%
     - 9.5%

The worst Metal4 figure is 10.7%, where release 1.3 read 63.5% under its
north-west tap, which stood over the code pair.

Timing of quenda_corr_l64
~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, modes, uncertainties, derating, port budgets and port electrical
figures are those of `Timing at the boundary`_. In run l64-r05 sign-off reads a
worst setup slack of +0.474 ns (``func``, slow corner; +0.552 ns in ``mbist``)
and a worst hold slack of +0.061 ns at the fast corner in every mode.

Clock arrival from ``clock_arrival.txt`` of the hand-off, on the delivered
SPEF of each corner, ``func`` mode, midway between early and late, clock gates
left out:

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - slow, mean (min to max)
     - typ, mean (min to max)
     - fast, mean (min to max)
   * - ``clk``, 7,699 registers
     - 1.885 ns (0.794 to 2.051)
     - 1.249 ns (0.529 to 1.369)
     - 0.878 ns (0.377 to 0.980)
   * - ``clk``, 40 macro clock pins
     - 1.402 ns (0.794 to 1.597)
     - 0.912 ns (0.529 to 1.031)
     - 0.635 ns (0.377 to 0.718)
   * - ``ring_clk``, 539 registers
     - 1.732 ns (1.547 to 1.850)
     - 1.086 ns (0.970 to 1.157)
     - 0.720 ns (0.644 to 0.773)

The SRAMs are clocked before the registers as in ``quenda_corr``, so the macro
clock pins' mean lies 0.48 ns before the registers' at the slow corner.

The delivered constraints of the derivative are written one mode a session.
In one session with all three modes the reference register of the ``shift``
budgets is chosen over the arrivals of every mode, and in run l64-r05 it stood
6 ps from the ``shift`` mean at the slow corner. With ``shift`` alone the
register chosen lies within 1.4 ps of the mean at every corner.

In run l64-r06 (release 2.1) the delivered netlist and constraints give the
slacks of sign-off within 0.005 ns everywhere but one figure: ``mbist`` setup
at the fast corner reads 2.297 ns against sign-off's 2.304 (a path from
``m_axis_tready``), 0.007 ns off. The register whose arrival lies nearest the
mean at all three corners moved when the three spare flip-flops joined the
tree, and at the fast corner it now stands 7 ps from that corner's mean. The
difference is on the pessimistic side and on a path with 2.3 ns of slack;
``timing.txt`` of the hand-off lists every figure.

Test of quenda_corr_l64
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run l64-r05)
   * - Chains
     - 8: chains 0 to 2 and 4 to 6 of 1,027 flops, chains 3 and 7 of 1,028
       (8,218 in all), stitched on the clock tree by clock leaf
   * - Scan shift on the final netlist
     - Zeros, ones and random data through every chain, 6,232 shift cycles
       at 40 ns, passed
   * - Memory BIST on the final netlist
     - ``mbist_done`` after 5,136 ``clk`` cycles, ``mbist_fail`` 0,
       ``BIST_FAIL_MAP`` 0, ``ID`` 0x51430540

A tester's scan patterns for ``quenda_corr`` do not fit the derivative, whose
chains are longer and hold other flops.

Spare cells of quenda_corr_l64
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries 107 groups of spare cells, placed by the rule of
`Spare cells`_. Each group holds the eight cells of a ``quenda_corr`` group,
two inverters (``sg13g2_inv_1``), a NAND (``sg13g2_nand2_1``), a NOR
(``sg13g2_nor2_1``), a multiplexer (``sg13g2_mux2_1``), an XOR
(``sg13g2_xor2_1``), a buffer (``sg13g2_buf_1``) and a scan flip-flop with reset
(``sg13g2_sdfrbpq_1``), with its three tie cells, named
``spare_<row>_<column>_<kind>`` and tied, open and marked ``dont_touch`` in the
same way. Release 2.1 uses 15 of them in 8 groups (3 flip-flops, 1 XOR, 6
multiplexers, 2 NAND, 3 inverters), and 99 groups are untouched
(``runs/release_1.6.rst``). The hand-off delivers each cell with its place in
``spare_cells.txt``, the cells in use marked with their role.

Rows 00 to 08 are the lattice of 220 by 170 um, with each point moved off the
macros, their halo and the keep-out. Row 09 holds the groups added where logic
cells lay farther than 100 um from every group (09_00 to 09_09) and one beside
the ring node (09_10). The middles of the groups in the final DEF of run
l64-r05, rounded to 1 um:

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Row
     - Groups
     - Middles, x and y in um, from column 00 on
   * - 00
     - 6
     - (74, 178), (294, 106), (514, 106), (734, 106), (954, 106), (1118, 110)
   * - 01
     - 12
     - (129, 276), (348, 263), (569, 270), (785, 263), (1010, 270),
       (1230, 272), (1450, 276), (1671, 276), (1913, 240), (2110, 276),
       (2329, 276), (2552, 240)
   * - 02
     - 6
     - (75, 446), (296, 444), (515, 444), (730, 444), (951, 440), (1118, 450)
   * - 03
     - 12
     - (125, 618), (346, 614), (570, 614), (785, 614), (1008, 616),
       (1230, 614), (1451, 616), (1670, 616), (1911, 616), (2109, 616),
       (2329, 616), (2549, 614)
   * - 04
     - 12
     - (75, 786), (296, 786), (513, 784), (729, 786), (953, 786), (1118, 790),
       (1394, 871), (1614, 873), (1795, 866), (2055, 871), (2275, 869),
       (2494, 873)
   * - 05
     - 12
     - (129, 956), (347, 956), (567, 953), (787, 958), (1008, 958),
       (1230, 954), (1449, 956), (1670, 953), (1912, 956), (2110, 954),
       (2328, 954), (2547, 958)
   * - 06
     - 12
     - (75, 1126), (293, 1126), (516, 1130), (736, 1126), (954, 1125),
       (1118, 1130), (1393, 1202), (1614, 1202), (1835, 1202), (2055, 1202),
       (2276, 1202), (2496, 1202)
   * - 07
     - 12
     - (130, 1298), (348, 1295), (569, 1297), (741, 1312), (1009, 1297),
       (1227, 1297), (1450, 1295), (1670, 1297), (1890, 1297), (2110, 1297),
       (2328, 1297), (2548, 1295)
   * - 08
     - 12
     - (76, 1476), (295, 1482), (515, 1482), (733, 1482), (955, 1469),
       (1173, 1467), (1394, 1469), (1614, 1469), (1835, 1467), (2056, 1469),
       (2276, 1467), (2495, 1467)
   * - 09
     - 11
     - (664, 442), (653, 794), (934, 1571), (414, 713), (433, 442),
       (858, 612), (214, 435), (214, 764), (875, 911), (882, 427),
       (602, 1242)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run l64-r05)
   * - Groups, spare logic cells, tie cells
     - 107, 856, 321
   * - Spare logic cells against the layout's logic cells
     - 1.9% of 46,145
   * - Distance from a logic cell to the middle of the nearest group
     - median 67 um, 90.1% within 100 um, at most 145 um
   * - Groups from the middle of the ring node's cells
     - two within 100 um, at 37 and 55 um

Views of quenda_corr_l64 and their read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off of run l64-r05 was written from the record run's final DEF, GDS,
floorplan tap list, spare list and sign-off folder, named on the command line
of ``make DESIGN=quenda_corr_l64 handoff`` (``HANDOFF_DEF``, ``HANDOFF_GDS``,
``HANDOFF_TAPS``, ``HANDOFF_SPARES``, ``HANDOFF_SIGNOFF_DIR``), and read back:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Read back
   * - GDS
     - One top cell, ``quenda_corr_l64``, over 2,633.76 by 1,655.64 um, the
       abstract's outline
   * - LEF
     - 137 signal pins, 10 supply pins exactly on the tap bars, obstructions
       on Metal1 to Metal5 and TopMetal1
   * - Timing models
     - 137 pins each, the abstract's; clock to output up to 4.348 ns slow,
       2.682 ns typical and 1.736 ns fast
   * - Netlist, SPEF, constraints
     - 49,567 cells without fill, as in the layout; every loaded net
       annotated at each corner; each mode's file with SDC commands alone
       and no path, and its clocks
   * - Spare list
     - All 1,177 cells in the netlist as the same cells
   * - Pin table
     - ``doc/pins_l64.rst`` equal to the table generated from the DEF
   * - Grid
     - VDD and VSS each connected
   * - ``power.txt``
     - From the sign-off IR run at 110.89 mW (111.00 mW in the IR run) and
       18 current density figures, each passing

Every slack of the delivered netlist and constraints lies within the
tolerances of `Agreement of the views with sign-off`_. The largest differences
are +0.004 ns (``shift`` setup, slow) and -0.005 ns (``mbist`` setup, fast) on
sign-off's parasitics and on the delivered SPEF alike, and every hold slack
equals sign-off's to 0.001 ns. The sessions that wrote the timing models read
setup 0.075, 0.058 and 0.034 ns above sign-off's at the slow, typical and fast
corners without the driving cells, and sign-off's slacks to 0.001 ns with the
constraints as given. The fast model's session reads hold +0.061 ns, which is
sign-off's, and each model was written with its own corner's libraries alone,
so the fast model carries the fast clock-to-output and hides no hold miss at
the SoC. A copy of the slow model in place of the fast one is refused by the
read-back. ``make DESIGN=quenda_corr_l64 handoff-bad`` refused each of its
planted faults on these views: constraints that source a helper, a pin on
another layer in the pin table, an IR run without VSS, a sign-off hold slack
20 ps away, and a slow SPEF with the typical capacitance (``func`` setup
0.101 ns above sign-off's).
