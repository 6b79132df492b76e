Quenda-CORR design review
=========================

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. They worked concrete cases
through the design step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. The plan was fixed before the
RTL was written. The changes that followed, the interface and its sign rule
among them, were reviewed again in the same way, and those cases are the rows
R2-1 to R2-6.

The plan of the 64-lane derivative ``quenda_corr_l64`` was reviewed in the
same way, looking for what breaks when the lane count goes from 48 to 64 with
everything else kept, against the budgets and at mode changes. The review
searched the RTL for constants tied to 48 lanes and found none. Its cases are
the rows DR-14 to DR-16, and the plan carries every fix.

The plan of the 144 MHz speed grade ``quenda_corr_f144`` was reviewed in the
same way, hunting what breaks at the shorter period in ordinary operation, at
mode changes and against the budgets, with the macros' slow and fast Liberty
and the run records of releases 1.3 and 2.0 at hand. Its cases are the rows
DR-17 to DR-20, and the plan carries every fix. Each row names the run or
check of the grade's first full pass that covers it.

The RTL change of release 1.6, the core's flag ``swap_waiting`` that keeps
``COMMIT_PENDING`` set while an interval chosen with a ``SWAP`` commit waits
for its replay, was read against the interface specification (Commit and code
swap, Code loading, Resets, Ordering where requests meet, Status fields) and
the design specification (Context and commit timing), together with the replay
sequencer, ring bridge, ring registers, code store and sample input. Cases
were worked cycle by cycle for a ring reset in each phase of a commit with
``SWAP``, code writes in each phase, two ring resets in a row and a short one
that the core misses, and a stop, an overrun, BIST, a core reset and scan
entry while the chosen interval waits, as well as the lag of the flag at its
set and clear. Every case that could fail was run as a directed testbench run
at both levels on seeds 1 and 2. Each check of those runs was seen to fail on
the release 1.5 RTL (with ``ID`` set to ``REVISION`` 0x06) or on a planted
fault. Rows R6-1 to R6-11 give the cases, and rows marked as settled by
reasoning were not run. The runs are not yet part of the sign-off bench.

Run names refer to the testbench runs and project scripts listed under
Verification and Verification at 64 lanes in the design specification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Offset 0, ``L`` = 128, group 0. Lane 0 needs chip 1 at step 1, but the
       feed came from the next word and gave chip 64. Every alignment with
       ``m`` below 63 was wrong.
     - serious
     - The window is preloaded from words ``W-1`` and ``W`` and fed from
       ``W`` and ``W+1``, starting at bit ``m+1``.
     - ``alignment``
   * - DR-2
     - The last segment of an interval is replayed until about 386 cycles
       after its last sample and written until 455. A swap when the next
       interval started gave most of that replay the new code and offset, the
       tail the new signs and buffer, and opened the old code buffer to
       writes while it was still read.
     - serious
     - Every segment carries its own context through replay, shadow chain and
       loops. The old code buffer opens to writes only after its last window.
     - ``reconfig``
   * - DR-3
     - With ``L*M`` = 64 an interval lasts 384 cycles and its profile needs
       768 beats, so the interval after next wrote a buffer that was still
       draining and profiles mixed two intervals.
     - serious
     - A commit needs ``L*M`` of at least 256. A draining buffer is never
       written, and an interval that finds no free buffer is dropped whole and
       counted.
     - ``stalls``
   * - DR-4
     - ``LANES`` = 48 and ``L`` = 4,096. A 48-sample segment covered chips
       4,080 to 4,127 across a repetition, and a short closing segment
       overran the replay.
     - serious
     - Segments stay at 64 samples and replays at 64 cycles for every
       ``LANES``. Only the bins per group and the window width change.
     - ``LANES`` = 48 simulation
   * - DR-5
     - A write sent with hop count 1 reached the second node at 0 and was
       forwarded still at 0, so every later node performed it too and a read
       returned the last node's data.
     - serious
     - The serving node sets ``SERVED``. Served frames are neither taken nor
       decremented.
     - ``ring``
   * - DR-6
     - Entering or leaving BIST could access a macro in the cycle next to a
       ``BIST_EN`` change, because ``mbist_en`` was not synchronized and
       nothing stopped the datapath. The core then resumed on cleared
       memories.
     - serious
     - ``mbist_en`` is synchronized, the core is held idle for the whole
       test, the memory enables are held low around each change and the
       wrappers assert the rule. BIST clears ``CODE_VALID``.
     - ``bist``, memory BIST on the final netlist
   * - DR-7
     - After an odd number of code writes the request toggle was 1. A ring
       reset returned it to 0, the core saw a new request and wrote a cleared
       holding register into code word 0. A core reset lost the applied
       configuration.
     - serious
     - Each reset reaches the other domain and clears both halves of every
       crossing. Holding registers have no reset, the pending configuration
       survives a core reset, and ``CORE_RESET_SEEN`` records it (see also
       R2-4 and R2-5).
     - ``core_reset``, ``ring_reset``
   * - DR-8
     - A ring reset released in mid-frame took the next data byte as a
       header and caused a stray register write.
     - serious
     - Frames are separated by an idle cycle, and after a reset the node
       ignores ``ring_in_*`` until ``ring_in_valid`` has been low for one
       cycle.
     - ``ring_reset``
   * - DR-9
     - After a core reset chip 0 was whatever sample came first. At ``L`` =
       4,096 a phase error of 1,000 chips moves bin 10 to bin 3,106.
     - serious
     - The core idles until ``START``, and the first valid sample after it is
       chip 0. The SoC starts the stream once ``RUNNING`` is seen.
     - ``core_reset``
   * - DR-10
     - ``L`` = 512, ``M`` = 4, sign rows (+,+,-,-) and (+,-,-,+). A target
       sent only on channel 1 at bin 100 gave 400 times its amplitude on
       channel 0 under the whole-repetition sign.
     - serious
     - First kept, because the sign is applied to whole partial sums. The
       mid-segment rule of R2-1 cuts the leak here to -112 times the amplitude and
       leaves no leak at the target's bin for one constant and one
       alternating row with an even ``M``. Other rows still leak, as the
       interface states.
     - ``hadamard``, model tests
   * - DR-11
     - A core reset dropped ``m_axis_tvalid`` before ``tlast``, and the
       receiver merged two profiles.
     - minor
     - ``m_axis_tuser[1]`` marks bin 0 of each channel.
     - ``core_reset``
   * - DR-12
     - The sketched outline of 2,560 x 1,600 um gave 2.057 mm2 over 4.074 mm2,
       which is 50.5% and not 52%.
     - minor
     - The outline is computed from the utilization formula at RTL freeze,
       about 2,523 x 1,577 um on the estimate.
     - Floorplan and scan target check
   * - DR-13
     - SRAM read capture. 8.333 ns less the 6.6 ns read, OCV, 0.29 ns setup
       and 0.25 ns uncertainty leaves about 0.7 ns, not 0.9, and less with a
       slow clock edge at the macro.
     - minor
     - Capture registers sit beside the output pins with nothing in between,
       and the clock slew at the SRAM clock pins is held to about 0.2 ns.
     - Routed slow-corner timing of the capture paths
   * - DR-14
     - ``quenda_corr_l64`` at the workload. The plan scaled only the lane
       registers and expected about 90 mW, but at 64 lanes the shadow chain,
       the accumulate loops and the accumulator macros work every cycle
       instead of 48 in 64, which gives about 108 mW and 135 mW at 1.25
       times. Release 1.3's worst current density, VSS Metal4 beside the
       north-west tap, then scales to about 83% of the DC limit and VSS
       Metal5 to about 72%, over 70%, and that Metal4 segment is a macro pin
       or via landing that wider straps do not reach.
     - serious
     - Power is estimated by unit and clocked duty. The grid is designed for
       at least 135 mW, with no tap over a macro's supply pins, via arrays
       sized for each tap's share and the west taps weighted toward the lane
       array. It is judged on the clock-tree database at 135 mW, as a stage
       that runs before every sign-off run of the derivative, since the placed
       database has no clock tree and charges the lane array's clock to its
       two clock gates.
     - Power estimate by unit in the design specification, current density
       and drop of the first placed database
       (``runs/l64_r01_first_pass.rst``), ``make tree-power``
       (``runs/l64_r04_tree_grid.rst``), sign-off power and drop checks
   * - DR-15
     - The released testbench instantiated ``quenda_corr`` at its 48 lanes,
       accepted any ``LANES`` from 48 to 64 in ``ID`` and skipped the model
       case on another lane count, and the case generator and netlist benches
       were fixed at 48. A derivative configuration that reused them passed
       while it simulated 288 bins.
     - serious
     - The testbench selects its design under test and expected ``LANES`` at
       build time and fails on another ``ID``. The model case is made for 64
       lanes, and the netlist benches are built for the derivative.
     - ``make bench-lanes-bad`` (the testbench built against the 48-lane top
       while expecting 64 fails), ``model_case`` at 64 lanes comparing bins
       288 to 383
   * - DR-16
     - ``L`` = 64, ``M`` = 4 in ``quenda_corr_l64``. The buffer is frozen
       about 454 cycles after the last sample and needed again by the
       interval after next about 1,858 cycles after it, so 768 beats leave
       about 630 stall cycles, not 768. A stall of 700 cycles drops an
       interval.
     - minor
     - The specification states about 630 cycles, which keeps the
       interface's promise of 600.
     - ``stall_budget_below`` (about 600 cycles, no drop),
       ``stall_budget_above`` (about 700 cycles, one counted drop)
   * - DR-17
     - At 6.944 ns with the stream's budget of 4.6 ns outside the block, 2.09
       ns is left between ``m_axis_tready`` and its registers, 1.76 ns with
       the grade's margin. In release 1.6 the ready reaches the drain's pop,
       occupancy counters, FIFO slot selects and clock-gate enable, about
       3.0 ns. ``adc_valid`` also feeds the input counters unregistered.
     - serious
     - A two-entry register slice at the east pins whose load enables are the
       only loads of ``m_axis_tready`` (``STREAM_SLICE``), and ``adc_valid``
       registered with the samples (``ADC_VALID_REGISTER``); one cycle more
       each to the first beat (444 cycles).
     - Slow-corner slack from ``m_axis_tready``: -0.199 ns placed in the
       trial on release 1.6's RTL (f144-t01), +0.024 ns placed and +0.346 ns
       on the routed wires with the slice (f144-r10); from ``adc_valid``
       +0.295 ns in the trial, +1.727 ns placed with the register. The
       locked bench's stall runs (``stalls``, ``stalls:2``) and the grade's
       own back-pressure runs pass at 6.944 ns
   * - DR-18
     - The accumulators need about 1.1 ns of early clock for their read at
       6.944 ns, while release 1.6's write path into ``B_DIN`` ends at the
       macro and would lose that advance; release 1.6's tree reaches at most
       0.82 ns of advance.
     - serious
     - The sum is registered beside the macro and written one cycle later
       (``ACCUMULATOR_WRITE_REGISTER``), and the whole macro takes its clock
       from a branch of its own built after the registers' tree, which its
       root holds back (``flow/macro_branch.tcl``). The trial showed the
       unregistered write keeping +0.19 ns with 1.11 ns of advance, since the
       macro's ``B_DIN`` setup is -0.833 ns at the slow corner, and the read
       needing more than 1.1 ns once its wire counts, so the grade aims at
       1.40 ns.
     - ``make macro-clocks`` with ``MACRO_STAGE=place`` and ``cts`` and on
       the final layout (f144-r10: +1.398 to +1.442 ns slow, +0.627 to
       +0.652 ns fast, reads +0.567 ns or more); the assertion
       ``read_meets_write_in_flight``, quiet on the benches and raised by
       ``make f144-write-forwarding-bad``
   * - DR-19
     - Release 1.6 fills 54.2% of the core less the keep-out, and the grade's
       cells more, outside the band that the floorplan check holds for
       ``quenda_corr``.
     - minor
     - The floorplan check takes the grade's own planned figure, 55% +/- 2 at
       placement, and the departure from the 52% starting utilization is
       listed in the design specification (Floorplan of the grade), since the
       grade drops in at release 1.6's outline.
     - ``make DESIGN=quenda_corr_f144 check-floorplan``: 52.61% after scan
       insertion, 54.56% placed (f144-r10)
   * - DR-20
     - The grade's workload was scaled by the clock ratio alone; the added
       pipeline registers bring about 3 mW more, about 102 mW at the workload
       and 127 mW at 1.25 times, and each tap carries over a fifth more
       current into the SoC's grid.
     - minor
     - The grid is designed for 130 mW, no tap stands over a macro, and each
       tap feeds three straps of its rail through a bar; each tap's current
       at 1.25 times is given in the integration notes.
     - ``make DESIGN=quenda_corr_f144 tree-power`` (drop 0.84% and 0.94%,
       current density 35.8% at 130 mW), sign-off's drop and the project's
       current density check on the first full pass, and ``make
       tap-currents`` on its static IR run
   * - R2-1
     - ``L`` = 512, alternating sign row on channel 1, target at bin 256. The
       first 256 samples of each repetition carry chips sent with the
       previous repetition's sign, so the whole-repetition sign cancels the
       target completely.
     - serious
     - Each partial sum takes the sign of the repetition that sent the chip
       under the middle of its segment.
     - ``hadamard``, model tests
   * - R2-2
     - A commit just before an interval boundary reached the core after the
       group-0 window of the new interval had been read from the old code,
       so one profile mixed old and new code.
     - serious
     - The context of an interval is chosen once, before the first code read
       of its group-0 window.
     - ``reconfig``
   * - R2-3
     - A code word written after a commit with ``SWAP`` and before the core
       took it overwrote the code waiting to become active.
     - serious
     - Code and configuration writes and commits are refused while
       ``COMMIT_PENDING``.
     - ``ring``
   * - R2-4
     - After a core reset alone the core could restart with an old code, or
       with one that a word lost in flight had left damaged.
     - serious
     - A core reset clears ``CODE_VALID``, and ``START`` is refused until a
       new code is committed with ``SWAP``.
     - ``core_reset``
   * - R2-5
     - A ring reset cleared flops that feed the running core asynchronously.
     - serious
     - Each reset is synchronized into the other domain in assertion and
       release and clears that domain's half of each crossing synchronously.
       Crossings use four-phase handshakes.
     - ``ring_reset``, crossing check of sign-off
   * - R2-6
     - Scan capture paths between the ring and core domains were never timed
       for hold, because the shift mode held ``scan_en`` at 1.
     - serious
     - The shift mode holds only ``test_mode``, so shift and capture are both
       timed.
     - Shift-mode timing at both corners
   * - R6-1
     - An overrun ends a run while the last segment of interval 1 replays,
       with one segment of interval 2 taken, so the sample input stays on the
       buffer being replayed. A ``START`` in that replay finds a commit with
       ``SWAP`` free, and the first interval chooses it at once. Its first
       sample finds the buffer still replaying, and because no segment of the
       interval has been taken, ``overrun_discard_waiting`` is low and the
       chosen context stays. The core stops with ``swap_waiting`` set, so
       ``COMMIT_PENDING`` reads 1 with ``RUNNING`` 0. After a ring reset
       ``CODE_VALID`` is 0 and ``START`` is refused, while ``COMMIT``,
       configuration and code writes are refused for ``COMMIT_PENDING``. Only
       a core reset or BIST brings the block back. Release 1.5 accepts the new
       code after the ring reset into the buffer that the stale context reads
       and never takes the new commit while the core is stopped.
     - serious
     - Fixed in the release 1.6 RTL: an overrun also discards a waiting
       context whose segment is the first of its interval (``next_valid``
       with ``next.first``), which the sample input's segment count alone
       cannot tell. The commit stays offered and the next choice takes it.
     - ``swap_overrun`` (failed on seeds 1 to 8 at both levels before the
       fix, passes on seeds 1 to 8 at both levels with it)
   * - R6-2
     - Phase b2 of the run ``commit_ring_reset`` resets the ring between the
       choice of a ``SWAP`` commit and its replay, and expects
       ``COMMIT_PENDING`` 0 and a configuration write and commit to be
       accepted at once, which is the behaviour of release 1.5. Run alone on
       the 1.6 RTL it fails at that read at both levels, so the sign-off bench
       list that holds it fails even once its ``ID`` check expects 0x06.
     - serious
     - The RTL follows the 1.6 interface. The run must expect
       ``COMMIT_PENDING`` set after that reset and write its configuration
       once the chosen interval has started its replay. Left to the update of
       the bench for ``REVISION`` 0x06.
     - ``commit_ring_reset`` (fails on seeds 1 and 2 at both levels)
   * - R6-3
     - An overrun that falls inside a ring reset, or before the first status
       copy after it, never sets ``OVERRUN``. The first copy after the reset
       only takes the overrun count, so firmware finds ``RUNNING`` 0 with no
       cause shown. ``DROPPED`` is copied in the same way.
     - minor
     - None in the RTL, since the behaviour predates 1.6. The interface
       specification's Resets table states it (``ring_rst_n`` row).
     - Seen in ``swap_hold_overrun``, which judges the overrun by ``RUNNING``
   * - R6-4
     - A ring reset just after the edge that accepts a ``COMMIT`` with
       ``SWAP``, before its request reaches the core, and one while the commit
       is offered and not yet chosen. Both lose the commit, and
       ``COMMIT_PENDING`` and ``CODE_VALID`` read 0 after the release. A
       whole code loaded at once goes to the loadable buffer, which no chosen
       interval reads, and its commit is used by the next interval.
     - none
     - The flag is set only by a choice, and neither reset leaves one.
     - ``swap_reset`` phases 0 and 1
   * - R6-5
     - A ``SWAP`` commit chosen for an interval whose samples are held back,
       then a 3 ns ring reset between two ``clk`` edges that the core misses,
       then two ring resets in a row. ``COMMIT_PENDING`` reads 1 in the first
       frame after each, and ``CODE_LO``, ``CODE_HI`` and configuration
       writes are refused with ``REFUSED`` set. Once the samples resume,
       ``COMMIT_PENDING`` reads 0 only after the interval starts its replay,
       the first code word is written in the next frame, and the interval
       uses the chosen commit whole.
     - none
     - The flag lives in ``clk`` and is reset only by ``rst_n``. The
       ``bit_sync`` stages show it again before the node serves a frame.
     - ``swap_reset`` phase 2
   * - R6-6
     - A ring reset one or two cycles after the replay takes the commit,
       before the ring has seen the acknowledge, and one after
       ``COMMIT_PENDING`` has read 0. ``COMMIT_PENDING`` reads 0 after the
       release, ``ACTIVE_BUFFER`` shows the new buffer in the read after the
       first code word, and code words go to the buffer that was active.
     - none
     - The flag has cleared with the take, and ``applied_buffer`` changed at
       the same edge.
     - ``swap_reset`` phases 3 and 4
   * - R6-7
     - A code word on its way to the core when the phase changes.
     - none
     - Settled by reasoning. A commit is refused while ``CODE_BUSY``, which
       holds until the core has written the word and dropped its acknowledge,
       and no word is accepted while a chosen interval waits. So no word is in
       flight at a choice, and a word accepted after the flag clears is
       written into the buffer that ``applied_buffer`` already excludes.
     - None
   * - R6-8
     - A ``STOP`` while the chosen interval waits after a ring reset, and a
       ``START`` right after it. The interval is still sampled, replayed with
       the chosen commit and sent, and ``RUNNING`` clears at its last sample.
       The ``START`` is refused, and after it the stopped core takes a new
       code and commit at once.
     - none
     - A context is chosen only while the core runs, and a stop completes the
       interval in progress.
     - ``swap_hold_stop``, ``commit_at_start_kept``
   * - R6-9
     - BIST, a core reset, or an overrun with one segment of the chosen
       interval taken, while only the flag holds ``COMMIT_PENDING``.
       ``COMMIT_PENDING`` reads 0 with ``BIST_ACTIVE``, with
       ``CORE_IN_RESET`` or after the overrun, and a new code, commit and
       ``START`` run.
     - none
     - ``clear`` and ``rst_n`` drop ``next_valid``, and the overrun discards
       the context. Settled by reasoning and not run, a ``CODE_HI`` can be
       accepted between the flag's clear and the first copy that shows
       ``BIST_ACTIVE``. That word waits for the end of the test and goes to
       the loadable buffer, which a new code overwrites, as in release 1.5.
     - ``swap_hold_bist``, ``swap_hold_core_reset``, ``swap_hold_overrun``
   * - R6-10
     - Scan entry with the refusal set.
     - minor
     - Settled by reasoning. Scan loads every flop, ``swap_waiting`` among
       them, and the flag is cleared by ``rst_n`` and its ``bit_sync`` by
       ``ring_rst_n``, which reach the flops directly in test mode. A return
       to functional use after a scan test needs both resets, as the rest of
       the state does, but no document says so. The Test section could state
       it.
     - None
   * - R6-11
     - The lag of the flag, one ``clk`` cycle behind ``next_valid`` at its set
       and clear.
     - none
     - Settled by reasoning for the set. A choice with ``SWAP`` needs
       ``commit_valid``, so the ring's handshake still shows the commit
       pending, and after a ring reset no frame is served for at least four
       ``ring_clk`` cycles. The clear follows the edge that copies the
       context's buffer into ``applied_buffer``, so it only refuses a word
       longer.
     - ``swap_reset`` phase 2 for the clear

Speed grade quenda_corr_f144
----------------------------

The RTL change of the 144 MHz speed grade ``quenda_corr_f144``, the options
``STREAM_SLICE``, ``ADC_VALID_REGISTER`` and ``ACCUMULATOR_WRITE_REGISTER`` of
``quenda_corr``, was read against the interface specification (Profile stream,
Overrun, Status fields, Stopping before BIST or a core reset, Resets, Memory
BIST, Test, Ordering where requests meet) and the design specification (Clocks,
resets and modes, Latency, Status copy), together with the sample input, the
accumulate loops, the accumulator memories, the drain, the memory BIST
controller, the replay sequencer and the ring bridge's status copy. With every
option at 0 the RTL reads as release 1.6's logic, which was judged from the
diff and not checked for equivalence. Cases were worked cycle by cycle for BIST
entry and exit, core and ring resets, overruns and stops with the slice holding
one or two beats or a registered write in flight, scan entry, and ``START``,
``STOP`` and overruns against the registered input. Each case that could fail
was run in the four-state simulator with the testbench
``tests/f144_review_tb.sv`` (``make f144-review``, seeds 1 to 4). It drives
``quenda_corr`` at release 1.6's logic and ``quenda_corr_f144`` from the same
pins, each with its own ``m_axis_tready``, checks the stream and
``PROFILE_BUSY`` rules of both at every edge and compares their whole profiles.
Two planted faults fail their cases (``make f144-review-bad``). Because both
levels are built from one RTL tree, a fault common to both is seen only by the
RTL assertions, which were active in these runs, and by the sign-off bench,
whose twelve runs passed on seeds 1 and 2 on the speed grade's RTL with every
assertion quiet. No case breaks a rule of the interface. Rows F1-7 and F1-8
differ from release 1.6 at the pins by one sample, and F1-12 is a gap in the
documents. Rows marked as settled by reasoning were not run. The runs are not
yet part of the sign-off bench; CI runs them (``make ci-f144``). The
equivalence of the options at 0 with release 1.6 was checked after this
reading: both released levels synthesize to release 1.6's netlists byte for
byte, and sign-off's ``equiv`` and ``rtl`` pass on their routed netlists. The
fourth option, ``MBIST_RESULT_REGISTER``, came after this reading and was not
part of it; the sign-off bench's BIST runs, the grade's ``bist_in_flight`` and
the memory BIST on the final netlist with its planted faults cover it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1-1
     - ``mbist_en`` rises while the loops write and ``m_axis_tready`` has been
       low for 30 cycles, so the slice holds two beats. In the first cycle of
       the core hold the register writes the previous bin at the edge that
       ends it, and the clear drops the bin in the loop stage, which release
       1.6 writes at that same edge. Cycles 1 and 2 have no access and
       ``BIST_EN`` rises in cycle 3 at both levels. ``m_axis_tvalid`` falls at
       the first edge of the hold, the test passes, and the first beat after
       it is bin 0 of channel 0.
     - none
     - ``BIST_ENTER`` keeps one spare cycle ahead of the two quiet ones. The
       register's clear is not what keeps the rule: with the clear removed the
       last write moves into cycle 1 and the run still passes, so that spare
       cycle is then used up. Settled by reasoning for the exit: the loops,
       slice and drain stay held until ``BIST_LEAVE`` ends, and no bin is
       written before a ``START`` after a new ``SWAP`` commit.
     - ``f144_review`` case ``bist_write``, planted fault
       ``slice_kept_in_bist``
   * - F1-2
     - A core reset with two beats in the slice and a registered write in
       flight. ``m_axis_tvalid`` is low 0.5 ns after ``rst_n`` falls, before
       the next ``clk`` edge, at both levels. The cut profile has 101 beats
       (103 in release 1.6), the stream resumes at bin 0 of channel 0, and the
       later profiles match.
     - none
     - The slice's valid and room flags and the registered enables have the
       asynchronous core reset. The skid, sum and address registers have none
       and are read only after a beat or a write has loaded them.
     - ``reset_two``
   * - F1-3
     - The last beat of a profile alone in the slice, held by
       ``m_axis_tready`` low. The drain has finished, so the core's own
       ``PROFILE_BUSY`` is 0, and a ``STATUS`` read 25 ``ring_clk`` cycles
       later shows 0x229 with ``PROFILE_BUSY`` set, as release 1.6 shows with
       its last beat in the drain. A core reset then cuts 575 beats at both
       levels.
     - none
     - The slice's ``m_axis_tvalid`` is part of ``PROFILE_BUSY``. Without it
       the read shows 0x029.
     - ``reset_one``, planted fault ``busy_no_slice``
   * - F1-4
     - Samples in every cycle during a 20-cycle stall of a drain, so both
       levels overrun while the slice holds two beats. The draining profile is
       sent whole, ``OVERRUN`` is set, and a new ``START`` runs. Four whole
       profiles, equal at both levels.
     - none
     - An overrun does not reach the drain or the slice.
     - ``overrun``
   * - F1-5
     - A ring reset of three ``ring_clk`` cycles while the slice holds two
       beats, then random back-pressure. No profile is cut, and at every edge
       ``PROFILE_BUSY`` falls only with the handshake of ``tlast`` of channel
       1 and no beat follows a cycle in which ``RUNNING`` and
       ``PROFILE_BUSY`` are both 0.
     - none
     - The ring reset reaches no ``clk`` flop of the stream.
     - ``ring_reset``
   * - F1-6
     - ``STOP`` in the second interval with ``m_axis_tready`` random at 50%,
       ``STATUS`` polled until one read shows ``RUNNING`` 0 and
       ``PROFILE_BUSY`` 0 (40 or 41 reads), and ``mbist_en`` raised at once.
       1,728 beats, three whole profiles and no cut at both levels.
     - none
     - The stop sequence of the interface holds, because a beat in the slice
       keeps ``PROFILE_BUSY`` set.
     - ``stop_stall``
   * - F1-7
     - Samples in every cycle before the ``START``, ``adc_i`` counting. Both
       cores accept it at the same edge. Release 1.6 takes the next sample
       (``adc_i`` 583) as chip 0, and the speed grade the one presented in
       the cycle that ends at the accepting edge (582), which its input
       register holds when ``RUNNING`` rises. The interface makes chip 0 the
       first valid sample after the start has been accepted.
     - minor
     - Harmless in an SoC that starts the samples after it has seen
       ``RUNNING``, as the interface requires, and a ``START`` crosses from
       ``ring_clk`` with a cycle of uncertainty anyway. Proposed: in the
       option, register ``start_pulse`` and ``stop_pulse`` beside
       ``adc_valid`` for the sample input and the replay sequencer, so that
       commands and samples keep release 1.6's relation at the pins. Otherwise
       the interface should state the grade's chip 0. Taken: the grade's RTL
       keeps the shift, and the design specification (Speed options) and the
       integration notes state it; not changed in the RTL.
     - ``start_edge`` (reports both samples)
   * - F1-8
     - The last sample of interval 2 presented in the cycle before
       ``stop_pulse``. Release 1.6 has taken it, so interval 3 is in progress
       and sent (three profiles). The speed grade still holds it in the input
       register, so interval 2 is in progress and ``RUNNING`` clears at its
       last sample (two profiles). Each level meets the stop rule at its own
       take edge.
     - minor
     - Same cause as F1-7, and stated in the same places; not changed in the
       RTL.
     - ``stop_edge`` (reports both counts)
   * - F1-9
     - A sample presented in step 62 and in step 63 of group 5 of release
       1.6's replay of the buffer it goes to. Both levels overrun at step 62
       and neither at step 63.
     - none
     - The input register delays every step that samples drive (buffer
       writes, replay start, ``buffer_busy``) by the same cycle, so overruns
       are decided as in release 1.6. Only the ring's commands, ``rst_n`` and
       ``mbist_en`` see the shift (F1-7, F1-8).
     - ``overrun_edge``
   * - F1-10
     - The freeze keeps release 1.6's timing while the last write comes one
       edge later, so the drain reads bin 0 at the edge at which the register
       writes bin 287 (seen one cycle after the freeze: read of address 0,
       write of address 287). Bin ``b`` is read ``b`` edges later, long after
       its last write.
     - none
     - No read meets its write, but the order now rests on the drain reading
       from bin 0 upwards while the last group writes up to bin
       ``BINS-1``, and the design specification's statement that the drain
       starts only after the last write no longer holds. The assertion
       ``read_meets_write_in_flight`` guards the order. If either order
       changes, the option must delay ``freeze`` by one cycle.
     - ``read_meets_write_in_flight`` in every run, ``ring_reset`` note
   * - F1-11
     - Scan entry with ``test_mode`` 1 and no write. The sum register's clock
       gate gives 20 edges in 20 cycles with ``scan_en`` 1 and none with
       ``scan_en`` 0.
     - none
     - Settled by reasoning for the rest. The slice and the input registers
       run on ``clk`` without a gate, and their resets come from
       ``core_reset_n``, which is ``rst_n`` in test mode. A return to
       functional use needs ``rst_n``, as in R6-10, and the registers without
       reset are loaded before use.
     - ``scan_gate``
   * - F1-12
     - Neither specification describes ``quenda_corr_f144``. Both give
       ``clk`` as 120 MHz, the Latency table gives 442 cycles (444 in the
       grade, a cycle each for the input register and the slice, while the
       last bin is written a cycle later without delaying the first beat),
       the Status copy table makes
       ``PROFILE_BUSY`` the OR of two drain states and clears the owed flag at
       "the edge that writes the interval's last bin", and the clock-gating
       list lacks the sum register's gate.
     - minor
     - A section on the speed grade in the design specification with its
       clock, options, latency table and the slice's term of
       ``PROFILE_BUSY``, and a line in the interface for its clock and
       chip 0 (F1-7). The design specification now has that section (Speed
       grade quenda_corr_f144) with the latency table of the grade and the
       order of F1-10; the interface line is added with the integration
       notes of the grade.
     - None

Release 1.7 and release 2.2
---------------------------

Two faults of the released RTL and constraints were found against the
interface specification (Overrun, Commit and code swap, Memory BIST) and the
integration notes (Memory BIST), and both are mended at all three levels.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R7-1
     - An overrun whose registered flag is high in the cycle of group 4, step
       63 of the replay of a segment that is not its interval's last, while
       the next segment waits whole. ``continue_interval`` loads that
       segment's context as the waiting one in the same cycle in which
       ``discard_next`` clears only a context already waiting, and
       ``abandon`` ends the replay. The stopped core then never takes a
       commit (``idle_take`` needs no context waiting), and the next
       ``START`` replays its samples under the abandoned interval's
       continuation, so its first profile mixes two runs.
     - serious
     - ``continue_interval`` carries ``!discard_next``, as ``choose`` does.
       The other assignments that set ``next``, ``next_valid`` or ``full`` in
       such a cycle already hold off or clear.
     - ``overrun_last_group`` (failed on seeds 1 to 8 at all three levels
       before the fix, passes with it; ``make overrun-last``,
       ``overrun-last-old``)
   * - R7-2
     - ``func`` and ``mbist`` both held the memory test's request
       (``u_mbist_sync.stage_2``) constant, so no functional-rate mode timed
       the paths from it, though ``mbist_en`` may rise and fall with ``clk``
       at its rated period; only ``shift`` timed them, at 40 ns.
     - serious
     - ``func`` leaves the request free, and ``mbist`` holds it at 1.
     - ``make request-timing`` and sign-off's timing at every level
