Quenda-CORR verification
========================

``quenda_corr`` is verified at its ports by the self-checking testbench
``tb/quenda_corr_tb.sv``, which is written from the interface specification
and runs twelve times with ``+test=NAME``. A comma-separated list of names
runs the cases in turn in one simulation, each after a core reset and with a
seed of its own name. The runs are listed under
Verification in the design specification. Sign-off builds the same bench on
the RTL, measures line and branch coverage over all runs, and draws mutants of
the RTL that the runs must catch.

The bench also runs in the four-state simulator on any tree of RTL:
``make bench-tree BENCH_TREE=DIR`` runs every run of ``design.json`` on the
files of ``DIR/rtl`` (``BENCH_TESTS`` and ``BENCH_SEEDS`` choose runs and
seeds), for an export of a commit's ``rtl/`` or a copy with a planted fault.

Release 1.1: packets and revision
---------------------------------

Release 1.1 ends each channel's packet with ``tlast`` and sets ``REVISION``
(bits 15:8 of ``ID``) to 0x02. The checks:

- The stream checker of every run expects ``tlast`` on bin ``BINS-1`` of
  channel 0 and of channel 1 and on no other beat, with ``tuser`` as before.
  It checks both beats held stable while ``m_axis_tready`` is low, and the
  ``stalls`` run holds ``m_axis_tready`` low for three cycles on the last beat
  of each channel's packet over two profiles, failing unless both were held.
- The reference model (``model/quenda_corr_model.py``) sets ``tlast`` on the
  last bin of each channel and gives ``ID`` with ``REVISION`` 0x02
  (``id_register``). ``model/make_case.py`` writes each beat of the model case
  with ``tlast`` and ``tuser`` in the first hex digit of its line, and
  ``model_case`` compares them with the ports beat by beat, besides ``tdata``.
  ``tests/test_model.py`` cuts the model's stream at every ``tlast`` and
  checks two packets of ``BINS`` beats a profile, one channel each.
- ``ring`` reads ``ID`` whole (0x5143, ``REVISION`` 0x02 and ``LANES``), also
  served in a frame with bytes after byte 8, and ``ring_reset`` reads it after
  each ring reset. The other runs read only 0x5143 and ``LANES`` at power-up,
  so that they reach the stream checks whatever the revision.

Seen to fail on the RTL of release 1.0 (``rtl/`` of commit ccfcae3, exported
with ``git archive`` into a folder of its own and run with ``make bench-tree``,
seed 1): eleven runs failed at beat 287, bin 287 of channel 0, with ``tlast``
0 where 1 is expected, and ``ring`` failed on ``ID`` 0x51430130, whose
``REVISION`` is 0x01. With the stream checker's ``tlast`` comparison taken out
of a copy of the bench, ``model_case`` on the same RTL failed at the same beat
on the model file's ``tlast``. In a copy of the model with the ``tlast`` of
release 1.0, seven of the model's tests failed and ``model/make_case.py
--check`` found the case files stale. All twelve runs pass on the RTL of
release 1.1, in the sign-off bench and in ``make bench-tree``.

Release 1.2: PROFILE_BUSY and revision
--------------------------------------

Release 1.2 (RTL of commit c1b459a) adds ``PROFILE_BUSY`` in ``STATUS`` bit 9
and sets ``REVISION`` to 0x03. ``PROFILE_BUSY`` is 1 from the moment the drain
holds a finished interval's profile until the handshake of that profile's last
beat (the ``tlast`` of channel 1), stays 1 while another profile is queued, and
is 0 after a core reset or BIST. It reaches ``STATUS`` through the status copy,
within 20 ``ring_clk`` cycles. The interface specification gives the firmware
sequence before BIST or a core reset under Stopping before BIST or a core
reset.

The reference model gives ``REVISION`` 0x03 (``id_register``) and the drain's
hold as ``Drain`` (``finish``, ``handshake``, ``abandon`` and
``profile_busy``). ``tests/test_model.py`` follows it beat by beat over the
model's own stream, through a queued profile and after an abandon.

Checks on every STATUS read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream checker keeps two levels of the drain state in time. A profile is
surely owed from its first beat until its last beat is taken. A profile may be
owed from the last sample of an interval that can still have a profile until
its last beat is taken. Neither level holds while ``rst_n`` is low, while
``mbist_en`` is high, or while the sink waits for a cut stream to fall. Every
``STATUS`` read that the node serves, in every run, is judged on the 20
``ring_clk`` cycles before the edge that takes byte 4, widened by six ``clk``
cycles for the synchronizers:

- ``PROFILE_BUSY`` must read 0 when no profile may have been owed at any time
  in that window.
- ``PROFILE_BUSY`` must read 1 when a profile was surely owed throughout it,
  unless ``ring_rst_n`` was low within 30 ``ring_clk`` cycles of the read.

Other reads are not judged. Each run prints how many reads were judged each
way. ``ring`` checks ``ID`` whole with ``REVISION`` 0x03, and after its last
commit reads ``STATUS`` back to back until one read falls well inside a
profile.

Stop cases
~~~~~~~~~~

Each case writes ``STOP`` in an interval, waits for ``RUNNING`` 0, polls
``STATUS`` until ``PROFILE_BUSY`` reads 0, and then raises ``mbist_en`` or
pulls ``rst_n`` low. When ``PROFILE_BUSY`` reads 0, ``m_axis_tvalid`` must be
low, no beat of a profile may be taken, and every interval up to the stopped
one must have its profile, which the stream checker compares with the bench's
reference. ``L*M`` is 256 throughout, and ``m_axis_tready`` is random at 60 %
unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case and part
     - Stimulus and checks
   * - ``drain_stop``, before a core reset
     - ``m_axis_tready`` is held low from the first beat of interval 0's
       profile until 560 ``clk`` cycles after the last sample of interval 1,
       in which ``STOP`` is written, so that interval 1's profile is queued.
       The poll starts as soon as ``RUNNING`` reads 0, since the queued
       profile covers the wait of the interface specification. At least one
       poll must find ``PROFILE_BUSY`` set 20 ``ring_clk`` cycles into the
       queued profile. ``CORE_IN_RESET``, ``RUNNING`` and ``PROFILE_BUSY``
       read 0 after the release.
   * - ``drain_stop``, before BIST
     - The same with ``STOP`` in interval 2, then a whole memory test.
   * - ``drain_stop``, BIST during a profile
     - ``mbist_en`` rises 40 beats into channel 1 (70 % ready) and falls 300
       ``clk`` cycles later. ``STATUS`` is read back to back for 50
       ``ring_clk`` cycles, and at least two reads must be judged where no
       profile may be owed.
   * - ``drain_stop``, core reset during a profile
     - The same with ``rst_n``, the reads starting at its release.
   * - ``stop_wait``
     - ``STOP`` in interval 1, after interval 0's profile has been sent. The
       poll starts 460 ``clk`` and then 20 ``ring_clk`` cycles after
       ``RUNNING`` reads 0, and at least one poll must find ``PROFILE_BUSY``
       set. Once before a core reset and once before a memory test cut short.
   * - ``stop_single``
     - As ``stop_wait`` with no wait. Not in the sign-off bench (see below).

The bench may have twelve runs at most, so the sign-off bench runs
``drain_stop`` and ``stop_wait`` after ``core_reset`` in one simulation
(``+test=core_reset,drain_stop,stop_wait``). ``core_reset`` keeps its
stimulus.

Planted faults
~~~~~~~~~~~~~~

``make profile-busy`` runs ``drain_stop``, ``stop_wait`` and ``ring`` on seeds
1 to 8 in the four-state simulator. ``make profile-busy-bad`` applies each
patch of ``tests/faults`` below to a copy of ``rtl/`` and passes only if each
of its runs fails on each of the eight seeds with the message given.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Patch
     - Change
     - Run and message
   * - ``profile_busy_stuck_0``
     - ``PROFILE_BUSY`` stuck at 0
     - ``drain_stop`` and ``stop_wait``: read clear while a profile was owed
       throughout the window
   * - ``profile_busy_stuck_1``
     - stuck at 1
     - ``drain_stop``: read set with no profile owed
   * - ``profile_busy_first_tlast``
     - cleared at the handshake of channel 0's ``tlast``
     - ``drain_stop``: read clear while a profile was owed
   * - ``profile_busy_without_queue``
     - cleared at the last beat although a profile is queued
     - ``drain_stop``: the sequence would cut the stream (the stopped
       interval's profile is on it)
   * - ``profile_busy_kept_by_bist``
     - not cleared when BIST abandons the stream
     - ``drain_stop``: read set with no profile owed
   * - ``profile_busy_kept_by_reset``
     - not cleared by a core reset
     - ``drain_stop``: read set with no profile owed
   * - ``revision_left_at_2``
     - ``REVISION`` 0x02
     - ``ring``: ``REVISION`` 0x02, expected 0x03

Every fault failed on every seed as expected. On seed 1, ``ring`` also fails
on both stuck faults, ``bist`` on both stuck faults, the first-``tlast`` fault
and the kept-by-BIST fault, and ``core_reset`` on stuck at 1 and the
kept-by-reset fault. No fault survived.

A stop with no wait
~~~~~~~~~~~~~~~~~~~

``RUNNING`` clears at the stopped interval's last sample, but the drain holds
its profile only when the replay of the last segment has written the last bin,
about 400 ``clk`` cycles later. If every earlier profile has been sent by then,
``PROFILE_BUSY`` reads 0 in between, and BIST or a core reset abandons the
profile. ``stop_single`` shows it: on every seed from 1 to 8 the first poll,
74 ``clk`` cycles after the last sample, read ``PROFILE_BUSY`` 0 with one of
the two profiles sent and none on the stream. ``make stop-single`` passes only
if every seed fails in this way, so that it notices a ``PROFILE_BUSY`` that
covers the gap.

Skipping the wait can also cut a packet. A copy of the bench that read
``STATUS`` back to back after ``RUNNING`` read 0, with ``m_axis_tready`` high,
found ``PROFILE_BUSY`` 0 in every read up to 458 ``clk`` cycles after the last
sample. By that read 39 beats of the profile had been taken, because the copy
lags the drain, so firmware that polled first at that moment would have reset
the core in the middle of the packet.

Results
~~~~~~~

Run at commit beaccfb in the four-state simulator, and by the sign-off
command in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Result
   * - ``make model-test``
     - 55 passed, case files unchanged
   * - ``make profile-busy``
     - 24 of 24 runs pass, 30 s
   * - ``make profile-busy-bad``
     - 64 of 64 runs fail as expected, 46 s
   * - ``make stop-single``
     - 8 of 8 seeds lose the profile as expected, 8 s
   * - ``signoff run signoff/quenda_corr.toml --only lock,design,bench,coverage,mutants``
     - PASS for all five checks in 265 s, with 8.4 s of simulation for the
       twelve runs, lines 98.8 %, branches 97.6 %, mutants 27 of 30 and 18 of
       20

The mutant draw over the RTL of release 1.2 holds the same mutants as that of
release 1.1. Mutant 1 stood as a survivor again because its proof did not
finish in time, as foreseen under `Surviving mutants`_. In the release run of
release 1.2 (``runs/release_1.2.rst``) 28 of 30 were caught over all modules
and 18 of 20 in control logic: the survivors were 1 and 17, and 95 and 102,
and mutant 2 was set aside by rule (it changes only a RAM's idle pins, unused
reads or order of words, or scan mode) and redrawn. CI runs
``profile-busy``, ``profile-busy-bad`` and ``stop-single``.

Release 1.3 keeps release 1.2's RTL, and the bench is locked. In the record run
of release 1.3 (``runs/release_1.3.rst``) 27 of 30 were caught over all modules
and 18 of 20 in control logic: the survivors were 1, 2 and 17, and 95 and 102,
and mutant 101 was set aside by rule and redrawn. Mutant 2 thus survives where
the 1.2 release run set it aside, as in earlier draws.

Known weaknesses of these checks:

- The sure level falls at each profile's last beat, so reads within 20
  ``ring_clk`` cycles after a queued profile takes over are not judged.
- The possible level begins at an interval's last sample, so a
  ``PROFILE_BUSY`` that rose early, before the drain holds the profile, passes.
- ``STATUS`` is read at most once every ten ``ring_clk`` cycles, so a
  ``PROFILE_BUSY`` that drops for a shorter time can pass.
- Outside the stop cases, ``reconfig`` and ``alignment``, at most two reads a
  run are judged with a profile owed (one in ``ring``, none in ``workload``).

Memory BIST and commands
------------------------

The ``bist`` run checks the rules of the interface specification (Memory BIST)
for three kinds of request, each followed by ``START`` writes. A ``START``
written more than 20 ``ring_clk`` cycles after ``mbist_en`` rose must be
refused. An earlier one may be accepted, but must not run. After every
request ``STATUS`` must read ``RUNNING``, ``CODE_VALID``, ``BIST_ACTIVE``,
``BIST_DONE`` and ``BIST_FAIL`` at 0 within 30 ``ring_clk`` cycles after
``mbist_en`` falls.

The ``START`` writes after a short request, accepted or refused, are judged by
all that the ports show (``judge_start_dropped``):

- ``STATUS`` is read back to back from the frame after the last ``START``
  (its first read about seven ``ring_clk`` cycles after the write) until 30
  ``ring_clk`` cycles after it. No read may show ``RUNNING``; every read from
  20 ``ring_clk`` cycles after ``mbist_en`` rose must show ``CODE_VALID`` at 0,
  and every read from 30 cycles after it fell must show ``BIST_ACTIVE``,
  ``BIST_DONE`` and ``BIST_FAIL`` at 0.
- From the ``START`` on, samples arrive every sixth ``clk`` cycle, as for a
  running core, and no beat may leave on the stream for 1,500 ``clk`` cycles:
  time for a whole interval and its profile at the ``L*M`` of 64 that a
  cleared configuration (``CODE_LENGTH`` and ``REPETITIONS`` at 0) gives.
- ``STICKY``, cleared before the request, must then show ``REFUSED`` only if a
  ``START`` was refused, and no ``OVERRUN`` or ``DROPPED``, and
  ``DROP_COUNT`` must be unchanged.

A ``START`` that must be taken, after a commit with ``SWAP``, must set
``RUNNING`` within 30 ``ring_clk`` cycles and give a profile that matches the
model, and ``STATUS`` must then show ``RUNNING`` and ``CODE_VALID`` with no
BIST bit and ``STICKY`` stay clear.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Request
     - Stimulus and checks
   * - Whole test
     - Raised during traffic. ``START``, ``STOP``, ``COMMIT`` and ``CODE_HI``
       are refused during the test, and ``BIST_ACTIVE`` reads 1 before and
       after ``mbist_done`` rises. A ``START`` in the first frame after
       ``mbist_en`` falls is refused, and so is one after ``BIST_ACTIVE`` has
       cleared.
   * - Ended during the march
     - ``mbist_en`` falls 300 to 500 ``clk`` cycles after it rose, on a running
       core. ``STATUS`` is read back to back during the test, and every read
       from 20 ``ring_clk`` cycles after the rise must show ``BIST_ACTIVE``.
       Three ``START`` writes follow back to back, the first taking effect one
       to three ``clk`` cycles after the fall, and all are refused.
       ``mbist_done`` and ``mbist_fail`` stay low.
   * - Two to four ``clk`` cycles
     - Ten requests on an idle core, each after a code is loaded and committed
       with ``SWAP``. After two of them three ``START`` frames follow back to
       back, the first starting after the fall. After each of the other eight
       a single ``START`` takes effect 1, 2, 3, 4, 6, 9, 13 or 18 ``clk``
       cycles after the fall, each gap once, in an order drawn from the seed,
       before any status copy can show the request. So every seed has
       ``START`` writes that reach the core while the request may still hold
       it and others that reach it after its release, which the interface
       specification puts a few ``clk`` cycles after the fall. The run fails
       unless at least two of those 4 or more cycles after the fall were
       accepted (five are, on every seed from 1 to 8). ``mbist_done`` and
       ``mbist_fail`` stay low. A code is then loaded and committed with
       ``SWAP``, and a ``START`` must be taken as above.

A short request may show in a single status copy, which a read every ten
``ring_clk`` cycles can miss. Such a request is therefore judged by the
outcome of the ``START`` writes and the cleared ``CODE_VALID`` rather than by a
read of ``BIST_ACTIVE``.

The planted fault ``tests/faults/start_after_bist_taken.patch`` takes the
core's drop of a late ``START`` out of a copy of the RTL. Before the gaps
above, the run failed on it for six of the seeds 1 to 8 and passed for seeds 2
and 5, whose only accepted ``START`` reached the core while the request still
held it, and a dropped ``START`` was judged by ``RUNNING`` alone, first read
about 27 ``ring_clk`` cycles after the write. Now every seed fails on it.
``make bist-start-bad`` applies the patch to a copy of ``rtl/``, runs ``bist``
on seeds 1 to 8 in the four-state simulator, and passes only if each seed
fails with ``(Memory BIST: a START after a request must not run)``; each
failed on a ``STATUS`` read with ``RUNNING``, 17 to 27 ``ring_clk`` cycles
after a ``START`` accepted 2 to 40 ``clk`` cycles after the fall. With the
``RUNNING`` check taken out of a copy of the bench, seeds 1, 2 and 5 failed on
the stream instead, on the first beat of the profile that the cleared
configuration gave. ``make bist-start`` runs the same seeds on the RTL, and
all pass. The two targets took 10 and 12 seconds of wall time, and 29
seconds together on a loaded machine.

The case still has known weaknesses:

- It judges the rule at the ports. A ``START`` that set ``RUNNING`` for less
  than the time between two status copies (about six ``ring_clk`` cycles),
  and counted no whole interval before it cleared, would leave nothing in
  ``STATUS``, the stream or ``STICKY``, and pass.
- Which ``START`` reaches the core after its release depends on the RTL's
  synchronizers and the length of its hold, which the interface states only
  as a few ``clk`` cycles. On this RTL the gaps of 4 cycles or more do, and
  the demand for two accepted ones fails if a change of the status copy's
  timing gets them refused, which the interface would allow; the gaps then
  need review.
- Sign-off runs seed 1 alone; ``make bist-start`` and ``make
  bist-start-bad`` cover seeds 1 to 8.

Memory faults
-------------

The memory test is also run against faulty memories, outside the sign-off
bench, with ``tests/bist_tb.sv``. It starts the test after reset and reads the
result at the pins, in ``STATUS`` and in ``BIST_FAIL_MAP`` over the ring,
before and after ``mbist_en`` falls. ``scripts/make_stuck_sram.py`` writes a
copy of the PDK's behavioural two-port model with one fault, which only the
macro whose instance path holds a given name takes, and the run uses the copy
in place of the kit's model. The bench is given the map that the test must
leave (``+fail_map``) and passes only if ``mbist_fail`` and exactly that map
show at every read. A run also fails unless exactly one macro reports the
fault.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Fault
     - Macro and cell
     - ``BIST_FAIL_MAP``
   * - Stuck at 0, stuck at 1
     - ``u_acc_c1_b0_q`` (accumulator channel 1, buffer 0, Q), address 100,
       bit 7
     - bit 9 (0x200)
   * - Address fault
     - ``u_acc_c0_b1_i`` (channel 0, buffer 1, I): address 100 reaches the row
       of 101 on both ports, and row 100 is never written or read
     - bit 6 (0x040)

March C- finds the cell stuck at 0 at its first read of 1, and the address
fault when the 1 written through address 100 is read back at 101. With the
BIST data held at 0 (mutant 95) neither is found, because every write and
every expected value is 0. A coupling fault is not modelled, and the
single-port 64x64 macros are not given faults.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Target
     - Design
     - Faults and the map each must leave
   * - ``bist-faults``
     - RTL files of ``design.json``, and a copy of ``rtl/`` with
       ``tests/faults/mutant_95.patch``
     - RTL: stuck at 0 and stuck at 1 (0x200), address fault (0x040).
       Mutant: stuck at 0 and address fault (0), stuck at 1 (0x200).
   * - ``bist-netlist-faults``
     - ``GATE_NETLIST``
     - stuck at 0 (0x200), address fault (0x040)
   * - ``bist-netlist-bad``
     - ``GATE_NETLIST``
     - stuck at 1, which must fail the bench with ``mbist_fail`` 1 and 0x200

The results on the RTL of release 1.2 and on the final netlist of its release
run (``mbist_fail`` and ``BIST_FAIL_MAP``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Fault
     - RTL
     - Mutant 95
     - Final netlist
   * - Stuck at 0
     - 1, 0x200
     - 0, 0
     - 1, 0x200
   * - Stuck at 1
     - 1, 0x200
     - 1, 0x200
     - 1, 0x200
   * - Address fault
     - 1, 0x040
     - 0, 0
     - 1, 0x040

Every march ended 5,136 ``clk`` cycles after ``mbist_en`` rose. ``make
bist-faults`` (six runs) took 4 to 5 seconds of wall time, and ``make
bist-netlist-faults`` (two runs) 5 seconds.

Both targets were seen to fail on bad inputs:

- With ``MUTANT_95_PATCH=tests/faults/start_after_bist_taken.patch``, a
  change that leaves the march alone, the stuck cell at 0 and the address
  fault failed the runs of that copy with ``FAIL mbist_fail = 1 with
  mbist_done, expected 0``.
- With ``BIST_FAULTS_TREE`` set to a copy of the RTL that holds the mutant,
  the same two faults failed the design's runs with ``FAIL mbist_fail = 0
  with mbist_done, expected 1``, and the patch did not apply a second time.
- An empty patch (``MUTANT_95_PATCH=/dev/null``) failed as one that did not
  apply or changed nothing.
- ``STUCK_INSTANCE=u_acc_c1_b0_x``, which names no macro, failed both targets
  with ``0 macros took the fault``, and ``ADDRESS_FAULT_INSTANCE=u_acc``
  failed with ``8 macros took the fault``.
- ``SIM_SECONDS=1`` failed every run with no verdict (exit 124), and a
  missing ``GATE_NETLIST`` failed with ``FAIL memory BIST: ... is missing``.

Surviving mutants
-----------------

A mutant survives when every run still passes with it. Each survivor was
rebuilt by hand in a copy of the RTL and run through the twelve runs of the
bench. Where the mutant could be seen at the ports within the interface
specification, a directed check was added to an existing run. Where it could
not, the reason is given below, and the rebuilt mutant gave a port trace (every
output on every ``clk`` and ``ring_clk`` edge) equal to that of the design in
all twelve runs. The four survivors of this draw, 2, 17, 95 and 102, were
rebuilt again for the bench of release 1.1 and run in the four-state
simulator on seed 1: each passed all twelve runs with a port trace equal to
the design's.

The numbers are those of the mutant draw with the default seed over the RTL
of release 1.1, as ``make signoff-function`` runs it (``signoff run
signoff/quenda_corr.toml --only lock,design,bench,coverage,mutants``).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Port effect and test
   * - 1
     - ``replay_sequencer.sv:353``: the ``sign_remainder`` field of the
       replay context is not reset (synthesis splits the ``replay`` register
       by field).
     - None. Proved to change no output by the sign-off command in both
       mutant runs of release 1.1, and replaced by mutant 30 (caught by
       ``stalls``). At release 1.0 its proof did not finish in time and it
       stood as a survivor, which it becomes again whenever the proof runs
       out of time. The reason: the field is read only by the continuation
       of a running segment and by the sign tracker at a group 0 token. Both need a segment that
       has started since the reset, and every segment start loads the whole
       context from ``next``. A reset still sets ``replay.last`` and clears
       ``active``, so the old value is overwritten before any read. A checker
       bound to the sequencer counted no read before the first load after a
       reset in any run.
   * - 2
     - ``code_store.sv:68``: the read enable of code buffer 0 is stuck at 1.
     - None. A code write into buffer 0 also drives the word through to the
       macro output. The window takes a word three edges after its own read
       request, and a write-through reaches that word only if the write was
       accepted in the same cycle as a read of the same buffer, which the
       store never does. Idle cycles have the memory enable low.
   * - 17
     - ``sram_1p_64x64.sv:37``: the BIST read enable of sample buffer 1 is
       stuck at 1.
     - None. BIST writes to that macro also drive the data through to its
       output. The compare strobe samples the capture register two edges
       after each BIST read, before a following write reaches it, and the
       march ends with reads of 0, so the macro and its output end as in the
       design. The core is held idle during the test, and a sample is always
       written before it is read.
   * - 95
     - ``memory_bist.sv:128``: the case match for ``BIST_MARCH`` is stuck at
       0 in the logic of ``bist_data``, which keeps its reset value of 0, so
       every march element writes and expects 0.
       ``tests/faults/mutant_95.patch`` rebuilds it (the draw with the default
       seed over the RTL of release 1.2 gives it the same number).
     - None with good memories, where the test passes either way and leaves
       every macro cleared. It stays a survivor of the sign-off mutant check,
       because the bench cannot make a faulty memory, and the interface
       specification does not state the contents left by a test that
       ``mbist_en`` ends early. Outside the bench, ``make bist-faults`` runs
       the march with a faulty copy of the kit's two-port model (`Memory
       faults`_). On the RTL a cell stuck at 0 and an address fault each give
       ``mbist_fail`` 1 with their own bit of ``BIST_FAIL_MAP`` (0x200 and
       0x040). On the mutant both pass with ``mbist_fail`` 0 and a map of 0,
       and only a cell stuck at 1 fails (0x200), as on the RTL.
       ``make bist-netlist-faults`` gives the RTL's results for both faults on
       the final netlist.
   * - 102
     - ``sample_input.sv:76``: ``clear`` (the memory test's hold of the core)
       is taken as 0 in the logic of ``segments_needed`` alone, which then
       follows ``interval_length`` while the core is held as well.
     - None. Rebuilt by hand (``segments_needed`` in a block of its own
       without the ``clear`` branch) and run through the twelve runs on seed
       1: all twelve passed, and the port trace was equal to the design's in
       all twelve. The mutant acts only when the hold begins in the one cycle
       of the interval length pulse on a running core, which no run of the
       bench produced. A directed run outside the bench, which timed
       ``mbist_en`` from the sequencer's state, produced it four times with
       a newly committed length: ``segments_needed`` then held 8 or 12
       where the design kept 4, with ``length_known`` cleared, and through
       the restart that followed and two profiles the port trace stayed
       equal to the design's. The value is never read: ``segments_needed``
       is read only through ``interval_complete``, which needs
       ``length_known``, and the clear branch clears ``length_known``, which
       is set again only in the cycle that loads ``segments_needed`` from a
       new interval's length. The mutant is equivalent at the ports, so no
       test can catch it; the sign-off command's proof did not finish.
   * - 108
     - ``replay_sequencer.sv:348``: a context is chosen again while one is
       already waiting.
     - Caught by ``long_range``. A ``START`` is sent as soon as ``RUNNING``
       reads 0 after a ``STOP`` (85 cycles after the last sample), while the
       stopped interval is still replayed. The mutant chooses again when that
       replay reaches its last group, and the first profile of the new start
       no longer matches the reference.
   * - 109
     - ``memory_bist.sv:128``: the BIST never enables the four 64x64 macros.
     - Caught by ``bist``. Both code buffers hold codes before the test. The
       interface specification (Memory BIST) states that the test leaves
       every macro cleared, so after it two commits with ``SWAP`` and no code
       words must correlate with a code of zeros, one on each buffer. The
       mutant keeps the old codes and the first profile fails.
   * - 110 of release 1.0
     - ``replay_sequencer.sv:748``: the sign rows of the leaving bins are
       loaded at every group token of an interval's first segment instead of
       at group 0 alone. Not drawn at release 1.1.
     - None. The rows are loaded from the applied sign rows, which change
       only when an interval's first segment starts, when the core takes a
       commit with no replay running, or when BIST clears the core (which also
       drops every token). None of these can happen during the six groups of
       a first segment, because the ring refuses a commit with ``L*M`` below
       256, so every interval has at least four segments. A checker bound to
       the sequencer found no extra load with another value in any run.

The mutant run with these checks leaves mutants 2 and 17 of the 30 drawn over
all modules and mutants 95 and 102 of the 20 drawn in control logic. Mutant 1
was proved and replaced by 30, and mutant 101 was set aside by rule and
redrawn. The draw moved with the RTL of release 1.1, not with the bench: the
changed ``profile_drain.sv`` brought a new control mutant, 106
(``profile_drain.sv:211``, ``entry_channel[4]`` stuck at 1, caught by
``model_case``), which moved the later numbers up by one and took the old
mutant 110 out of the draw. The mutants check alone (``signoff run
signoff/quenda_corr.toml --only mutants``) on an export of commit ccfcae3,
with the RTL and bench of release 1.0, drew the mutants with the numbers of
release 1.0 and left 1, 2, 17, 95, 102 and 110; on this tree it drew and
judged as ``make signoff-function`` did. Mutant 102 had entered the draw at
release 1.0 with the memory test's start rule (Memory BIST and commands),
which moved the draw over the changed RTL.
