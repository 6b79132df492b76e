Quenda-CORR design specification
================================

Quenda-CORR is the PMCW range correlator of one receive channel of the radar
SoC. It takes one complex ADC sample every sixth core cycle, correlates the
samples against a binary transmit code of up to 4,096 chips in ``6*LANES``
range bins (288 at the chosen ``LANES`` of 48), accumulates each bin for two virtual transmit channels over up to 64 code
repetitions, and sends every finished zero-Doppler profile on a 64-bit
AXI4-Stream. The block ``quenda_corr`` is hardened flat in IHP SG13G2 at
120 MHz with 12 SRAM macros and about 39,900 placed standard cells. The
48-lane RTL that the lane trial chose (run record ``r00``) gives 31,634 cells
after synthesis at its freeze (run r15), and the clock tree, repair buffers and
tie cells bring that to about 39,900 placed. The plan's estimate of 31,000
placed cells counted logic alone. The same design at 64 lanes is hardened as
a block of its own, ``quenda_corr_l64`` (`Derivative quenda_corr_l64`_).

The ports, the registers, the profile arithmetic and the stream format are
specified in "Quenda-CORR interface", and the reference model
(``model/quenda_corr_model.py``) computes that arithmetic bit for bit. This
document describes how the block is built.

Data flow
---------

A segment is 64 consecutive samples, whatever the lane count. Samples are
written into one of two sample buffers while the other buffer, which holds the
previous segment, is replayed six times, once for each group of ``LANES`` bins.
Lane ``j`` of group ``g`` holds bin ``g*LANES + j``. During a replay each lane
adds or subtracts each of the 64 samples according to its own code chip, so at
the end of the replay every lane holds the partial sum of its bin over the
segment. The partial sums move into the shadow chain in one cycle, the lanes
restart on the next group, and the shadow chain shifts one bin per cycle into
the four accumulate loops while the next replay runs.

Six replays of 64 cycles take exactly the 384 cycles in which the next segment
arrives at one sample every six cycles. The replay engine therefore runs back
to back with no idle cycle, and any bubble between replays makes it fall behind
the input.

At replay step ``k`` of segment ``s`` and group ``g``, lane ``j`` needs chip
``e + k - j`` (modulo ``L``), where ``e = (64*s - OFFSET - g*LANES) mod L`` is
the group's base chip. The lanes therefore see a window of ``LANES`` chips that
moves by one chip each cycle. With ``W = e div 64`` and ``m = e mod 64``, the
window is preloaded from code words ``W-1`` and ``W`` through a funnel shifter.
The feed register holds words ``W`` and ``W+1`` and supplies chips ``e+1``
onwards, starting at bit ``m+1`` of word ``W``. Word indices wrap modulo
``L/64``. A group needs three code reads, and the window of the next group is
prepared during the current one, so a group change costs no cycle.

Each accumulate loop serves one channel and one half (I or Q). For each bin it
reads the active accumulator buffer through port A, registers the read data,
adds the partial sum with the sign of the channel, and writes the sum through
port B in the next cycle. The first segment of an interval writes the signed
partial sum without reading, so no clearing pass is needed. After ``M``
repetitions the buffer is frozen and drained, and the other buffer takes the
next interval. The drain reads the frozen buffer through port A and feeds a
skid buffer on the stream. It starts only after the last bin of the interval
has been written.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - ``sample_input``
     - Input register, segment write address, sample buffer selection,
       overrun detection
   * - ``sample_buffer``
     - Two 64x64 single-port SRAMs, one 24-bit sample a word
   * - ``replay_sequencer``
     - Segment, group, step, repetition and interval counters, first-write
       flags, context selection and buffer swaps
   * - ``code_store``
     - Two 64x64 single-port SRAMs for the code, written from the ring and
       swapped by a commit with ``SWAP``
   * - ``code_window``
     - Funnel shifter, preload and feed registers, window of ``LANES`` chips
   * - ``lane_array``, ``correlator_lane``
     - ``LANES`` lanes, each with signed I and Q sums and a shadow stage
   * - ``accumulate_loop``
     - Registered read, channel sign, 30-bit add and write for one channel
       and one half
   * - ``accumulator_memories``
     - Eight two-port 512x32 SRAMs
   * - ``profile_drain``
     - Frozen-buffer reads, AXI4-Stream skid buffer, ``tuser`` and ``tlast``,
       and the owed flag and drain state that ``STATUS`` shows as
       ``PROFILE_BUSY``
   * - ``ring_node``
     - Frame forwarding and decoding on ``ring_clk``
   * - ``ring_registers``
     - Configuration and status registers on ``ring_clk``
   * - ``ring_bridge``
     - Four-phase handshakes between ``ring_clk`` and ``clk`` for commands,
       commits, code words and status
   * - ``memory_bist``
     - March C- test of all 12 macros through their BIST ports
   * - Wrappers
     - ``sram_1p_64x64``, ``sram_2p_512x32``, ``clock_gate``, ``clock_mux``,
       ``reset_sync``, ``bit_sync``

The lane count is the parameter ``LANES``, planned at 64 and set after the
first synthesis, between 48 and 64, to the value whose placed cell count comes
nearest 31,000. The trial synthesis gave 37,778 cells at 64 lanes, which placed
as 44,917, and 30,973 cells at 48 lanes. Every lane count of the range places
above 31,000, so ``LANES`` is 48 (run record ``r00``). A profile then has
``6*LANES`` = 288 bins in each channel and the window is 48 chips wide.
Segments stay at 64 samples, replays at 64 cycles and the macros at their
sizes, and the shadow chain has 64 cycles for 48 bins.

Arithmetic and word widths
--------------------------

Samples are 12-bit two's complement, from -2,048 to +2,047. A lane adds or
subtracts 64 of them, so a partial sum lies between -131,072 and +131,072.
The upper end is reached when all 64 samples are -2,048 and every chip negates
them. It is 2^17 and does not fit 18 bits, so the lane sums and the shadow
chain are 19 bits wide.

A bin sums at most ``L/64 * M = 64 * 64 = 4,096`` signed partial sums, so its
magnitude is at most 4,096 times 2^17, which is 2^29. A 30-bit two's-complement
accumulator holds every reachable value except +2^29. That value needs every
sample at -2,048 and every chip and sign negating it for all 4,096 segments
(``L`` = 4,096, ``M`` = 64). It wraps to -2^29, and the model wraps in the same
way because the interface takes the sum modulo 2^30. Each half is stored in
the low 30 bits of a 32-bit accumulator word.

The range of a bin is ``r = OFFSET + b``, at most 4,095 + 383 = 4,478, so it
needs 13 bits. The repetition that sets the sign of a partial sum is
``h(b, k, s)`` of the interface, the repetition that sent the chip under the
middle of the segment. Because ``OFFSET`` may exceed ``L``, the term
``floor((64*s + 32 - r) / L)`` reaches -70 at ``L`` = 64, and the loops reduce
``k`` plus that term modulo ``M``.

Taking the sign at the middle of the segment leaves at most 32 chips of a
segment with the sign of the neighbouring repetition. With one constant and
one alternating sign row and an even ``M``, a target gives nothing in the
other channel at its own bin, and the alternating channel loses ``2w/L`` of
its gain, where ``w`` (at most 32) is the number of chips past the middle that
came from the other repetition. At ``L`` = 512 a target at bin 100 keeps 456 of
512 chips a repetition, and a target at bin 256 keeps all of them.

Memories
--------

Every macro is behind its wrapper, with ``*_DLY`` tied to 1 and unused data
bits masked.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 26

   * - Instances
     - Macro
     - Words x bits
     - Use
   * - ``u_code_mem0``, ``u_code_mem1``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 64 x 64
     - Code, 64 chips a word, one active and one loadable
   * - ``u_sample_mem0``, ``u_sample_mem1``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 64 x 64
     - Segment being written and segment being replayed
   * - ``u_acc_c0_b0_i``, ``u_acc_c0_b0_q``, ``u_acc_c0_b1_i``,
       ``u_acc_c0_b1_q``, ``u_acc_c1_b0_i``, ``u_acc_c1_b0_q``,
       ``u_acc_c1_b1_i``, ``u_acc_c1_b1_q``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 32
     - Channel, buffer and half, bins 0 to 383 of 512 words

.. list-table::
   :header-rows: 1

   * - Macro
     - Width x height (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650
     - 8
     - 1,205,201
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 50,489
     - 4
     - 201,957
   * - All macros
     -
     -
     - 12
     - 1,407,158

The macros take 1.407 mm2. At the slow corner the 512x32 read takes 6.6 ns and
the 64x64 read 5.2 ns, so every read is captured in a register placed beside
the output pins of its macro with nothing else on that path. The data hold
time of the macros is about 1 ns at the slow corner, so one or two delay cells
are expected on every write path into them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 8.333 ns (120 MHz)
     - Core, memories and BIST
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns (25 MHz)
     - Register ring, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk``
     - Asynchronous
     - Two-flop ``reset_sync`` on ``clk``
   * - ``ring_rst_n``
     - ``ring_clk``
     - Asynchronous
     - Two-flop ``reset_sync`` on ``ring_clk``

Each reset is also synchronized into the other domain, in its assertion and
its release. There it clears that domain's half of every crossing
synchronously, so no flop that feeds running logic in one domain is cleared
asynchronously by the reset of the other. Commands, commits, code words and
status snapshots cross on four-phase handshakes through ``bit_sync``, and the
holding registers of a crossing have no reset. What each reset does at the ports and registers is given in the
interface specification.

In test mode the reset synchronizers are bypassed and the ring registers are
clocked from ``clk`` through ``clock_mux``, so scan sees a single clock.
``mbist_en`` is synchronized into ``clk``, and the core is held idle as in a
core reset for the whole test. The functional and BIST enables of every macro
are held low in the cycle before and after each ``BIST_EN`` change, and the
wrappers assert that rule in simulation.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 8.333 ns, ``ring_clk`` 40 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``clk`` 40 ns, ring domain through ``clock_mux``
     - ``test_mode`` 1
   * - ``mbist``
     - ``clk`` 8.333 ns, ``ring_clk`` 40 ns
     - ``test_mode`` 0, ``scan_en`` 0, the memory test's request 1 behind its
       synchronizer (``u_mbist_sync.stage_2``)

``func`` leaves the memory test's request free, so the paths from its
synchronizer's output flop (``core_hold`` and the synchronous clears of the
core's units, ``mbist_active`` into the ring bridge and the stream slice) are
timed at the core clock there: the entry into the test and the release from it
with the core running, as the integration notes allow. ``mbist`` holds the
request at 1 behind the synchronizer, so the path from ``mbist_en`` into it
stays timed in both modes. ``make request-timing`` reports the worst setup and
hold of the paths from that flop at both corners on the final layout.

The ``shift`` mode holds only ``test_mode`` and leaves ``scan_en`` free, so the
shift paths and the capture paths are both timed at 40 ns. This includes the
capture paths between the ring and core domains, which run on one clock in test
mode. Hold is checked in every mode at the slow and the fast corner.

Clock gating uses ``clock_gate`` around ``sg13g2_slgcp_1`` with ``scan_en`` on
its test enable. The lanes, the shadow chain, the window, each accumulate loop,
the drain and the ring registers have their own enables.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle with a width-to-height ratio of 1.6. It is computed
at RTL freeze from the standard-cell area after scan insertion ``A_cells`` and
the macro area ``A_macros`` so that the starting utilization is 52% over the
core area less the 150 x 150 um keep-out:

.. code-block:: text

   (A_cells + A_macros) / (W*H - 150*150) = 0.52,   W = 1.6*H

   H = sqrt(((A_cells + A_macros) / 0.52 + 22,500) / 1.6)

``W`` and ``H`` are the width and height of the core area. With the plan's
estimate of 0.65 mm2 of cells the formula gives about 2,523 um by 1,577 um.

The RTL at 48 lanes (run r15) gives 668,169 um2 of standard cells after scan
insertion and 1,407,158 um2 of macros, 2,075,327 um2 in all. The formula then
gives a core of 2,533.92 um by 1,583.82 um, snapped to the placement sites, and
with core margins of 9.60 um on the sides and 11.34 um at the top and bottom
the die is 2,553.12 um by 1,606.50 um (4.102 mm2). The tap positions are fixed
with it:

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Tap centres, x in um
   * - VDD
     - north
     - 429.6, 1,279.6, 2,129.6
   * - VDD
     - south
     - 629.6, 1,929.6
   * - VSS
     - north
     - 404.6, 1,254.6, 2,104.6
   * - VSS
     - south
     - 654.6, 1,904.6

Each tap is a 10 um square on TopMetal1 at the die edge. The southwest corner holds the keep-out for the SoC's process and
temperature monitor, with no cells and no Metal1 to Metal4.

Regions
~~~~~~~

Data flows from west to east. Over a macro only Metal5 is free for signals, and
Metal5 runs horizontally, so a macro row blocks north-south routing and is
crossed only from west to east. The macros are therefore placed in facing
pairs, the upper macro R0 with its pins down and the lower macro MX with its
pins up, around a channel that holds the logic of that pair. The plan's
channel of about 50 um is 109 um in the layout (106 um rounded up to whole
rows): everything that a pair's pins
exchange with the rest of the block leaves the channel at its ends, and at
66 um the north accumulator channel ran out of horizontal tracks where its
wires turn into the gap between the columns (run r17).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Region
     - Contents
   * - East, two columns by two rows
     - Accumulator pairs (buffers 0 and 1 of one channel and half). I halves
       in the west column, Q halves in the east column, channel 0 in the north
       row and channel 1 in the south row, each with its accumulate loop in
       its channel
   * - East edge, between the rows
     - Drain and AXI4-Stream output registers
   * - Northeast, above the accumulators
     - Ring node, ring registers and bridge
   * - Northwest
     - Sample buffer pair and code memory pair, with the input register at
       the west end of the sample channel
   * - Corridor east of the northwest pairs
     - Funnel shifter and window preload
   * - West, south of the pairs and north of the keep-out
     - Lane array, with the shadow chain leaving on its east side toward the
       accumulator channels

The two accumulator columns take 1,371 um of the width, which leaves about
1,150 um for the west regions at the estimated outline. The two northwest
pairs stack to about 360 um. The lane dumps reach the east column's channels
through the west column's channels or over its macros on Metal5, and the drain
of the I halves reaches the east edge in the same way. Metal5 over the macros
is shared between grid straps and these signal channels, and the share is set
in the power grid script.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Edge
     - Ports
     - Pins
   * - West, north of the keep-out
     - ``adc_valid``, ``adc_i[11:0]``, ``adc_q[11:0]``, ``clk``, ``rst_n``
     - 27
   * - East
     - ``m_axis_*``, ``ring_in_*``, ``ring_out_*``, ``ring_clk``,
       ``ring_rst_n``
     - 89
   * - South, east of the keep-out
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 21
   * - North
     - Supply taps only
     - 0

Every port has a buffer beside its pin.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - Standard-cell rails and signals
   * - Metal2 to Metal4
     - Signals, blocked over the macros and in the keep-out
   * - Metal5
     - Horizontal signals and grid straps, shared over the macros
   * - TopMetal1
     - Grid straps and the supply pins
   * - TopMetal2
     - Not used (the SoC grid)

Power
-----

The SoC's TopMetal2 grid feeds each rail (VDD and VSS) at five taps, three
along the north edge and two along the south edge. The supply pins of the block
are those five tap pads a rail on TopMetal1, and the sign-off voltage sources
are the same ten points. The grid uses the Metal1 rails, Metal5 straps that
also cross the Metal4 supply pins of the macros, and TopMetal1 straps that
spread the current sideways from the taps. Nothing of the block uses TopMetal2.

The grid is sized for 1.25 times the power of the peak workload, which is
full-scale noise with a random code, both channels updating every cycle while
a profile drains. The testbench's sustained run provides that workload's
activity. Static drop and current density both scale with current, so the
limits are checked at the workload's own power:

.. list-table::
   :header-rows: 1

   * - Limit
     - At 1.25 times peak power
     - At peak power
   * - Static IR drop, each rail
     - 2% of the supply
     - 1.6%
   * - Strap and via current density
     - 70% of the DC limit of the technology LEF
     - 56%

The peak power is estimated at about 100 mW, and with 10% TopMetal1 and Metal5
coverage a rail the static drop at 1.25 times that power is estimated at about
12 mV against 24 mV, which is 2% of 1.2 V (estimates).

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register on ``clk``
     - 8.333 ns less 0.25 ns setup uncertainty, 8.083 ns, with 5% OCV at the
       slow corner (1.08 V, 125 C)
   * - Hold, every mode
     - 0.05 ns uncertainty, slow and fast corner
   * - ``adc_*`` inputs
     - 3.7 ns input delay on ``clk``
   * - ``m_axis_*``
     - 4.6 ns output delay, and 4.6 ns input delay on ``m_axis_tready``, on
       ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 20 ns on ``ring_clk``
   * - Scan shift and capture
     - 40 ns period in the ``shift`` mode
   * - Lane
     - Sample broadcast to every lane and a 19-bit add in one cycle
   * - Accumulate loop
     - Registered read data, sign, 30-bit add across about 680 um of macro
       width, write setup

Port budgets count from the mean clock arrival at the registers.

Hold margin
~~~~~~~~~~~

The 0.05 ns hold uncertainty belongs to the integrator: it covers the
difference between the clock arrival that the SoC's tree gives the block's
``clk`` and ``ring_clk`` ports and the arrival that the port budgets assume.
The block keeps a further 0.05 ns of hold slack at sign-off in every mode and
corner, for the errors that the integrator's timing adds on top of it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Source
     - Allowance
   * - The hand-off's parasitics against sign-off's, on the same netlist and
       constraints (integration notes, Timing at the boundary)
     - 0.015 ns
   * - The timing models' arcs against the timing of the netlist that they
       stand for at the top
     - 0.020 ns
   * - Crosstalk and the supply drop, which neither sign-off nor the views
       time
     - 0.015 ns
   * - Total
     - 0.05 ns

The flow's routed stages work on the extracted parasitics of each corner, whose
hold slack lay within 0.003 ns of sign-off's in runs r21 to r24, so they repair
hold to 0.06 ns.

SRAM read capture
~~~~~~~~~~~~~~~~~

The slowest register path is the 512x32 read into its capture register.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Clock period
     - 8.333
   * - Read, slow corner
     - -6.6
   * - OCV, 5% of the read and of the clock branches below their common
       point (about 1.5 ns each way, estimate)
     - -0.48
   * - Capture flop setup
     - -0.29
   * - Setup uncertainty
     - -0.25
   * - Left for wire and skew
     - 0.71

About 0.7 ns is left, and a slow clock edge at the macro lengthens the read.
The capture registers are therefore placed beside the output pins, and the
clock slew at the SRAM clock pins is held to about 0.2 ns.

Latency
~~~~~~~

The interface allows 460 cycles from an interval's last sample to the first
beat of its profile when the samples come every sixth cycle; samples that come
early delay the first beat by the cycles they gain, since the replays run back
to back. Cycles are counted from the ``clk`` edge that takes the
last sample into the input register to the edge that takes the first beat,
which is how the testbench counts them.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Running total
   * - Last write into the sample buffer, first read of the replay requested
     - 1
     - 1
   * - Six replays
     - 384
     - 385
   * - Read capture, broadcast and lane add of the last step
     - 3
     - 388
   * - Shadow load and 47 shifts
     - 48
     - 436
   * - Registered read, add and write of the last bin
     - 2
     - 438
   * - Drain read, read capture and output register
     - 3
     - 441
   * - First beat taken
     - 1
     - 442

The last bin is written 438 cycles after the last sample, and the first beat
is taken at 442, 18 cycles inside the limit. The shadow chain term is
``LANES`` cycles, because the chain carries one bin a cycle and stops after
the last lane. The testbench measures the latency at
the ports, up to the first beat, which bounds the latency to the last bin
written because the drain starts only after that write.

Context and commit timing
-------------------------

Every segment carries a context through the replay, the shadow chain and the
accumulate loops: its interval and repetition, the code buffer, ``L``, ``M``,
``OFFSET``, both sign rows, the first-write and last-segment flags and the
accumulator buffer. Each stage uses the context of the segment it works on.
The tail of one interval and the head of the next overlap by about 450 cycles
and never share a setting.

The context of an interval is chosen once, at the start of the last group of
the replay of the previous segment, and the context of a run's first interval
when the ``START`` reaches the core (once the stopped run's last segment has
started its replay, if it still waits). The first is 64 cycles before the replay of the
interval's first segment starts, and before any code read for the window of
its group 0, which is prepared during that last group. A commit that reaches
the core before that cycle is used by the interval, and a later commit waits
for the next one. The accumulator buffer is chosen at the same moment: a buffer
that neither accumulates nor drains, and the interval is dropped if there is
none. The core takes the
commit and clears ``COMMIT_PENDING`` when the interval starts its replay. By
then the old code buffer has been read for the last time (its last window is
prepared during group 4 of the previous segment), so it can be opened to code
writes.

Release 1.5 changes how the core side of the commit handshake is raised. The
reason is the testbench run ``commit_at_start_kept`` of release 1.4, which
failed on every seed at both levels: a ring reset between a ``START``'s choice
and its interval's first replay withdrew the chosen commit, the firmware
committed again, and the replay's start acknowledged the new commit while the
core applied the staged one. The new commit was lost and ``COMMIT_PENDING``
read 0. The core now acknowledges a commit at an interval start only while
``commit_used`` is set, that is while the commit offered is the one the
interval chose. ``commit_used`` falls in the cycle after ``commit_valid`` is
low, and a ring reset holds ``commit_valid`` low for at least one ``clk``
cycle, so a commit offered after the reset is never confused with the one
chosen before it. It stays offered, and the next interval's choice takes it.

Release 1.6 keeps ``COMMIT_PENDING`` set from the core's side while an
interval chosen with a ``SWAP`` commit waits for its replay. The reason is the
testbench run ``commit_at_start_swap`` of release 1.5, which failed on seeds 1
to 8 at both levels: a ring reset cleared ``COMMIT_PENDING``, the firmware
loaded a code, and the words went into the buffer that the waiting interval
was chosen to read (the one that is not ``applied_buffer``), so its profile
matched no whole configuration. Only the core knows that such an interval
waits, and a ring reset clears every ring-side record of the commit, so the
state lives in ``clk``: ``replay_sequencer`` registers ``swap_waiting``, set
while ``next_valid`` holds a context whose code buffer differs from
``applied_buffer``. That is true from the choice of a ``SWAP`` commit until
the replay starts (which copies the context's buffer into
``applied_buffer``), an overrun discards the context, or a core reset or BIST
clears it (``clear`` drops ``next_valid``); a ring reset does not touch it.
The flag follows that state one ``clk`` cycle late. Its set needs no earlier
edge, since the ring side's own handshake still shows the commit pending at
the choice unless a ring reset cleared it, and a code word sent after that
reset needs a whole frame (ten ``ring_clk`` cycles) before it is offered. Its
clear is late by a cycle, which only refuses a word longer. The ring bridge
synchronizes the flag with a two-flop ``bit_sync`` and ORs it into
``commit_pending``, which already refuses code, configuration and commit
writes and is ``STATUS`` bit 2. A code word with no such interval waiting is
written into the loadable buffer as before.

The same release discards a chosen context at every overrun that gives up its
interval. The reason is the review row R6-1 and its run ``swap_overrun``,
which failed on seeds 1 to 8 at both levels with the flag above: a ``START``
while the stopped run's last segment still replayed chose its first interval
at once, that interval's first sample overran the buffer being replayed, and
``overrun_discard_waiting`` was low because no segment of the interval had
been taken. The chosen context stayed with the core stopped, so
``COMMIT_PENDING`` stayed set, and after a ring reset ``START`` (no
``CODE_VALID``), ``COMMIT`` and code writes were all refused until a core
reset. Release 1.5 instead took the new code into the buffer that the stale
context reads. ``discard_next`` now also holds at an overrun while
``next_valid`` holds a context with ``first`` set, which can only be the
context of the interval being sampled; the commit it used stays offered for
the next choice.

No context is chosen in a cycle of ``discard_next``: neither a new interval's
(``choose``) nor the next segment of the interval being given up
(``continue_interval``), which would otherwise load that continuation as the
waiting context when the overrun meets the start of the last group of its
replay. The replay then ends (``abandon``) with nothing waiting, so a core
stopped by the overrun takes a commit at once (``idle_take``) and the next
``START`` counts from chip 0 of a new interval.

.. list-table::
   :header-rows: 1

   * - Signal
     - Crossing
     - At a ring reset
     - At a core reset
   * - ``swap_waiting`` (``clk``), new
     - Level, two-flop ``bit_sync`` ``u_swap_waiting_sync`` into
       ``ring_clk``, ORed into ``commit_pending``
     - The flag keeps its value. The ``bit_sync`` stages are reset to 0 by
       ``ring_rst_n`` and show the flag again at the second ``ring_clk`` edge
       after the ring side leaves reset, the fourth after ``ring_rst_n``
       rises. The ring node serves no frame before that edge, and a write in
       the first frame acts ten cycles later, so no write is judged against
       the reset value.
     - The flag is reset to 0 with ``rst_n``, and the ring side refuses
       every code and commit write while ``CORE_IN_RESET`` is set, which its
       own ``bit_sync`` of the core reset raises as fast as this one falls.
   * - ``code_request_ring``, ``code_acknowledge``, unchanged
     - Four-phase handshake, a two-flop ``bit_sync`` each way
     - Unchanged: no code word is sent while ``COMMIT_PENDING`` is set, so
       the handshake never carries a word into the buffer that a waiting
       interval reads.
     - Unchanged.

``COMMIT_PENDING`` cleared by the flag does not wait for a status copy, as
the handshake's clear does (``commit_settle``), so after a ring reset
``ACTIVE_BUFFER`` can read the old buffer for up to 20 ``ring_clk`` cycles
after ``COMMIT_PENDING`` has cleared. Code words go to the buffer that the
core has not applied when they arrive, so no word is misplaced by that.

.. list-table::
   :header-rows: 1

   * - Signal
     - Crossing
     - At a ring reset
   * - ``commit_request_ring`` (``ring_clk``), unchanged
     - Four-phase request, two-flop ``bit_sync`` into ``clk``
       (``commit_valid`` follows it)
     - Cleared asynchronously on the ring side. The core side sees the
       reset through its own ``bit_sync`` and clears ``commit_valid`` and
       ``commit_acknowledge`` synchronously.
   * - ``commit_acknowledge`` (``clk``), now raised by the gated take
     - Four-phase acknowledge, two-flop ``bit_sync`` into ``ring_clk``
     - Cleared synchronously in ``clk`` while the ring reset is seen, and
       its ``bit_sync`` stages are reset by ``ring_rst_n``. The gated take
       is ``clk`` logic alone (``commit_taken`` and ``commit_used``), so no
       new signal crosses.
   * - ``commit_code_length`` to ``commit_swap_core`` (``ring_clk``),
       unchanged
     - Held in ``ring_clk`` from the request to its acknowledge, read in
       ``clk`` only while ``commit_valid`` is set
     - Not reset. A new commit reloads them before its request rises, and
       the core copies a chosen commit into its staging registers at the
       choice, so a reload after the reset never reaches a chosen interval.

The sign of each bin and segment is taken at the repetition that sent the chip
under the middle of the segment, ``h(b, k, s)`` of the interface. The
accumulate loops compute ``h`` from the repetition ``k`` and segment ``s`` in
the context and the range of the bin.

Status copy
-----------

The core fields of ``STATUS`` reach the ring registers through a status copy in
``ring_bridge``. A holding register takes ``RUNNING``, ``ACTIVE_BUFFER``, the
BIST state, ``PROFILE_BUSY`` and the overrun and drop counts at one edge of its
gated clock, and a four-phase handshake hands it to the ring side, which copies
it whole at one ``ring_clk`` edge. The next load waits until the handshake has
returned, so the copies show the core in order, each within the 20 ``ring_clk``
cycles that the interface specification allows.

``PROFILE_BUSY`` is the OR of two states of ``profile_drain``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Set
     - Cleared
   * - Owed flag
     - At the edge that takes the last sample of an interval, when an
       accumulator buffer is taking that interval
     - At the freeze, the edge that writes the interval's last bin, and by a
       core reset or BIST
   * - Drain state
     - At the freeze
     - By the handshake of the last beat of the last profile queued, and by
       a core reset or BIST

One flag is enough. An interval lasts at least 1,536 cycles and its freeze
follows its last sample by less than 460 cycles (`Latency`_), so a last
sample never meets an owed profile that has not been frozen. The flag asks only whether any
accumulator buffer is marked as taking an interval, and at a last sample that
can only be the interval's own buffer. The previous interval's mark was cleared
at its freeze, more than 1,000 cycles earlier, and the next interval is chosen
during the replay of this one's last segment. A dropped interval has no buffer
and sets nothing, and an interval abandoned by an overrun never reaches its
last sample.

A stop clears ``RUNNING`` at the edge that takes the stopped interval's last
sample, and that edge sets the owed flag when the interval sends a profile.
From then until the handshake of its last beat, ``PROFILE_BUSY`` is 1 in every
cycle, through the freeze and any profile queued ahead of it. Before that edge
``RUNNING`` is 1. In no core cycle are both bits 0 while a profile is owed, and
the holding register takes both from the same cycle. A read that shows both at
0 therefore describes a cycle in which the core was stopped and owed nothing,
and only a new ``START`` can take another sample after it. The age of the copy
delays the moment at which firmware sees that state but cannot make it false,
so the stop sequence of the interface specification (Stopping before BIST or a
core reset) needs no timed wait.

Releases 1.2 and 1.3 showed the drain state alone. For the 438 cycles from the
last sample to the freeze a copy could then show ``RUNNING`` 0 and
``PROFILE_BUSY`` 0 with a profile owed, so firmware for those parts still waits
before it polls, as the same section of the interface specification gives.

Verification
------------

The testbench is self-checking and written from the interface specification.
It compares every profile beat with the reference model, computed from the
same stimulus. Every run except ``workload`` and ``model_case`` repeats its
cases with seed 2 (``NAME:2``), starting from both resets, and the seed 2 case
of ``workload`` runs after ``model_case``. The twelve runs take about 12
seconds of simulation together in Verilator at 48 lanes, and about 15 at 64,
within the 40 allowed (``runs/release_1.6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and checks
   * - ``workload``
     - Sustained full-scale noise with a random code, both channels, with
       ``m_axis_tready`` high. Every profile matches the model, and no overrun
       or drop is flagged. Reports ``cycles_per_sample`` (at most 6) and
       ``latency_cycles`` (at most 460), and gives the activity for power.
   * - ``alignment``
     - Random codes over all 64 window alignments, offset 0 included
   * - ``reconfig``
     - Back-to-back intervals with new code, offset and signs committed
       between them, including commits just before and just after the
       context is chosen
   * - ``stalls``
     - The shortest allowed interval (``L*M`` = 256) with ``m_axis_tready``
       high, ``m_axis_tready`` low on the last beat of each channel's
       packet, and stalls long enough to force a counted drop with no mixed
       profile. A ``STOP`` in a dropped interval, after which
       ``PROFILE_BUSY`` must read 0 once the profiles owed have been sent.
   * - ``ring``
     - Register and code loading through the ring, hop counts 0, 1 and 2 and
       served frames, and every refusal, including code and configuration
       writes and commits while ``COMMIT_PENDING``. ``ID`` reads 0x5143,
       ``REVISION`` 0x06 and ``LANES``, and ``STATUS`` is read between an
       interval's last sample and its profile.
   * - ``core_reset,drain_stop,stop_wait,stop_single,swap_hold_core_reset,swap_hold_stop``
     - Six cases in one run, each from both resets. ``core_reset``: core
       reset alone in mid-traffic, during a code write, a commit and a
       drain, with a ring access in the first cycle after release. The
       first falls while a segment other than the last one of an interval
       replays, so the restart fails if the replay context outlives the
       reset.
       ``CODE_VALID`` clears, ``START`` is refused until a code is committed
       with ``SWAP``, and after the restart the next profile starts with
       ``tuser[1]`` and matches the model. ``drain_stop``, ``stop_wait`` and
       ``stop_single``: firmware stops the core and polls until ``RUNNING``
       and ``PROFILE_BUSY`` read 0 under back-pressure on ``m_axis_tready``,
       as the interface specification gives the sequence, before a core
       reset and BIST, with a queued profile, with the wait that parts of
       ``REVISION`` 0x03 need, and with no wait. Every profile arrives whole
       and matches the reference, and no packet is cut. BIST and a core reset
       between a last sample and the drain leave ``PROFILE_BUSY`` at 0.
       ``swap_hold_core_reset`` and ``swap_hold_stop``: a core reset while an
       interval chosen with ``SWAP`` waits after a ring reset clears
       ``COMMIT_PENDING`` at once, and a ``STOP`` then still sends the
       interval and clears it at its replay; a new code, commit and
       ``START`` follow.
   * - ``ring_reset,commit_ring_reset,code_after_ring_reset,swap_reset``
     - Ring reset alone in mid-traffic, during a code write and a commit, and
       released in mid-frame. The core keeps running on its context, no
       register changes from the partial frame, and an access in the first
       cycle after release is served. ``commit_ring_reset``: a ring reset in
       each phase of a commit on a running core, before the accept, before
       the next context is chosen, between that choice and the replay (for a
       commit without and with ``SWAP``), and after the take-up. Every profile
       uses one whole configuration, a withdrawn commit is never used, and the
       commit accepted after each reset is used by the next interval to
       choose. A chosen ``SWAP`` commit keeps ``COMMIT_PENDING`` at 1 after
       the reset, with code and configuration writes refused, until its
       interval's replay starts, and that interval uses it.
       ``code_after_ring_reset``: a ring reset with no interval chosen with
       ``SWAP`` waiting, at a random point and between the choice and the
       replay of an interval chosen without ``SWAP``. ``COMMIT_PENDING``
       reads 0, a code and configuration written at once are accepted, and
       the next commit with ``SWAP`` uses that code. ``swap_reset``: a ring
       reset in each phase of a commit with ``SWAP``, with a reset that the
       core misses and two in a row, code writes refused while its interval
       waits and taken once ``COMMIT_PENDING`` clears, and ``ACTIVE_BUFFER``
       read then.
   * - ``bist,swap_hold_bist``
     - Memory BIST entered and left during traffic, with the wrapper
       assertions on. After the test both code buffers read as cleared:
       commits with ``SWAP`` and no code words give profiles of an all-zero
       code. A test ended during the march and requests of a few cycles,
       each followed by ``START`` writes at gaps from 1 to 18 cycles after
       the request falls, check the start rule of the interface
       specification (Memory BIST): a dropped ``START`` leaves ``RUNNING``
       at 0, no beat on the stream while samples arrive, ``CODE_VALID``
       clear and ``STICKY`` clear, and a taken one gives a profile.
       ``swap_hold_bist``: BIST while an interval chosen with ``SWAP`` waits
       after a ring reset clears ``COMMIT_PENDING`` at once.
   * - ``overrun,swap_overrun,swap_hold_overrun,overrun_last_group``
     - Samples arriving faster than the replay. ``OVERRUN`` is set,
       ``RUNNING`` clears and no profile of the abandoned interval is sent.
       ``swap_overrun``: an overrun on the first sample after a ``START``
       written while the stopped run's last segment still replayed gives up
       the interval chosen with ``SWAP``, so after a ring reset a new code,
       commit and ``START`` run. ``swap_hold_overrun``: the same with one
       segment of the interval taken. ``overrun_last_group``: the overrunning
       sample swept over the 14 edges round the start of the last group of a
       replay that is not its interval's last, while the next segment waits
       whole; the stopped core takes a commit at once, and the next run's
       first profile holds that run's samples alone.
   * - ``hadamard``
     - Echoes that straddle a repetition boundary, including a target at bin
       256 with ``L`` = 512 and an alternating row on channel 1
   * - ``long_range,commit_at_start_kept,commit_at_start_swap``
     - ``OFFSET`` near 4,095, so that ``r`` exceeds ``L``, and a ``STOP``
       followed by a ``START`` while the stopped interval is still replayed.
       ``commit_at_start_kept``: a commit chosen at such a ``START``, a ring
       reset before the first sample and a second commit, which the interval
       after the first must use. At 64 lanes ``commit_at_start`` runs before
       it. ``commit_at_start_swap``: the same with commits that swap the code
       buffers. After the ring reset ``COMMIT_PENDING`` reads 1 and a code
       word and a configuration write are refused until the first interval's
       replay starts, and that interval matches the chosen commit whole. The
       next code is loaded once ``COMMIT_PENDING`` reads 0, with no stop, and
       the interval whose replay takes its commit uses it.
   * - ``model_case``
     - The committed case files in ``tests/cases`` (``L`` = 256, ``M`` = 2,
       ``OFFSET`` = 37, two intervals), profile compared word for word with
       ``tuser`` and ``tlast``

Every run judges each ``STATUS`` read's ``PROFILE_BUSY`` against the bench's
own drain state over the 20 ``ring_clk`` cycles before it, and holds
``RUNNING`` and ``PROFILE_BUSY`` from reading 0 together while the core was
running or a profile owed.

Because ``LANES`` is 48, every run of the bench exercises the lane count of
the plan review's finding DR-4, and the model case is made for 48 lanes. The
model's tests (``tests/test_model.py``) check it against a direct evaluation
of the interface formula and against worked cases, and
``model/make_case.py --check`` holds the case files to the model. The mutants
that survive the bench, and why no port shows them, are in "Quenda-CORR
verification".

The project's own scripts cover what the sign-off command does not:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Script
     - Check
   * - Scan shift
     - A pattern shifted through every chain of the final netlist
   * - Memory BIST
     - The March C- test on the final netlist passes on all 12 macros
   * - Four-state reset check
     - No control output is unknown after reset, on the RTL and on a netlist
   * - Floorplan and scan targets
     - Utilization, keep-out, pin sides, macro orientation, scan chains,
       routing layers and tap positions of the placed design
   * - Current density
     - Strap and via current at the workload's power under 56% of the DC
       limit

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``LANES``
     - 48, from the trial synthesis (run record ``r00``)
   * - Cells after synthesis
     - 31,634 at RTL freeze (run r15)
   * - Placed standard cells
     - About 39,900 (39,897 in run r16), and 41,561 in run r17, whose ECO
       added 1,507 hold buffers for the hold margin (31,676 after synthesis
       with the memory test's start rule)
   * - Outline and tap positions
     - Set at RTL freeze

Derivative quenda_corr_l64
--------------------------

``quenda_corr_l64`` is the release 1.5 design at 64 lanes, hardened as a block
of its own with its own outline, floorplan, grid and sign-off. It takes the
RTL of ``quenda_corr`` unchanged. The derivative has the ports
and registers of ``quenda_corr``. Its top module instantiates ``quenda_corr``
with ``LANES`` 64 as ``u_corr``, so every hierarchical name of the block
carries that prefix (``u_corr.u_core.u_lane_array``, for example). The RTL is
parameterized throughout, and no constant in it is tied to 48 lanes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top module and GDS cell
     - ``quenda_corr_l64``
   * - Top-level RTL
     - ``rtl/derivatives/quenda_corr_l64.sv``
   * - Design file
     - ``designs/quenda_corr_l64.json``
   * - Sign-off configuration
     - ``signoff/quenda_corr_l64.toml``
   * - Locked limits
     - ``signoff/quenda_corr_l64.limits.toml``
   * - Constraints
     - ``constraints/quenda_corr_l64/``, one file for each mode
   * - Build folder
     - ``build/quenda_corr_l64``, built with ``make DESIGN=quenda_corr_l64``
   * - Modes, clocks, ports and bench figures
     - As for ``quenda_corr``

Changes at 64 lanes
~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x51430640 (``REVISION`` 0x06, ``LANES`` 64). A profile has 384
bins in each channel and 768 beats, and the accumulators use words 0 to 383 of
their 512. The window is 64 chips wide, and the sample and the window fan out
to 64 lanes. Segments, replays, macros and word widths are those of
``quenda_corr``. The range of a bin and the sign term of `Arithmetic and word
widths`_ were sized for 384 bins and do not change.

The shadow chain now carries 64 bins in its 64 cycles. The load of one group
follows the last shift of the group before it in the next cycle, so the chain
has no idle cycle. The shadow chain, the four accumulate loops and the
accumulator macros therefore work in every cycle of a replay instead of 48
cycles in 64, and a cycle lost between groups would make them fall behind the
replay.

Latency at 64 lanes
~~~~~~~~~~~~~~~~~~~

Cycles are counted as in `Latency`_.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Running total
   * - Last write into the sample buffer, first read of the replay requested
     - 1
     - 1
   * - Six replays
     - 384
     - 385
   * - Read capture, broadcast and lane add of the last step
     - 3
     - 388
   * - Shadow load and 63 shifts
     - 64
     - 452
   * - Registered read, add and write of the last bin
     - 2
     - 454
   * - Drain read, read capture and output register
     - 3
     - 457
   * - First beat taken
     - 1
     - 458

The first beat is taken 458 cycles after the last sample, release 1.4's 442
plus 16 more shadow cycles, against the limit of 460. Two cycles of margin
remain, so no pipeline stage may be added anywhere on this path, from the input
register to the stream output.

Stall budget
~~~~~~~~~~~~

A profile of 768 beats leaves about 630 cycles in which ``m_axis_tready`` may
be low before an interval is dropped, at the shortest interval (``L*M`` = 256,
1,536 cycles):

- The buffer of interval ``i`` is frozen about 454 cycles after its last
  sample, and its first beat is taken at 458. With ``m_axis_tready`` high the
  768 beats take the stream until about 1,225.
- The buffer is needed again by interval ``i+2``, which chooses its buffer at
  the start of the last group of the replay of interval ``i+1``'s last
  segment. That segment's last sample comes 1,536 cycles after interval
  ``i``'s, its replay starts two cycles later and its last group 320 cycles
  after that, about 1,858 cycles after interval ``i``'s last sample.
- The last beat must be taken before that choice, which leaves
  1,858 - 458 - 768 = 632 cycles, about 630, in which the stream may be held
  off.

Longer intervals leave more. About 630 cycles keeps the interface's promise of
600, and a stall of about 700 cycles drops interval ``i+2``.

Size and outline
~~~~~~~~~~~~~~~~

The trial synthesis of the derivative (run l64-r01, commit ec86d1c) gave these
counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Cells after synthesis
     - 38,283
   * - Logic cells, without buffers and ties
     - 35,638
   * - Buffers
     - 2,635
   * - Ties
     - 10
   * - Registers
     - 8,218
   * - Macros
     - 12

The plan counted 38,000 cells after synthesis, so the planned figure stands.
The registers make eight scan chains of about 1,030 flops on the same scan
ports (estimate until scan insertion). Memory BIST is unchanged, since the
macros are.

The outline is computed as for ``quenda_corr`` (`Outline`_), from the
derivative's own netlist after scan insertion: a ratio of 1.6 and a starting
utilization of 52% over the core less the 150 x 150 um keep-out. At the first
full pass (run l64-r01) the netlist after the scan swap held 802,797.6 um2 of
standard cells beside 1,407,157.6 um2 of macros, which gives a core of
2,614.56 x 1,632.96 um and a die of 2,633.76 x 1,655.64 um (4,360,558 um2),
fixed from then on (``CORE_SIZE`` in ``flow/quenda_corr_l64.mk``, derivation in
``runs/l64_r01_first_pass.rst``). The keep-out, the pin edges, the layers and
the regions are those of ``quenda_corr``, and the taps follow the grid rule
below.

The locked limits of the derivative hold a cell count of 76,000, twice the
planned 38,000 after synthesis, and no goal on the die area yet; the outline
above is to be locked as that goal. The clocks, the port budgets (`Budgets`_), the static drop
(`Power`_) and the testbench's goals on latency and sample spacing are those
of ``quenda_corr``.

Power and grid
~~~~~~~~~~~~~~

The power at the workload is estimated by unit from release 1.3's split by
module group (``runs/power_split_1_3.txt``, run r24), each unit scaled by how
often its flops and macros are clocked at 64 lanes. A lane has 42 flops for
its sums, clocked in every replay cycle, and 38 shadow flops, clocked while the
chain moves. That is 48 x 42 + 48 x 38 x 48/64 = 3,384 flop-clocks a cycle at
48 lanes and 64 x 80 = 5,120 at 64 lanes, so the lane array, which holds the
shadow registers, is scaled by 5,120/3,384. The accumulate loops, the
accumulator macros and the profile drain handle 384 bins where they handled
288 and are scaled by 4/3. The other units are taken as they are.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.3 (mW)
     - Scale
     - 64 lanes, estimate (mW)
   * - Lane array
     - 28.654
     - 1.513
     - 43.35
   * - Accumulate loops
     - 0.978
     - 4/3
     - 1.30
   * - Accumulator memories
     - 30.320
     - 4/3
     - 40.43
   * - Code store and window
     - 2.951
     - 1
     - 2.95
   * - Sample input and buffer
     - 4.842
     - 1
     - 4.84
   * - Replay sequencer
     - 4.070
     - 1
     - 4.07
   * - Profile drain
     - 0.979
     - 4/3
     - 1.31
   * - Ring node, bridge and registers
     - 0.266
     - 1
     - 0.27
   * - Memory BIST
     - 0.286
     - 1
     - 0.29
   * - Clock, reset and test
     - 0.013
     - 1
     - 0.01
   * - Clock network
     - 8.886
     - 1
     - 8.89
   * - Other
     - 0.154
     - 1
     - 0.15
   * - Workload
     - 82.401
     - 1.31
     - 107.86
   * - 1.25 times the workload
     - 103.00
     - 1.31
     - 134.82

The derivative's workload is therefore estimated at about 108 mW, and 1.25
times that at about 135 mW. The clock network is kept at release 1.3's figure
although the derivative has about a fifth more registers, so the first placed
database's power is the check on it. The estimate is replaced by the power
from the 64-lane workload's activity on the first placed netlist.

Current density and static drop scale with the current. Release 1.3's worst
current density at 1.25 times its workload, 63.5% of the DC limit on VSS
Metal4 beside the north-west tap, would reach about 83% at 1.31 times that
current, and VSS Metal5 about 72%. Both are over the 70% limit. Release 1.3's
worst static drop, 0.74% of the supply on VSS at 1.25 times, would reach about
1.0% against 2%. The Metal4 segment is a macro supply pin or a via landing
under the tap, not a strap, so wider straps alone do not cure it.

The derivative's grid is therefore designed for at least 135 mW:

- No tap stands over the supply pins of a macro.
- Each tap feeds several TopMetal1 and Metal5 straps through via arrays sized
  for its share of the current.
- The west taps are weighted toward the lane array, which draws about 40% of
  the estimate.

Each tap is a TopMetal1 bar along the die's edge across three straps of its
rail, and it stands where no macro lies under it within 300 um of its edge.
The current density and the static drop of the derivative's placed and routed
databases are given in ``runs/l64_r01_first_pass.rst``, and both are held to
the limits of `Power`_ at sign-off.

Verification at 64 lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench selects its design under test and the expected ``LANES`` at
build time, from the bench defines of the design file (``DUT`` and
``EXPECTED_LANES``), and a run fails when ``ID`` reads another ``LANES``. With
no define it builds ``quenda_corr`` and expects 48. The derivative's
testbench has the runs of ``quenda_corr`` and these checks of its own:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run or target
     - Check
   * - ``model_case``
     - Case files made for 64 lanes by ``model/make_case.py``, so that bins
       288 to 383 are compared word for word with the reference model
   * - ``stall_budget_below``
     - The shortest interval with ``m_axis_tready`` low for about 600
       cycles. No interval is dropped, and every profile is whole and matches
       the model.
   * - ``stall_budget_above``
     - The same with about 700 cycles. Exactly one interval is dropped and
       counted in ``DROP_COUNT`` and ``DROPPED``, and the later profiles
       match the model.
   * - ``make bench-lanes-bad``
     - Builds the testbench against the 48-lane top while it expects 64 lanes,
       and passes only if the run fails on ``ID``
   * - ``make commit-swap``, ``commit-swap-old`` and ``commit-swap-bad``, with
       ``DESIGN=quenda_corr_l64``
     - ``commit_at_start_swap`` and ``code_after_ring_reset`` pass on seeds 1
       to 8. ``commit_at_start_swap`` fails on every seed on the RTL of
       release 2.0, and ``code_after_ring_reset`` on a copy of the RTL that
       holds ``COMMIT_PENDING`` for a context chosen without ``SWAP``

The scan shift, memory BIST and four-state reset benches are built for the
level that ``DESIGN`` selects, from its own final netlist. The results are in
"Quenda-CORR verification".

Speed grade quenda_corr_f144
----------------------------

``quenda_corr_f144`` is release 1.6 clocked at 144 MHz. ``clk`` has a period
of 6.944 ns instead of 8.333 ns, and the function, the outline (die 2,553.12 x
1,606.50 um), the pins and the taps are those of release 1.6. Its top module
instantiates ``quenda_corr`` with ``LANES`` 48 as ``u_corr``, and the ring
clock, the ports and the registers are unchanged. The port budgets outside the
block stay at the same absolute values (`Budgets`_), so the share of the
period that is left inside the block shrinks on every port.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top module and GDS cell
     - ``quenda_corr_f144``
   * - Top-level RTL
     - ``rtl/derivatives/quenda_corr_f144.sv``
   * - Design file
     - ``designs/quenda_corr_f144.json``
   * - Sign-off configuration
     - ``signoff/quenda_corr_f144.toml``
   * - Locked limits
     - ``signoff/quenda_corr_f144.limits.toml``
   * - Constraints
     - ``constraints/quenda_corr_f144/``, one file for each mode
   * - Build folder
     - ``build/quenda_corr_f144``, built with ``make DESIGN=quenda_corr_f144``

Setup is timed at the slow corner and hold at the fast and the slow corner,
with the OCV and uncertainties of `Timing`_. The grade aims at +0.33 ns of
setup slack in ``func`` and ``mbist`` at the slow corner (4.8% of the period)
and keeps 0.05 ns of hold slack beyond the uncertainty at both corners
(`Hold margin`_).
The grade's RTL was frozen at commit c582c1a, the RTL of its first full pass
(run f144-r10); its one change since is the mend of release 1.7 (commit
6d25a79, laid out in runs f144-r11 and f144-r12), and a later change needs a
reason from a report, a review or a failing test.

The budget below is taken from the Liberty of the macros and cells and from
the RTL (``make DESIGN=quenda_corr_f144 liberty-budget``), and it leaves wire,
clock tree and logic delays open. The figures of the layout follow it, from
the trial (run f144-t01) and the first full pass (run f144-r10).

Macro timing
~~~~~~~~~~~~

The figures are made by ``make liberty-budget DESIGN=quenda_corr_f144``, which
runs ``scripts/liberty_budget.py`` on the Liberty files of both sign-off
corners (the flow's ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``) and writes
``build/quenda_corr_f144/flow/budget/liberty_budget.txt``. Every table is read
at one operating point:

- 0.2 ns slew at every clock pin, the clock tree's slew limit (``CTS_MAX_SLEW``)
- 0.1 ns slew at every data pin
- 0.010 pF on every output, a capture flop's D pin (2.6 fF) and a short wire

Each library's slew is taken in its own thresholds (30% to 70% for the macros,
20% to 80% for the cells). Clock to output is the later of the rising and
falling output at the slow corner and the earlier one at the fast corner,
which are the figures that setup and hold use. Setup and hold are the larger of
the rising and falling constraint over every conditional arc of the pin. The
fast views of the macros are characterized at -55 C and those of the cells at
-40 C.

.. list-table::
   :header-rows: 1

   * - Cell
     - Arc
     - Slow, late (ns)
     - Fast, early (ns)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``A_CLK`` to ``A_DOUT``
     - 6.636
     - 2.406
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - ``A_CLK`` to ``A_DOUT``
     - 5.244
     - 1.900
   * - ``sg13g2_sdfrbpq_1``
     - ``CLK`` to ``Q``, ``SCE`` low
     - 0.413
     - 0.190

.. list-table::
   :header-rows: 1
   :widths: 22 34 11 11 11 11

   * - Cell
     - Pins
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - 512x32
     - ``A_ADDR``, ``B_ADDR``, ``A_BIST_ADDR``, ``B_BIST_ADDR``
     - -0.688
     - 0.937
     - -0.264
     - 0.420
   * - 512x32
     - ``B_DIN``, ``B_BIST_DIN``
     - -0.833
     - 1.008
     - -0.228
     - 0.357
   * - 512x32
     - ``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``
     - 0.351
     - 0.468
     - 0.122
     - 0.257
   * - 64x64
     - ``A_ADDR``, ``A_BIST_ADDR``
     - -0.688
     - 0.937
     - -0.264
     - 0.420
   * - 64x64
     - ``A_DIN``, ``A_BIST_DIN``
     - -0.800
     - 1.023
     - -0.222
     - 0.371
   * - 64x64
     - ``A_MEN``, ``A_BIST_MEN``
     - 0.351
     - 0.468
     - 0.122
     - 0.257
   * - 64x64
     - ``A_WEN``, ``A_BIST_WEN``
     - 0.347
     - 0.468
     - 0.118
     - 0.253
   * - 64x64
     - ``A_REN``, ``A_BIST_REN``
     - 0.030
     - 0.503
     - 0.000
     - 0.265
   * - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCE`` low
     - 0.311
     - -0.205
     - 0.127
     - -0.080

The functional and BIST pins of a macro have the same tables. The pins that the
wrappers tie to constants (the accumulators' ``A_DIN``, ``A_WEN``, ``A_REN``,
``B_WEN``, ``B_REN`` and bit masks, for example) are not listed. The macros
take their addresses and data late: setup is negative and hold is about 1 ns
at the slow corner, so the paths into the macros are limited by hold and the
paths out of them by the read.

Two gaps in the Liberty affect the constraints. ``A_BIST_EN`` and
``B_BIST_EN`` have no timing arc, so no check covers them, and the quiet cycle
on each side of a ``BIST_EN`` change (`Clocks, resets and modes`_) is what makes
them safe. No arc leads from ``A_BIST_CLK`` to ``A_DOUT`` either, so the BIST
read is timed from ``A_CLK``. The wrappers put all four clock pins of a macro
on ``clk``, and they must stay on one net with one arrival, or the BIST pins'
checks would refer to another edge than the read.

Setup at 6.944 ns
~~~~~~~~~~~~~~~~~

The macro branch ``Lm`` is the clock delay from the point that a macro's clock
shares with its registers down to the macro's clock pins. The advance ``a`` is
how much earlier the macro is clocked than those registers, so the registers'
branch is ``Lm + a``. Every branch below the common point is derated 5% late at
the launch and 5% early at the capture. ``Lm`` is taken as 0.93 ns at the slow
corner, the earliest macro clock pin of release 1.6 (integration notes, Clock
insertion delay), measured from the port, which bounds the part below the
common point.

The accumulator read into its capture register beside the output pins sets the
advance:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Clock period
     - 6.944
   * - Read, slow corner, late (1.05 x 6.636)
     - -6.968
   * - Capture flop setup
     - -0.311
   * - Setup uncertainty
     - -0.25
   * - Without advance
     - -0.585
   * - OCV, 5% of the macro branch (0.93) and of the registers' branch (0.93 +
       1.061)
     - -0.146
   * - Advance of the accumulator clock
     - +1.061
   * - Slack
     - +0.330

The read needs an advance of ``(0.33 + 0.585 + 0.10 Lm) / 0.95``, that is
0.963 ns plus 0.105 ns for each ns of the macro branch, 1.061 ns at 0.93 ns. The
wire from the pins to the capture flop counts only as its share of the
0.010 pF load. Release 1.6's advance of 0.30 ns for the 512x32 leaves the read
at -0.393 ns at 6.944 ns.

With the accumulators advanced by 1.061 ns and the code and sample macros by
release 1.6's 0.75 ns (``SRAM_CLOCK_ADVANCE``), the bare paths (a register at
the pin, no logic, no wire) keep these slacks. What is left after the
+0.33 ns margin goes to logic and wire, which are derated by 1.05.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Slack, bare (ns)
     - Left after the margin (ns)
   * - Accumulator write, register to ``B_ADDR``
     - 5.741
     - 5.41
   * - Accumulator write, register to ``B_MEN``
     - 4.702
     - 4.37
   * - Accumulator write data, capture register to ``B_DIN`` through the
       select and the 30-bit add of the loop
     - 5.886
     - 5.56
   * - Accumulator read address, register to ``A_ADDR`` and ``A_MEN``
     - 5.741 and 4.702
     - 5.41 and 4.37
   * - Accumulator BIST pins, memory BIST registers to ``*_BIST_ADDR``,
       ``B_BIST_DIN`` and ``*_BIST_MEN``
     - 5.741, 5.886 and 4.702
     - 5.41, 5.56 and 4.37
   * - Code and sample read into the capture register, advance 0.75 ns
     - 1.496
     - 1.17
   * - Code and sample read, no advance
     - 0.784
     - 0.45
   * - Register to a code or sample input, advance 0.75 ns (worst pin,
       ``A_MEN``)
     - 5.028
     - 4.70
   * - BIST compare, capture register to ``bist_mismatch`` through the
       compare with ``bist_expect``, the OR of 32 or 64 bits and
       ``bist_check``, before clock OCV
     - 5.949
     - 5.62

The loop's write data is the captured read data, selected and added to the
signed partial sum, so the whole ``B_DIN`` budget goes to that logic and to
the wire across the macro width. The BIST pins and ``bist_expect`` are driven
by the memory BIST controller's registers to all twelve macros, so those
paths cross the die. Their clocks part high in the tree, and every ns of clock
below the common point costs them 0.10 ns more than the table shows.

The ports count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Port
     - Inside the block (ns)
     - After the margin (ns)
   * - ``adc_*``, 6.944 - 3.7 - 0.25
     - 2.994
     - 2.664
   * - ``adc_*`` pin to its register, less the flop setup
     - 2.683
     - 2.353
   * - ``m_axis_*``, 6.944 - 4.6 - 0.25
     - 2.094
     - 1.764
   * - ``m_axis_tready`` pin to its register, less the flop setup
     - 1.783
     - 1.453
   * - Register to an ``m_axis_*`` output, less the late clock to output
     - 1.660
     - 1.330
   * - ``ring_in_*`` and ``ring_out_*``, 40 - 20 - 0.25 on ``ring_clk``
     - 19.75
     - 19.42

The stream is the tightest port. About 1.3 ns is left for the wire and the
port buffer from an output register to its pin, so the stream's registers must
stand beside their pins on the east edge, and ``m_axis_tready`` may pass only
a few cells before its first register. The OCV of a port register's clock against the reference register
comes out of these figures too, and is known only from the clock tree.

Hold
~~~~

Hold is given for the bare paths with the 0.05 ns uncertainty taken off, so
each figure must be at least 0.05 ns. At the fast corner the clock branches
and the advances are scaled by the fast-to-slow delay of a tree stage
(``sg13g2_buf_4`` at 0.040 pF, 0.537), which makes the advances 0.570 ns for
the accumulators and 0.403 ns for the code and sample macros.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - Accumulator ``A_DOUT`` to its capture register
     - 5.143
     - 1.668
   * - Code or sample ``A_DOUT`` to its capture register
     - 4.147
     - 1.363
   * - Register to an accumulator ``*_ADDR``
     - 0.314
     - 0.202
   * - Register to an accumulator ``B_DIN`` or ``B_BIST_DIN``
     - 0.243
     - 0.265
   * - Register to an accumulator ``*_MEN``
     - 0.783
     - 0.365
   * - Register to a code or sample ``A_ADDR`` or ``A_BIST_ADDR``
     - 0.018
     - 0.043
   * - Register to a code or sample ``A_DIN`` or ``A_BIST_DIN``
     - -0.068
     - 0.092
   * - Register to a code or sample ``A_MEN``, ``A_WEN`` or ``A_REN``
     - 0.452
     - 0.199
   * - Register to register, no logic and no skew
     - 0.541
     - 0.211

The paths out of the macros hold by more than 1.3 ns even with the early
clock. Into the accumulators the advance pays for the macros' hold, and every
bare path keeps at least 0.20 ns. The code and sample address and data pins
miss at the slow corner and come close at the fast one, so they need the delay
cells that `Memories`_ expects. Release 1.6's clock tree had a
fast-to-slow ratio of 0.44 (1.752 ns against 0.763 ns at the registers,
integration notes). At that ratio the fast figures into the accumulators drop
by about 0.09 ns, to 0.113 ns on ``*_ADDR``, and the code and sample address
reaches -0.017 ns (``make liberty-budget BUDGET_ARGS="--fast-scale 0.44"``).

Early accumulator clock
~~~~~~~~~~~~~~~~~~~~~~~

The grade clocks the eight accumulator macros early from a short branch of the
clock tree, with all four clock pins of each macro (``A_CLK``, ``B_CLK``,
``A_BIST_CLK`` and ``B_BIST_CLK``) on that branch, and balances the registers'
tree later. The read alone needs 1.061 ns at the slow corner, counting no wire
from ``A_DOUT`` to the capture flop. On the routed wires of run f144-r09 an
advance of 1.10 ns left the reads at +0.10 ns, 0.23 ns short of the margin, so
the grade aims at 1.40 ns (``MACRO_BRANCH_ADVANCE``). The code and sample
macros keep release 1.6's aim of 0.75 ns (``SRAM_CLOCK_ADVANCE``), which
leaves their reads over 1 ns above the margin.

The advance is paid for in OCV in three places:

- Of the advance, the read gains 0.95 of it at the early derate, and the paths
  into the macro lose 1.05 of it at the late one. The registered write leaves
  those paths a register and a wire to the pins, and they keep over 1.5 ns.
- The registers' branch is longer than the macro branch by the advance. Where
  that delay lies below the common point of a path (across the die, through
  the BIST broadcast and on the ports against the reference register), it
  costs 0.10 ns for each ns.
- The paths out of the accumulators lose 1.05 times the fast advance of hold,
  which their 2.4 ns read at the fast corner covers.

The branch is built after the registers' tree by the clock tree stage
(``flow/macro_branch.tcl``): the macros' clock pins are taken off the clock
before the tree is built, and afterwards fed by a trunk of ``sg13g2_buf_16``
repeaters every 350 um from the ``clk`` pin along the code channel, the
corridor and the west column's row gap to the column gap, a buffer for each
column between its pairs, and a leaf in each pair's channel between the
clock pins of its two macros. Buffers at the root of the registers' tree then
hold it back until the mean advance reaches the aim within 0.05 ns, and a
leaf that comes out earlier gets buffers of its own. In run f144-r10 ten root
stages gave a mean of +1.379 ns at the tree. The macro clock report
(``make DESIGN=quenda_corr_f144 macro-clocks``, with ``MACRO_STAGE=place`` or
``cts`` for the earlier databases) gives on the final layout:

.. list-table::
   :header-rows: 1

   * - Macros (run f144-r10, final, extracted)
     - Advance slow / fast (ns)
     - Setup in / out, slow (ns)
     - Hold in / out, fast (ns)
   * - Accumulators, eight
     - +1.398 to +1.442 / +0.627 to +0.652
     - +1.526 or more / +0.567 or more
     - +0.258 or more / +1.425 or more
   * - Code pair
     - +0.999 and +1.023 / +0.482 and +0.486
     - +0.960 or more / +0.971 or more
     - +0.284 or more / +1.243 or more
   * - Sample pair
     - +0.844 and +0.695 / +0.426 and +0.309
     - +2.941 or more / +1.426 or more
     - +0.070 or more / +1.314 or more

The macro report counts each macro's setup and hold without the 0.05 and
0.25 ns uncertainties of sign-off, and its reads (setup out) end at the
capture flops beside the pins.

Speed options
~~~~~~~~~~~~~

Each change for speed is a parameter of ``quenda_corr`` whose default 0 gives
release 1.6's logic. The grade's wrapper sets all four; ``quenda_corr`` and
``quenda_corr_l64`` keep the defaults, and their synthesized netlists are
byte for byte those of release 1.6's RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 34 26 20

   * - Parameter
     - Paths it serves (trial f144-t01, placed / after the tree)
     - Registers and cells
     - Latency
   * - ``STREAM_SLICE``
     - ``m_axis_tready`` into the drain's pop, occupancy counters, FIFO slot
       selects and clock gate, -0.199 / -0.028 ns. A two-entry register slice
       (output and skid register) at the east pins, whose load enables are
       the only loads of ``m_axis_tready``; the drain sees the slice's
       registered room, and ``PROFILE_BUSY`` stays set while the slice holds
       a beat
     - 136 flip-flops, +712 cells
     - +1 cycle to the first beat
   * - ``ADC_VALID_REGISTER``
     - ``adc_valid`` into the sample input's take, accept and counter logic
       (+0.295 / +0.237 ns); registered with ``adc_i`` and ``adc_q``, so that
       the samples reach the counters from flops
     - 25 flip-flops, +182 cells
     - +1 cycle
   * - ``ACCUMULATOR_WRITE_REGISTER``
     - the accumulate loop from the captured read through the add to
       ``B_DIN`` (+0.510 / +0.188 ns with the macro 1.11 ns early). The sum,
       address and enables are registered beside the macros and written one
       cycle later, so the add has a whole cycle and the macro can take the
       early clock
     - 164 flip-flops and 4 clock gates, +452 cells
     - none (the drain starts from the same freeze)
   * - ``MBIST_RESULT_REGISTER``
     - ``mbist_fail``, the fail map's OR to the south pin (-0.209 / +0.024 ns;
       +0.273 ns on the routed wires of run f144-r09). The pin comes from a
       flop that takes the OR at the edge that raises ``mbist_done``
     - 1 flip-flop
     - none

The BIST compare already starts from the capture registers of the read data in
release 1.6 (every compare of the twelve macros reads its wrapper's capture
register), so no option was added for it. No broadcast or lane path failed in
the trial (+0.583 / +0.432 ns), so no register stage was added to the
broadcast. With the four options synthesis gives 32,290 cells (1,831 buffers,
10 ties, 7,235 registers, 12 macros), against release 1.6's RTL's 31,480 at
6.944 ns and the plan's 33,000, which stands. Run f144-r10 places 40,261
instances and holds 41,869 on the final layout besides fill, against the
plan's 42,000. The lane count stays 48.

The options are checked by assertions in the RTL, each of which fails on its
planted fault (``make DESIGN=quenda_corr_f144 f144-assertions-bad``): no
accumulator read meets a registered write in flight to the same word
(``read_meets_write_in_flight``), and the slice holds a stalled beat, fills
its skid only under a stall, takes a beat only with room and passes beats in
order (``slice_beat_held``, ``slice_skid_when_stalled``,
``slice_enter_with_room``, ``slice_beat_order``).

With ``ADC_VALID_REGISTER`` the sample input sees each sample one cycle later
than release 1.6, while ``START`` and ``STOP`` reach it at the same edge, so a
sample that is presented in the cycle that ends at the edge accepting a
``START``, or one cycle before a ``STOP`` reaches the core, falls one sample
differently from release 1.6 (design review, F1-7 and F1-8; interface
specification, Speed grade quenda_corr_f144). Both commands cross from the ring
clock, so their edge is not fixed against the samples to better than a cycle
on either grade.

Latency of the grade
~~~~~~~~~~~~~~~~~~~~

Counted as in `Latency`_, from the edge that takes the last sample into the
input register (now the register that ``ADC_VALID_REGISTER`` adds) to the edge
that takes the first beat:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Running total
   * - Input register of ``adc_valid``, ``adc_i`` and ``adc_q``
     - 1
     - 1
   * - Last write into the sample buffer, first read of the replay requested
     - 1
     - 2
   * - Six replays
     - 384
     - 386
   * - Read capture, broadcast and lane add of the last step
     - 3
     - 389
   * - Shadow load and 47 shifts
     - 48
     - 437
   * - Registered read, add and write of the last bin, and the drain's start
     - 2
     - 439
   * - Drain read, read capture and output register
     - 3
     - 442
   * - Stream slice's output register
     - 1
     - 443
   * - First beat taken
     - 1
     - 444

The registered write of the last bin lands one cycle after the drain's first
read, at another bin, so it adds no cycle to the first beat; the assertion
``read_meets_write_in_flight`` guards that order. The bench measures 444
cycles at a sample every sixth cycle, against the limit of 460.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The outline, the keep-out, the signal pins (shape, edge and order) and the
five taps of each rail are release 1.6's (die 2,553.12 x 1,606.50 um), and
the macros keep release 1.6's arrangement with three moves, so that no tap
stands over a macro (none within 150 um of the edge under a tap,
``TAP_CLEARANCE``):

- The east accumulator column stands 150 um off the south edge, clear of the
  south tap at three quarters of the width; the west column stays on it. The
  two columns' row gaps then lie 150 um apart, and the column gap is 100 um
  wide for the wires between them. The east edge channel is 70 um wide, for
  the stream pins' wires, which face the east column's south pair and rise
  to the row gaps.
- The code pair moves 405 um east along the north edge, between the taps at a
  sixth and at half the width.
- The sample pair stays where release 1.6 has it, its channel facing the
  ``clk``, ``rst_n`` and ``adc_*`` pins; the input register stands at its west
  end.

Each tap is release 1.6's 10 um square on TopMetal1 over a bar along the die's
edge across three straps of its rail, which runs away from the other rail's
tap; the other rail's straps stop short of the bar. The runs that led to this
floorplan are in ``runs/f144_r01_r09_floorplan.rst``.

The lane array is left to the placer, as in release 1.6. The derivative's
designed structure (48 lane boxes in six rows of eight in shadow-chain order
with a broadcast spine, ``LANE_PLACEMENT=rows``) was placed on the grade's
floorplan beside the free array, both from the RTL of run f144-r10 at four
threads (``make DESIGN=quenda_corr_f144 lane-report``):

.. list-table::
   :header-rows: 1

   * - Placement
     - Wire (HPWL, um)
     - Lane wire (um)
     - Repair cells
     - Worst into / out of the lanes (ns)
   * - Free cluster
     - 1,965,266
     - 260,399
     - 5,144
     - +0.210 / +0.427
   * - Lane rows
     - 2,358,616
     - 415,619
     - 5,095
     - +0.028 / +0.322

The rows cost 20% more wire, 60% more within the lanes, and 0.18 ns into the
lanes, for 49 fewer repair cells, so the grade keeps the free cluster.

The grade fills more of release 1.6's outline than the 52% starting
utilization by which the requirements size an outline, since it is a drop-in
at 1.6's outline with 1.6's cells, the speed options and the repair of a
shorter period. The floorplan check holds the grade to its own planned figure,
55% +/- 2 at placement (``PLANNED_UTILIZATION``), and its starting
utilization after scan insertion, 52.61%, to 52% +/- 2. Run f144-r10 places
54.56% (770,113 um2 of cells and 1,407,158 um2 of macros over the core less
the keep-out), 0.56 points above the band of 52% +/- 2 that
``quenda_corr`` keeps; the departure is listed here (design review, DR-19).

Power and grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is designed for 130 mW (``GRID_DESIGN_MW``), over the about 127 mW
of the plan's workload at 1.25 times. On the clock-tree database of run
f144-r10, with the workload's activity on its netlist and the typical corner
in the flow's power engine (``make DESIGN=quenda_corr_f144 tree-power``), the
workload draws 83.69 mW, split by unit as follows, and at 130 mW the drop and
the current density stay within their limits:

.. list-table::
   :header-rows: 1

   * - Unit
     - mW at the workload
     - Share
   * - Accumulator memories
     - 34.94
     - 41.8%
   * - Lane array
     - 22.56
     - 27.0%
   * - Clock network
     - 12.46
     - 14.9%
   * - Sample input and buffer
     - 5.09
     - 6.1%
   * - Replay sequencer
     - 2.59
     - 3.1%
   * - Code store and window
     - 2.08
     - 2.5%
   * - Accumulate loops
     - 1.91
     - 2.3%
   * - Profile drain
     - 0.83
     - 1.0%
   * - Stream slice
     - 0.58
     - 0.7%
   * - The rest
     - 0.65
     - 0.8%

.. list-table::
   :header-rows: 1

   * - Figure at 130 mW, clock-tree database
     - Worst
     - Limit
   * - Static drop, VDD / VSS
     - 0.84% / 0.94%
     - 2%
   * - Current density, worst layer (Metal5, VSS)
     - 35.8%
     - 70%
   * - Current density on Metal4 (macro supply pins)
     - 2.1%
     - 70%
   * - Current density on TopMetal1
     - 13.3%
     - 70%

Release 1.6's worst segment, 63.5% on a macro's Metal4 supply pin under the
north-west tap, is gone with the code pair moved from under that tap. The
sign-off figures of the grade's power, drop, current density and the current
that each tap carries are in the run record of f144-r10 and the integration
notes; sign-off's power engine adds the Liberty default clock-pin table on top
of the conditional ones of the scan flops (``runs/power_reconciliation.rst``),
so its figure lies above the flow's.
