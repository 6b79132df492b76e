Quenda-CORR verification
========================

``quenda_corr`` is verified at its ports by the self-checking testbench
``tb/quenda_corr_tb.sv``, which is written from the interface specification
and runs twelve times with ``+test=NAME``. A comma-separated list of names
runs the cases in turn in one simulation, each from both resets, as at
power-up, and with a seed of its own name. A name may carry its own seed as
``NAME:SEED``, and the others take ``+seed`` (1 if not given). The runs are
listed under Verification in the design specification. Sign-off builds the same bench on
the RTL, measures line and branch coverage over all runs, and draws mutants of
the RTL that the runs must catch. The 64-lane derivative ``quenda_corr_l64`` is
verified by the same bench, built for it through two defines (`The 64-lane
derivative`_).

The bench also runs in the four-state simulator on any tree of RTL:
``make bench-tree BENCH_TREE=DIR`` runs every run of ``design.json`` on the
files of ``DIR/rtl`` (``BENCH_TESTS`` and ``BENCH_SEEDS`` choose runs and
seeds), for an export of a commit's ``rtl/`` or a copy with a planted fault.
With ``DESIGN=quenda_corr_l64`` this and every other bench target reads
``designs/quenda_corr_l64.json`` instead.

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
reset. Release 1.4 moves the start of ``PROFILE_BUSY`` to the interval's last
sample (`Release 1.4: PROFILE_BUSY from the last sample`_), and the checks
below are those of the bench at release 1.4.

The reference model gives ``REVISION`` 0x03 (``id_register``) and the drain's
hold as ``Drain`` (``finish``, ``handshake``, ``abandon`` and
``profile_busy``). ``tests/test_model.py`` follows it beat by beat over the
model's own stream, through a queued profile and after an abandon.

Checks on every STATUS read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream checker keeps three levels in time:

- A profile is surely owed from the last sample of an interval that
  accumulates until its last beat is taken. The bench takes an interval as
  accumulating in a run that allows no drop, if its last sample came before
  the ``STOP`` took effect and no earlier interval has been shown dropped by
  ``DROP_COUNT``. Up to release 1.3 the level began at the profile's first
  beat.
- A profile may be owed from the last sample of an interval that can still
  have a profile until its last beat is taken.
- The core is surely running from the ``STATUS`` read that shows the
  ``START`` until the last sample that it takes before a ``STOP``. A ``STOP``
  written within four samples after an interval's end is taken to end that
  interval, because it may reach the core before the next sample. A session
  in which samples come faster than every sixth cycle can overrun, so the
  level ends for it when they do.

None of the levels holds while ``rst_n`` is low, while ``mbist_en`` is high,
or while the sink waits for a cut stream to fall. Every ``STATUS`` read that
the node serves, in every run, is judged on the 20 ``ring_clk`` cycles before
the edge that takes byte 4, widened by six ``clk`` cycles for the
synchronizers:

- ``PROFILE_BUSY`` must read 0 when no profile may have been owed at any time
  in that window.
- ``PROFILE_BUSY`` must read 1 when a profile was surely owed throughout it.
- ``RUNNING`` and ``PROFILE_BUSY`` must not both read 0 when, throughout it,
  the core was surely running or a profile surely owed.

The last two rules are not applied within 30 ``ring_clk`` cycles after
``ring_rst_n`` was low. The status copy takes both fields at one ``clk`` edge
inside the window, and on a ``STOP`` the core clears ``RUNNING`` at the edge
that takes the last sample, where the owed profile begins. A read whose window
holds that edge is judged by the third rule alone, and a later read whose
whole window follows the edge by the second as well. Other reads are not
judged. Each run prints how many reads were judged each way.
``ring`` checks ``ID`` whole with ``REVISION`` 0x04, and after its last commit
reads ``STATUS`` back to back until one read is judged with a profile owed and
no beat or ``m_axis_tvalid`` in its window, between an interval's last sample
and the drain.

Stop cases
~~~~~~~~~~

Each case writes ``STOP`` in an interval and polls ``STATUS`` until one read
shows ``RUNNING`` 0 and ``PROFILE_BUSY`` 0, as the interface specification
gives the sequence from release 1.4, and then raises ``mbist_en`` or pulls
``rst_n`` low. ``RUNNING`` must read 0 within the time the case gives. The
read that ends the poll is held to the stream before the third rule above:
``m_axis_tvalid`` must be low, no beat of a profile may be taken, and every
interval up to the stopped one must have its profile, which the stream
checker compares with the bench's reference. ``L*M`` is 256 throughout, and
``m_axis_tready`` is random at 60 % unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case and part
     - Stimulus and checks
   * - ``drain_stop``, before a core reset
     - ``m_axis_tready`` is held low from the first beat of interval 0's
       profile until 560 ``clk`` cycles after the last sample of interval 1,
       in which ``STOP`` is written, so that interval 1's profile is queued.
       The poll starts at the ``STOP``, and ``RUNNING`` must read 0 within
       337 ``ring_clk`` cycles. At least one poll must find ``PROFILE_BUSY``
       set 20 ``ring_clk`` cycles into the queued profile.
       ``CORE_IN_RESET``, ``RUNNING`` and ``PROFILE_BUSY`` read 0 after the
       release.
   * - ``drain_stop``, before BIST
     - The same with ``STOP`` in interval 2, then a whole memory test.
   * - ``drain_stop``, BIST during a profile
     - ``mbist_en`` rises 40 beats into channel 1 (70 % ready) and falls 300
       ``clk`` cycles later. ``STATUS`` is read back to back for 50
       ``ring_clk`` cycles, and at least two reads must be judged where no
       profile may be owed.
   * - ``drain_stop``, core reset during a profile
     - The same with ``rst_n``, the reads starting at its release.
   * - ``drain_stop``, BIST and core reset before the drain
     - The same two, with ``mbist_en`` raised, and then ``rst_n`` pulled low,
       60 to 260 ``clk`` cycles after the last sample of interval 0, when
       only the owed profile holds ``PROFILE_BUSY``. Release 1.4.
   * - ``stop_wait``
     - ``STOP`` in interval 1, after interval 0's profile has been sent.
       ``RUNNING`` must read 0 within 30 ``ring_clk`` cycles of the last
       sample, and the poll starts 460 ``clk`` and then 20 ``ring_clk``
       cycles later, as parts of ``REVISION`` 0x03 need. At least one poll
       must find ``PROFILE_BUSY`` set. Once before a core reset and once
       before a memory test cut short.
   * - ``stop_single``
     - As ``stop_wait`` with no wait, the poll starting at the last sample.
       At least one read must be judged across that sample by the third rule.
   * - ``stalls``, a ``STOP`` in a dropped interval
     - ``m_axis_tready`` is low from the first beat of the next profile, the
       interval after it queues, and the one after that, in which ``STOP``
       is written, finds no free buffer. Once ``RUNNING`` reads 0,
       ``DROP_COUNT`` must show the drop, and a profile for that interval then
       fails the run. ``m_axis_tready`` turns random, the poll must end once
       the two profiles owed have been sent, and 50 ``ring_clk`` cycles of
       reads must have two judged where no profile may be owed. Release 1.4.

The bench may have twelve runs at most, so the sign-off bench runs
``drain_stop``, ``stop_wait`` and ``stop_single`` after ``core_reset`` in one
simulation, with seed 1 and then with seed 2
(``+test=core_reset,drain_stop,stop_wait,stop_single,core_reset:2,drain_stop:2,stop_wait:2,stop_single:2``).
``core_reset`` keeps its stimulus.

Planted faults
~~~~~~~~~~~~~~

``make profile-busy`` runs ``drain_stop``, ``stop_wait``, ``stalls`` and
``ring`` on seeds 1 to 8 in the four-state simulator. ``make
profile-busy-bad`` applies each patch of ``tests/faults`` below to a copy of
``rtl/`` and passes only if each of its runs fails on each of the eight seeds
with the message given. The patches of release 1.2 were brought onto the RTL
of release 1.4 with its flag left as it is, and the four ``profile_owed``
patches act on the flag itself.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Patch
     - Change
     - Run and message
   * - ``profile_busy_stuck_0``
     - ``PROFILE_BUSY`` stuck at 0
     - ``drain_stop``: read clear while a profile was owed throughout the
       window. ``stop_wait``: ``RUNNING`` and ``PROFILE_BUSY`` read 0 while
       the core was running or a profile owed
   * - ``profile_busy_stuck_1``
     - stuck at 1
     - ``drain_stop``: read set with no profile owed
   * - ``profile_busy_first_tlast``
     - cleared at the handshake of channel 0's ``tlast``
     - ``drain_stop``: read clear while a profile was owed
   * - ``profile_busy_without_queue``
     - cleared at the last beat although a profile is queued
     - ``drain_stop``: read clear while a profile was owed
   * - ``profile_busy_kept_by_bist``
     - not cleared when BIST abandons the stream
     - ``drain_stop``: read set with no profile owed
   * - ``profile_busy_kept_by_reset``
     - not cleared by a core reset
     - ``drain_stop``: read set with no profile owed
   * - ``profile_owed_never_set``
     - the flag of release 1.4 never set, so ``PROFILE_BUSY`` is that of
       release 1.2
     - ``ring``: read clear while a profile was owed. ``stop_wait``:
       ``RUNNING`` and ``PROFILE_BUSY`` read 0 while the core was running or
       a profile owed. ``stop_single``: ``PROFILE_BUSY read 0 with 1 of the 2
       profiles of the stopped session sent``
   * - ``profile_owed_kept_by_bist``
     - the flag not cleared by BIST
     - ``drain_stop``: read set with no profile owed
   * - ``profile_owed_kept_by_reset``
     - the flag not cleared by a core reset
     - ``drain_stop``: read set with no profile owed
   * - ``profile_owed_by_dropped_interval``
     - the flag also set by a dropped interval
     - ``stalls``: read set with no profile owed
   * - ``revision_left_at_3``
     - ``REVISION`` 0x03
     - ``ring``: ``REVISION`` 0x03, expected 0x05 (0x04 up to release 1.4)
   * - ``revision_left_at_4``
     - ``REVISION`` 0x04, added at release 1.5
     - ``ring``: ``REVISION`` 0x04, expected 0x05

Every fault failed on every seed as expected, 112 runs in 77 seconds. Two
messages differ from release 1.2, because the bench now judges earlier reads.
Stuck at 0 fails ``stop_wait`` on the third rule, at the first read with
``RUNNING`` 0, which comes before the wait. The fault without the queue fails
on the sure level, which no longer falls between a profile and the one queued
behind it, and so judges the read before the stop sequence ends. The two
flag faults of BIST and core reset fail on the cases before the drain, which
release 1.2 did not have. At release 1.2, ``ring`` also failed on seed 1 on
both stuck faults, ``bist`` on both stuck faults, the first-``tlast`` fault and
the kept-by-BIST fault, and ``core_reset`` on stuck at 1 and the kept-by-reset
fault. No fault survived.

A stop with no wait
~~~~~~~~~~~~~~~~~~~

``RUNNING`` clears at the stopped interval's last sample, but up to release
1.3 the drain held its profile only when the replay of the last segment had
written the last bin, about 400 ``clk`` cycles later. If every earlier profile
had been sent by then, ``PROFILE_BUSY`` read 0 in between, and BIST or a core
reset abandoned the profile. ``stop_single`` showed it: on every seed from 1
to 8 the first poll, 74 ``clk`` cycles after the last sample, read
``PROFILE_BUSY`` 0 with one of the two profiles sent and none on the stream,
and ``make stop-single`` passed only if every seed failed in this way.

Release 1.4 covers the gap, and the targets are turned round. ``make
stop-single`` passes only if ``stop_single`` passes on every seed from 1 to 8.
``make stop-single-old`` builds ``rtl/`` of commit c1b459a (release 1.2 and
1.3) by taking release 1.4's change back from a copy of the RTL
(``tests/faults/release_1_3_rtl.patch``, written by ``make release-1-3-patch``,
which shows the patched copy equal to the commit's ``rtl/``), runs the same
bench on it, and passes only if every seed fails with ``PROFILE_BUSY read 0 with 1 of the 2 profiles of the stopped
session sent``. That message comes first, at the first read with ``RUNNING``
0, because a read that ends the stop sequence is held to the stream before the
third rule of every read. On that RTL ``stop_wait`` now fails on the third
rule, at the read that first shows ``RUNNING`` 0 before the wait, ``ring``
fails on ``REVISION`` 0x03, and ``drain_stop`` passes.

Skipping the wait could also cut a packet on release 1.3. A copy of the bench
that read ``STATUS`` back to back after ``RUNNING`` read 0, with
``m_axis_tready`` high, found ``PROFILE_BUSY`` 0 in every read up to 458
``clk`` cycles after the last sample. By that read 39 beats of the profile had been taken, because the copy
lagged the drain, so firmware that polled first at that moment would have
reset the core in the middle of the packet.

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

Known weaknesses of these checks, as of release 1.4:

- In a run that allows drops (``stalls`` from its long stall on) the sure
  level begins at a profile's first beat and falls at its last, as in release
  1.2, because the bench learns of a drop only from ``DROP_COUNT`` or a later
  profile. There, reads in the gap before the drain and within 20
  ``ring_clk`` cycles after a queued profile takes over are not judged.
- For the same reason the possible level stays up after the last sample of a
  dropped interval until a later profile arrives. A ``PROFILE_BUSY`` set by a
  dropped interval is caught only where the bench reads ``DROP_COUNT`` once
  the stream is empty, in the ``STOP`` case of ``stalls``.
- The possible level begins at an interval's last sample, so a
  ``PROFILE_BUSY`` that rose a few cycles early passes.
- ``STATUS`` is read at most once every ten ``ring_clk`` cycles, so a
  ``PROFILE_BUSY`` that drops for a shorter time can pass.
- The running level ends at the earliest sample at which a ``STOP`` can act.
  For a ``STOP`` written within four samples after an interval's end the
  reads across the real end are not judged by the third rule. No case writes
  one there.
- ``workload``, ``hadamard`` and ``model_case`` read ``STATUS`` only outside
  their sessions, so none of their reads is judged with a profile owed or the
  core running. The other runs judge from 8 (``overrun``) to over a thousand
  (``alignment``) reads with a profile owed over their two seeds.
- The read that ends a stop sequence fails first on a cut stream only where
  the second rule cannot judge it. With the sure level from the last sample
  the second rule fails first on every such input tried: the fault without
  the queue, and the RTL of commit c1b459a with ``stop_single`` polling from
  420 ``clk`` cycles after the last sample with ``m_axis_tready`` high, in a
  copy of the bench (a read with ``PROFILE_BUSY`` clear and 24 beats taken,
  on every seed). So the cut-stream message is no longer seen in any target.
- Sign-off runs seeds 1 and 2. The make targets run the stop cases and
  ``ring`` on seeds 1 to 8.

Release 1.4: PROFILE_BUSY from the last sample
----------------------------------------------

Release 1.4 (RTL of commit a2cc5c4) sets ``PROFILE_BUSY`` from the ``clk``
edge that takes the last sample of an interval that accumulates, the edge at
which ``RUNNING`` clears on a ``STOP``, until the handshake of the last beat
of the last profile owed. An interval that is dropped for want of a free
buffer, or abandoned by an overrun, owes none, and a core reset or BIST clears
it. ``RUNNING`` and ``PROFILE_BUSY`` reach ``STATUS`` through the same status
copy, so no read may show both 0 while a profile is owed. ``REVISION`` is
0x04. The interface specification (Stopping before BIST or a core reset)
gives the firmware sequence: write ``STOP``, poll ``STATUS`` until one read
shows ``RUNNING`` 0 and ``PROFILE_BUSY`` 0, then raise ``mbist_en`` or pull
``rst_n`` low, with no timed wait. Parts with ``REVISION`` 0x03 or lower still
need the wait.

The bench changes with it, and no check is removed:

- The sure level begins at the interval's last sample, and every read is
  also judged on ``RUNNING`` with ``PROFILE_BUSY`` (`Checks on every STATUS
  read`_).
- Every stop case ends with the poll of release 1.4 (``stop_wait`` after its
  wait), and the read that ends it is held to the stream. ``stop_single`` joins the sign-off bench in the
  chained run and must judge a read across the last sample.
- New cases: BIST and a core reset between an interval's last sample and the
  drain (``drain_stop``), a ``STOP`` in a dropped interval with ``DROP_COUNT``
  read back (``stalls``), and a read in the gap before the drain (``ring``).
  A profile for an interval that ``DROP_COUNT`` counts as dropped fails the
  run.
- ``ring`` and ``ring_reset`` check ``ID`` with ``REVISION`` 0x04.
- Every run that draws random stimulus repeats its cases with seed 2. The
  run of ``workload`` keeps its single seed and its name, from which sign-off
  takes the activity for power, and its seed 2 runs after ``model_case``,
  whose stimulus comes from files. A failure names its seed, and the watchdog
  allows 5 ms of simulation a case.

Seen to fail
~~~~~~~~~~~~

Each new rule and case was seen to fail on a bad input, on every seed from 1
to 8 in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bad input and message
   * - Sure level from the last sample
     - ``profile_owed_never_set``: ``ring`` reads ``PROFILE_BUSY`` clear
       while a profile was owed, with no beat taken
   * - ``RUNNING`` with ``PROFILE_BUSY``
     - ``profile_owed_never_set`` and the RTL of commit c1b459a: ``stop_wait``
       reads both clear at the first read with ``RUNNING`` 0
   * - Read that ends the stop sequence
     - The RTL of commit c1b459a and ``profile_owed_never_set``:
       ``stop_single`` loses the stopped interval's profile
   * - Cases before the drain
     - ``profile_owed_kept_by_bist`` and ``profile_owed_kept_by_reset``:
       ``drain_stop`` reads ``PROFILE_BUSY`` set with no profile owed
   * - ``STOP`` in a dropped interval
     - ``profile_owed_by_dropped_interval``: ``stalls`` reads
       ``PROFILE_BUSY`` set with no profile owed
   * - A profile for a dropped interval
     - A copy of the bench that takes the drop one interval early: ``stalls``
       fails with ``a profile arrived for interval 25, which DROP_COUNT counts
       as dropped``
   * - A read across the last sample in ``stop_single``
     - A copy of the bench that starts the poll 40 ``ring_clk`` cycles after
       the last sample: ``no STATUS read was judged across the last sample of
       the stopped interval``
   * - A read in the gap in ``ring``
     - A copy of the bench with the sure level of release 1.2: ``no STATUS
       read was judged 20 ring_clk cycles after an interval's last sample and
       before its profile``
   * - ``REVISION`` 0x04
     - ``revision_left_at_3``: ``ring`` reads ``REVISION`` 0x03

No mutant of the sign-off draw falls in the new logic, so six more were built
by hand in copies of ``rtl/`` and run through the twelve runs of
``design.json`` in the four-state simulator. Each was caught:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Runs that fail
   * - flag cleared by BIST alone, never by the freeze
     - 9 of 12, ``PROFILE_BUSY`` set with no profile owed
   * - flag set whenever a buffer accumulates (``interval_done`` stuck at 1)
     - 12 of 12, the same
   * - ``PROFILE_BUSY`` from the flag alone, without the drain
     - 8 of 12, ``PROFILE_BUSY`` clear while a profile was owed
   * - ``interval_accumulates`` from buffer 0 alone
     - 6 of 12, the same or ``RUNNING`` and ``PROFILE_BUSY`` both clear
   * - ``interval_accumulates`` from buffer 1 alone
     - 7 of 12, the same
   * - ``REVISION`` 0x00 (bit 2 inverted)
     - ``ring`` and ``ring_reset``

The planted faults stand for the other mutants of that logic: the flag never
set (``interval_done`` or ``interval_accumulates`` stuck at 0), set by a
dropped interval (``interval_accumulates`` stuck at 1), kept by BIST (``clear``
stuck at 0), its reset lost, and ``REVISION`` 0x03.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Run at commit d2c7ad0 in the four-state simulator, and by the sign-off
command in Verilator, on a machine shared with a layout run:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Result
   * - ``make stop-single``
     - 8 of 8 seeds pass; ``RUNNING`` and ``PROFILE_BUSY`` read 0 1,418 to
       1,466 ``clk`` cycles after the last sample, after the profile
   * - ``make stop-single-old``
     - 8 of 8 seeds fail with the lost profile, as expected (10 s for the
       two targets)
   * - ``make profile-busy``
     - 32 of 32 runs pass, 45 s
   * - ``make profile-busy-bad``
     - 112 of 112 runs fail as expected, 106 s (77 s at commit 21472ec on a
       quieter machine)
   * - ``make bench-tree`` with every run of ``design.json``
     - 12 of 12 pass
   * - ``signoff run signoff/quenda_corr.toml --only design,bench``
     - PASS at commit 21472ec, 15.7 s of simulation for the twelve runs, of
       40 allowed (8.9 s with seed 1 alone and without ``stop_single``)
   * - ``signoff run signoff/quenda_corr.toml --only lock,design,bench,coverage,mutants``
     - PASS for all five checks in 293 s, with 15.0 s of simulation for the
       twelve runs, lines 98.8 %, branches 97.6 %, mutants 27 of 30 and 18 of
       20

CI runs ``profile-busy``, ``profile-busy-bad``, ``stop-single`` and
``stop-single-old``, 2 to 2.7 minutes together, up to 80 seconds more than at
release 1.2. ``stop-single-old`` needs the history of the repository up to
commit c1b459a, which a shallow clone lacks.

The mutant draw and its survivors are given under `Surviving mutants`_.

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

The numbers are those of the mutant draw with the default seed, as ``make
signoff-function`` runs it (``signoff run signoff/quenda_corr.toml --only
lock,design,bench,coverage,mutants``). The draws over the RTL of releases 1.1
to 1.4 hold the same mutants, and the places below are those of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Port effect and test
   * - 1
     - ``replay_sequencer.sv:354``: the ``sign_remainder`` field of the
       replay context is not reset (synthesis splits the ``replay`` register
       by field).
     - None. Proved to change no output by the sign-off command in both
       mutant runs of release 1.1, and replaced by mutant 30 (caught by
       ``stalls``). At release 1.0 its proof did not finish in time and it
       stood as a survivor, which it becomes again whenever the proof runs
       out of time, as in the runs of release 1.3 and 1.4. The reason: the field is read only by the continuation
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
     - ``sample_input.sv:79``: ``clear`` (the memory test's hold of the core)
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
       new interval's length. Release 1.4 also sets ``PROFILE_BUSY`` from
       ``interval_complete`` (as ``interval_done``), which reads
       ``segments_needed`` in the same way. The mutant is equivalent at the
       ports, so no test can catch it; the sign-off command's proof did not
       finish.
   * - 108
     - ``replay_sequencer.sv:349``: a context is chosen again while one is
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

The draw over the RTL of release 1.4 did not move: the new flag and its two
inputs drew no mutant, and the lines added to ``profile_drain.sv``,
``replay_sequencer.sv`` and ``sample_input.sv`` only moved the places of
mutants 1, 102, 106 (``profile_drain.sv:234``) and 108. With the bench of
release 1.4 on both seeds, 27 of 30 were caught over all modules and 18 of 20
in control logic, the survivors were 1, 2 and 17, and 95 and 102, and mutant
101 was set aside by rule and redrawn, as in the record run of release 1.3.
The mutants of the new logic are covered under `Release 1.4: PROFILE_BUSY from
the last sample`_.

The 64-lane derivative
----------------------

``quenda_corr_l64`` (``rtl/derivatives/quenda_corr_l64.sv``) instantiates
``quenda_corr`` with ``LANES`` 64 and the same ports. A profile has 384 bins a
channel, 768 beats in all, and ``ID`` reads 0x51430440. The testbench and the
benches of ``tests/`` are built for one level at a time, selected by two
defines that the bench of each design file gives:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Define
     - ``design.json`` (none given)
     - ``designs/quenda_corr_l64.json``
   * - ``DUT``
     - ``quenda_corr``
     - ``quenda_corr_l64``
   * - ``EXPECTED_LANES``
     - 48
     - 64

The make targets of ``tests/tests.mk`` read the design file of the level that
``DESIGN`` selects and pass its defines to the simulator (``BENCH_DEFINES``).
For ``quenda_corr`` they give no define, and every command line is the one of
release 1.4 (compared with ``make -n`` for every bench and gate-level target).

Lane count
~~~~~~~~~~

Every run reads ``ID`` at power-up, and again when a case with another seed
starts from both resets, and fails unless ``LANES`` equals ``EXPECTED_LANES``,
with ``ID reads 0x51430430, whose LANES (bits 7:0) is 48, expected 64 for the
level that the bench was built for``. The bench of release 1.4 took any count
from 48 to 64, and ``model_case`` fell back to the bench's own reference when
its case was made for another count. Neither is left.

``make bench-lanes-bad`` builds the bench on the RTL files of ``design.json``
with ``EXPECTED_LANES=64`` in the four-state simulator, runs ``workload`` and
passes only if the run fails with that message. ``make bench-lanes`` builds the
bench of each level from its design file and runs ``model_case``, which must
pass. CI runs both, about 4 seconds together.

Model case
~~~~~~~~~~

``model/make_case.py --lanes 64`` writes the case of 64 lanes into
``tests/cases/lanes_64``, and the first line of each file names that command.
``model_case`` reads the case of its lane count, ``tests/cases`` at 48 lanes
and ``tests/cases/lanes_N`` otherwise, and fails if the configuration file
gives another count. The files of the 48-lane case are unchanged, and ``make
model-test`` checks both cases against the model.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 48 lanes
     - 64 lanes
   * - ``L``, ``M``, ``OFFSET``
     - 256, 2, 37
     - 512, 2, 200
   * - Echoes (bin, sign row)
     - 200, channel 0
     - 200, channel 0; 330, channel 1
   * - Beats compared
     - 1,152
     - 1,536

At 64 lanes the bins span 384 chips. With a code of 256 chips each bin from 256
on has the partial sums of the bin 256 below it and differs from it only by
the sign of the neighbouring repetition, and with the rows of the 48-lane case
the two were equal, so bins 288 to 383 would only have repeated bins 32 to 127.
The 64-lane case therefore uses a code of 512 chips. Its offset takes bins 312
to 383 past ``L``, and the echo at bin 330 (``r`` = 530) shows in the upper
bins alone. ``tests/test_model.py`` holds the files to the model, the echo of
channel 1 to bin 330, and every bin from 256 on apart from the one 256 below
it.

Seen to fail, on copies of the case folder: one bit of bin 330 of channel 1
changed in the profile file failed with ``model case interval 0, beat 714
(channel 1 bin 330)``, and the 48-lane configuration file in the 64-lane
folder failed with ``the model case ... was made for 48 lanes, and ID gives
LANES 64``.

Stall budget
~~~~~~~~~~~~

The interface specification (Accumulator buffers and dropped intervals) drops
an interval whose buffer, chosen with its context, is still draining. The
buffer of interval ``i + 2`` is the one that interval ``i`` filled, and it is
chosen at the start of the last group of the replay of interval ``i + 1``'s
last segment. At the shortest interval, with ``m_axis_tready`` high from the
profile's first beat on:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step, from the last sample of interval ``i``
     - 48 lanes
     - 64 lanes
   * - Last sample of interval ``i + 1`` (256 samples, six cycles each)
     - 1,536
     - 1,536
   * - Buffer choice of interval ``i + 2``: replay start 2, five groups 320
     - 1,858
     - 1,858
   * - First beat of interval ``i``'s profile (measured)
     - 442
     - 458
   * - Profile (``2*BINS`` beats)
     - 576
     - 768
   * - Cycles that ``m_axis_tready`` may be low from the first beat
     - 840
     - 632

The bench works out the budget of each stalled profile at its first beat,
from the times of its samples, the choice rule and the profile length, so it
follows the lane count and the measured latency.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Stimulus and checks
   * - ``stall_budget_below``
     - ``L*M`` = 256, with ``L`` of 64, 128 or 256 from the seed. After two
       profiles with ``m_axis_tready`` high, four profiles in a row are each
       held from their first beat for 30 cycles less than the budget (602
       cycles at 64 lanes), with ``STATUS`` read back to back through the
       first two. The run allows no drop: every interval must have its
       profile, whole and equal to the reference, and ``DROP_COUNT``,
       ``DROPPED`` and ``OVERRUN`` read 0 before the first stall and at the
       end.
   * - ``stall_budget_above``
     - The same with one profile held 70 cycles past the budget (702 cycles).
       ``DROP_COUNT`` and ``STICKY`` read 0 at the start of the stall. 40
       ``clk`` and then 20 ``ring_clk`` cycles after the choice,
       ``DROP_COUNT`` must read 1 and ``DROPPED`` be set, and after a write
       of 1 ``DROPPED`` reads 0 while ``DROP_COUNT`` keeps 1. Interval
       ``i + 2`` must be the only one without a profile, the profiles after
       it must match the reference on their own samples, so the code phase
       is kept, and at the end ``DROP_COUNT`` still reads 1 with ``DROPPED``
       and ``OVERRUN`` clear.

A copy of the bench that took the offset from a plusarg placed the RTL's limit
exactly at the budget on seeds 1 and 2: a profile held 631 cycles kept every
interval, and one held 632 cycles dropped interval ``i + 2``. At those offsets
``stall_budget_below`` failed on the first profile after the drop (``profile
mismatch``) and ``stall_budget_above`` failed with ``DROP_COUNT reads 0``.
Both tests pass at 48 lanes as well, where the budget is 840 cycles, but
``design.json`` keeps its runs.

Commit at a START
~~~~~~~~~~~~~~~~~

``commit_at_start`` was written for mutant 108 of the derivative's draw
(`Mutants of the derivative`_). A commit with new settings is written in the
last interval of a session, after that interval's context was chosen, and a
``STOP`` ends the session there. A ``START`` follows as soon as ``RUNNING``
reads 0, while the stopped interval's last segment is still replayed, so the
commit is still free when the ``START`` reaches the core and the first
interval of the new start is chosen with it. ``STATUS`` must then show
``COMMIT_PENDING``, since no replay has started, or the case missed its
window. No sample is sent until a ring reset has cleared ``COMMIT_PENDING``
and a second commit, with every bit of the channel 0 sign row inverted, has
been accepted. The first interval's replay is then more than 64 cycles away,
and the documents do not say which of the two commits it takes, so the run
accepts either, but only whole: the profile must match the reference of one
of them.

``commit_at_start_kept`` also demands that the second commit be used by the
next interval, as the interface specification (Commit and code swap) requires
of a commit that ``COMMIT_PENDING`` still shows. Up to release 1.4 it failed on
every seed from 1 to 8 at both levels with ``interval 1 did not use the commit
accepted after the ring reset``: the start of the first interval's replay,
chosen with the first commit, also acknowledged the second, which was lost
with ``COMMIT_PENDING`` at 0. From release 1.5 the core acknowledges a commit
at the start of a replay only if that interval chose it, so the second commit
stays pending until interval 1 takes it. On every seed from 1 to 8 at both
levels the first interval now takes the first commit whole and interval 1 the
second, and ``commit_at_start_kept`` is in the sign-off bench of both levels
(`Release 1.5: a commit after a ring reset`_).

Runs
~~~~

``designs/quenda_corr_l64.json`` runs the twelve entries of ``design.json``,
with the two stall tests and their seed 2 in the entry of ``stalls``
(``+test=stalls,stall_budget_below,stall_budget_above,stalls:2,stall_budget_below:2,stall_budget_above:2``)
and ``commit_at_start`` (`Commit at a START`_) in that of ``long_range``,
before ``commit_at_start_kept`` of release 1.5
(``+test=long_range,commit_at_start,commit_at_start_kept,long_range:2,commit_at_start:2,commit_at_start_kept:2``).
The results below are those of commit 4128e82, before release 1.5.

``stop_single`` and ``stop_wait`` hold ``m_axis_tready`` random at
``2*BINS*100/960`` percent, 60 % at 48 lanes as before and 80 % at 64, so that
the profile before the stopped interval is sent in about 960 cycles, before
that interval's last sample. At 60 % the 768 beats were still on the stream at
that sample, and ``stop_single`` failed its own demand for a read judged
across it.

Results at commit 4128e82, by the sign-off command in Verilator, on a machine
shared with layout runs:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``signoff run signoff/quenda_corr_l64.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items, 13.7 s of simulation for the twelve runs
       (latency 458 cycles, 6 cycles a sample); 10.4 s before
       ``commit_at_start`` was added, on a quieter machine
   * - ``signoff run signoff/quenda_corr.toml --only lock,design,bench``
     - PASS, 10.3 s of simulation, with the summary lines and beat checksums
       of the bench of release 1.4 in every run
   * - ``signoff run signoff/quenda_corr_l64.toml --only coverage,mutants``
     - PASS in 640 s: lines 98.7 % (1,180 of 1,195), branches 97.4 % (447
       of 459), mutants 28 of 30 over all modules and 20 of 20 in control
       logic
   * - ``make model-test``
     - 74 passed, both cases unchanged
   * - ``make bench-lanes``, ``make bench-lanes-bad``
     - Pass (model case at both levels, and the ID failure)
   * - ``make DESIGN=quenda_corr_l64 bench-tree``, four-state
     - 12 of 12 pass, 19 s; the two stall tests and ``commit_at_start`` pass
       on seeds 1 to 8
   * - ``make DESIGN=quenda_corr_l64 profile-busy profile-busy-bad stop-single
       stop-single-old bist-start bist-start-bad``
     - All pass at 64 lanes, each planted fault failing with its message on
       every seed, 91 s

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Run of ``designs/quenda_corr_l64.json``
     - Seconds
   * - ``workload``
     - 0.27
   * - ``alignment``
     - 2.34
   * - ``reconfig``
     - 1.75
   * - ``stalls`` with the stall budget tests
     - 1.90
   * - ``ring``
     - 0.56
   * - ``core_reset``, ``drain_stop``, ``stop_wait``, ``stop_single``
     - 2.01
   * - ``ring_reset``
     - 0.64
   * - ``bist``
     - 1.02
   * - ``overrun``
     - 0.33
   * - ``hadamard``
     - 0.60
   * - ``long_range`` with ``commit_at_start``
     - 1.85
   * - ``model_case``, ``workload:2``
     - 0.46
   * - All twelve
     - 13.7 of 40

Mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The draw over the derivative differs from that of ``quenda_corr``, because
every instance path starts with ``u_corr``. Fifteen mutants were set aside by
rule and redrawn, and two in control logic were proved to change no output.
The first run, before ``commit_at_start``, left three survivors; mutant 108 is
now caught by that case on both seeds, and mutant 0 by the check of the idle
``ring_out_data``. Mutant 19 is the one survivor.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Port effect and test
   * - 0
     - ``ring_node.sv:146``: bit 3 of the 0 that ``ring_out_data`` takes
       while no byte is sent is inverted, so it reads 0x08.
     - Only ``ring_out_data`` while ``ring_out_valid`` is low, which the
       interface specification now requires to be 0. Since the bench judges
       that value (`Idle ring bytes`_), every run fails on it in the first
       cycle after the ring reset, and sign-off counts it caught by
       ``workload``.
   * - 19
     - ``lane_array.sv:33``: the shadow chain's clock gate is enabled in every
       cycle.
     - None. At 64 lanes the chain shifts in every cycle of a replay, and a
       shift outside a replay moves bins that have already left, which the
       next load overwrites. The sign-off command's proof did not finish. It
       costs 1.0 mW at the workload (`Mutant 19 and its power`_).
   * - 108
     - ``replay_sequencer.sv:739``: the channel 0 sign row is copied from the
       bridge in every cycle instead of at the choice.
     - Caught by ``commit_at_start``: the first interval takes the other
       commit's channel 0 sign row with the rest of the first commit.

Gate-level benches
~~~~~~~~~~~~~~~~~~

``tests/scan_shift_tb.sv``, ``tests/bist_tb.sv`` and ``tests/xcheck_tb.sv``
instantiate ``DUT``, and ``bist_tb`` also reads ``ID`` and fails unless
``LANES`` is ``EXPECTED_LANES``. With ``DESIGN=quenda_corr_l64`` the targets
take:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``quenda_corr_l64``
   * - ``GATE_NETLIST``
     - ``$(FLOW_DIR)/final/quenda_corr_l64.v``, in
       ``build/quenda_corr_l64/flow``
   * - ``SCAN_RECORD``
     - ``$(FLOW_DIR)/cts/scan_chains.txt``, the chains as the clock tree stage
       orders them, since the derivative is a layout of its own and has no
       metal-only change
   * - Flop of ``xcheck-netlist-bad``
     - ``u_corr.u_core.u_profile_drain.m_axis_tvalid$_DFF_PP0_``
   * - RTL targets (``xcheck``, ``sram-rule``, ``bist-faults``)
     - The files of ``designs/quenda_corr_l64.json``

The derivative has no final netlist yet. A copy of its synthesized netlist
passed ``bist-netlist`` (march in 5,136 cycles, ``ID`` 0x51430440),
``bist-netlist-faults`` and ``xcheck-netlist``, and ``bist-netlist-bad`` and
``xcheck-netlist-bad`` failed it as expected. The placed netlist of a
derivative build, with its ``place/scan_chains.txt`` and spare list, passed
``scan-shift`` on eight chains of 1,027 and 1,028 flip-flops (8,218 in all,
107 spare flip-flops), and ``scan-shift-bad`` failed chains 0 and 1 for the
swapped inputs and chain 6 alone for the cut. The RTL targets pass on the
derivative's files. On ``quenda_corr``'s synthesized netlist the gate-level
targets gave the output of release 1.4 with one line more, ``bist_tb``'s
``PASS ID read 0x51430430``, and built with ``EXPECTED_LANES=64`` that bench
failed on it with ``FAIL ID read 0x51430430``.

Known weaknesses
~~~~~~~~~~~~~~~~

- The budget rests on the design specification's moment of the buffer choice
  (Context and commit timing), which the interface gives only as "about 600
  cycles" a shortest interval. A later choice would leave
  ``stall_budget_below`` passing with more margin, and the read of
  ``DROP_COUNT`` in ``stall_budget_above`` is timed from it.
- Each test holds ``m_axis_tready`` low in one block from a profile's first
  beat. Stalls split over a profile, or that begin before the profile, take
  the same time from the budget but are not run.
- The margins are 30 and 70 cycles. The limit measured on this RTL is exactly
  at the budget, so a change of a few cycles in the latency or the drain is
  followed, but not one of more than 30 cycles in the choice.
- A drop in ``stall_budget_below`` fails as a profile mismatch of the next
  interval, not with a message that names the drop.
- A code loaded after a ring reset, while an interval chosen with a commit
  with ``SWAP`` waits for its replay, is written into the code buffer that the
  interval reads, at both levels (`A code loaded after a ring reset`_).
  ``commit_at_start_swap`` shows it and stands in ``tb/pending`` as a miss of
  the RTL of release 1.5. The commit that release 1.4 lost in the same
  situation, without a code load, is used from release 1.5 on.
- Sign-off runs seeds 1 and 2 of the derivative's bench. The targets with
  seeds 1 to 8 pass at 64 lanes when run by hand, but CI runs them for
  ``quenda_corr`` alone.
- The model case of 64 lanes compares one configuration (``L`` 512, ``M`` 2,
  offset 200). The other runs compare every bin with the bench's own
  reference, which follows the interface formula as the model does.
- ``SCAN_RECORD`` of the derivative assumes that its final netlist keeps the
  chains of its clock tree stage. The own checks of run l64-r05 ran the scan
  shift on its final netlist with that record, and every chain passed.
- ``make bench-tree BENCH_SEEDS=2`` fails the entry ``ring,ring:2`` at both
  levels (``CODE_LENGTH`` reads 0x00000003): with seed 2 on the command line the
  entry runs ``ring`` twice on one seed, with no ring reset between them. The
  sign-off runs and the targets with seeds 1 to 8 run each test on its own and
  are not affected; the case was not looked into further.
- The idle ``ring_out_data`` is judged once a cycle, at the falling
  ``ring_clk`` edge, and only with ``test_mode`` low (`Idle ring bytes`_).
  Scan shift, which clocks the ring domain on ``clk``, is not judged.
- Mutant 19 survives, because the shadow chain's clock gate changes no port.
  No run of the bench can catch a clock gate that is open too often, and its
  cost (1.0 mW at the workload) is measured only by ``make mutant-power``,
  which CI does not run.

Release 1.5: a commit after a ring reset
----------------------------------------

Release 1.5 (RTL of commit aed7151) changes when the core acknowledges a
commit. The start of an interval's replay takes the commit that the ring side
offers only if that interval chose it. A ring reset between an interval's
choice and its replay withdraws the chosen commit on the ring side, and a
commit accepted after the reset is then not acknowledged by that replay. It
stays pending, with ``COMMIT_PENDING`` at 1, and the next interval to choose
takes it. ``REVISION`` is 0x05, so ``ID`` reads 0x51430530 at 48 lanes and
0x51430540 at 64. The bench, the reference model (``REVISION`` and
``id_register``) and its tests expect 0x05, and ``make profile-busy-bad`` holds
``revision_left_at_4`` beside ``revision_left_at_3``.

The bench changes with it, and no check is removed:

- ``commit_at_start_kept`` joins the sign-off bench of both levels (`Commit
  at a START`_).
- A new run, ``commit_ring_reset``, drives a ring reset into each phase of a
  commit on a running core (`Phases of a commit against a ring reset`_).
- The stream checker compares each profile only with the commits that its
  interval may use. A commit is barred from an interval when a ring reset
  withdrew it before any choice, or when it reached the core after the
  interval's context was chosen, and a profile that matches a barred commit
  fails with a message that names it.
- ``commit_at_start_swap`` stands in ``tb/pending`` as a miss of this RTL
  (`A code loaded after a ring reset`_).

Phases of a commit against a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``commit_ring_reset`` runs one session at ``L*M`` = 256, with a sample every
sixth cycle, and takes a commit through each phase in turn. Each commit swaps
the code buffers, with a code and configuration of its own (``L`` of 64, 128
or 256 from the seed). It is written 70 to 110 samples into an interval ``i``,
after that interval's replay has started, so that interval ``i + 1`` is the
first that can choose it. ``ring_rst_n`` is held low for three ``ring_clk``
cycles. The bench takes the moments of interval ``i + 1`` from its own
samples. The context is chosen 2 + 5*64 cycles after the last sample of
interval ``i`` (design specification, Context and commit timing), the moment
that the stall budget tests measured at both levels (`Stall budget`_), and the
replay starts two cycles after the 64th sample of interval ``i + 1``. A reset
that misses its window fails the run.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Phase
     - Reset, and how the bench knows that it hit the phase
     - Demand
   * - (a) before the accept
     - ``ring_rst_n`` falls 5 to 15 ns after the ``ring_clk`` edge that
       presents byte 5 of the ``COMMIT`` frame. The run fails unless it fell
       before the edge that would take byte 7. The configuration is then
       written again, a second reset follows, and the ``COMMIT`` after it must
       be refused, because ``L*M`` of the reset values is 64.
     - ``COMMIT_PENDING`` and ``CODE_VALID`` read 0 after the reset, the
       refused ``COMMIT`` sets no ``COMMIT_PENDING``, and no interval ever
       uses the commit.
   * - (b1) after the accept, before the choice
     - ``STATUS`` must show ``COMMIT_PENDING`` after the accept. The reset
       falls 180 to 480 cycles after the accept. The run fails unless that is
       at least 140 cycles, the margin within which every run allows a commit
       to miss an interval (``GUARD_BEFORE``), so that the commit has reached
       the core, and unless the reset fell at least 8 cycles before the choice
       of interval ``i + 1``.
     - The handshake is cleared before any choice, so no interval may use the
       commit: interval ``i + 1`` and those after it keep the configuration in
       use.
   * - (b2) after the choice, before the replay
     - The samples stop at the last sample of interval ``i``, and the reset
       falls 30 cycles after the choice. The run fails unless that is at least
       8 cycles after the choice and 8 before the replay of interval ``i + 1``,
       which waits for its samples. A new commit, which changes the
       configuration alone, is accepted during the pause, and the samples
       resume 20 to 120 ``ring_clk`` cycles later.
     - Interval ``i + 1`` uses the commit whole or not at all, and if not, no
       later interval uses it. ``STATUS`` must still show ``COMMIT_PENDING``
       60 samples into the replay of interval ``i + 1``, and interval
       ``i + 2`` must use the new commit.
   * - (c) after the take-up
     - ``STATUS`` is polled until ``COMMIT_PENDING`` reads 0, at the replay of
       interval ``i + 1``, and the reset falls 0 to 40 ``ring_clk`` cycles
       after that read. The run fails unless a read showed 0 before the
       reset.
     - Interval ``i + 1`` uses the commit, and the intervals after the reset
       keep it, since the core keeps the context that it last took.

After each reset a new commit is accepted, in (a) and (b1) once interval
``i + 1`` has started its replay, so that its profile shows the withdrawn
commit unused. The interval whose replay takes it, ``i + 2`` in (b2), must use
it, and the bench holds the read that first shows ``COMMIT_PENDING`` at 0 to
the start of that replay, as in every run. The interface specification does
not settle whether a chosen interval keeps its commit over a ring reset: the
commit reached the core before the choice (Commit and code swap), but the core
keeps the context that it last took (Resets). So (b2) accepts either outcome,
but never a mix and never a later use.

At six cycles a sample the window of (b2) lasts 64 cycles, too short for a
ring reset and a new commit, which needs the configuration written again
after the reset. The pause in the samples, which the interface allows
(Operation: the spacing of two samples may vary), holds the window open on a
running core, as ``commit_at_start`` holds it open with a ``START`` that
waits for its first sample.

On seeds 1 to 8 at both levels in the four-state simulator (``make
commit-kept``, and the same with ``DESIGN=quenda_corr_l64``) the resets fell:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Phase
     - Position of the reset
     - Outcome
   * - (a)
     - 86 to 93 ns before the edge that would take byte 7
     - never used
   * - (b1)
     - 969 to 1,131 cycles before the choice
     - never used
   * - (b2)
     - 31 cycles after the choice, 1,025 to 1,457 before the replay
     - used whole by interval ``i + 1``
   * - (c)
     - 94 to 305 cycles after the replay
     - used and kept

In every phase the commit accepted after the reset was used by the next
interval. The sample times are exact, so the positions of (b2) are the same on
every seed. The seeds change the configurations and the moments of (b1) and
(c).

A code loaded after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``commit_at_start_swap`` is ``commit_at_start_kept`` with both commits
swapping the code buffers. The first code is loaded during the session, and
the second after the ring reset, before the second ``COMMIT``. On seeds 1 to 8
at both levels the first profile of the new start matches neither commit
(``profile mismatch``, interval 0, beat 0).

The first interval's context, chosen at the ``START`` with the first commit,
names the loadable code buffer, which becomes active only when the interval's
replay starts. The ring reset clears ``COMMIT_PENDING``, which until then
refused code writes, and the core writes the second code into that same
buffer before the replay reads it. A copy of the bench that printed the
sequencer's choices showed, on seed 1 at 48 lanes, interval 0 replaying that buffer with the first
commit's configuration, and interval 1 swapping to the other buffer, which
held the code of the session before. With a second commit that changes the
configuration alone, and no code load after the reset, the same case passed on
seeds 1 to 4 at both levels. A copy of ``commit_ring_reset`` whose new commit
in (b2) loads a code and swaps failed the same way on seeds 1 and 2, in the
profile of interval ``i + 1``, so a pause in the samples is enough, without a
``START``.

The interface specification (Commit and code swap) requires that the old code
buffer is never written while it is read, and every interval must use one
whole context. The run is left in ``tb/pending`` as a miss of the RTL of
release 1.5. The RTL of release 1.4 fails it in the same way (seeds 1 and 2).
``commit_ring_reset`` keeps the
new commit of (b2) to the configuration, so that it judges the rest of that
phase on this RTL.

Seen to fail
~~~~~~~~~~~~

Each new check was seen to fail on a bad input, in the four-state simulator at
48 lanes on seeds 1 and 2 unless the table gives more:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bad input and message
   * - Commit after the reset still pending in (b2)
     - The RTL of release 1.4 (``make commit-kept-old``, seeds 1 to 8):
       ``STATUS reads 0x001 after interval 10 started its replay, so the commit
       accepted after the ring reset was taken by an interval whose context was
       chosen before it``
   * - Commit after the reset used by the next interval
     - The same RTL with a copy of the bench that leaves out the read above:
       ``interval 11 did not use the commit accepted after the ring reset``.
       ``commit_at_start_kept`` fails on it with ``interval 1 did not use the
       commit accepted after the ring reset`` (seeds 1 to 8)
   * - Withdrawn commit never used
     - A copy of the RTL whose bridge keeps offering a commit over a ring
       reset, in (b1): ``interval 6 used the commit of 79103.0 ns, which the
       ring reset withdrew before any interval chose it`` (seed 1)
   * - Commit barred before its first interval
     - A copy of the bench that stops the samples 64 before the end of
       interval ``i`` in (b2), so that the choice follows the new commit, with
       a commit of (b2) that does not swap: ``interval 10 used the commit of
       141343.0 ns, which came after the interval's context was chosen;
       interval 11 is the first that may use it``
   * - One whole configuration in (b2)
     - A copy of the RTL that copies the channel 0 sign row into the staged
       context in every cycle, and one whose replay applies the bridge's offer
       in place of the staged context: ``profile mismatch`` at interval 10 on
       both. The first passed on seed 1 while the new commit's sign row was
       random, so that commit now takes the inverse of the reset commit's row
   * - Window of (a)
     - A copy of the bench that pulls the reset after byte 7: ``the ring reset
       fell 11.0 ns after the edge that took byte 7 of the COMMIT frame, so the
       case missed its window`` (seed 1)
   * - Window of (b1)
     - The reset 20 to 50 cycles after the read of ``COMMIT_PENDING`` that
       follows the accept: ``the ring reset fell 55 cycles after the accept
       and 1168 before the choice of interval 6`` (seed 1)
   * - Window of (b2)
     - The reset 30 cycles before the choice: ``the ring reset fell -29 cycles
       after the choice of interval 10``
   * - Take-up before (c)
     - No poll of ``COMMIT_PENDING`` before the reset: ``no STATUS read showed
       COMMIT_PENDING 0 before the ring reset``
   * - ``REVISION`` 0x05
     - ``revision_left_at_3`` and ``revision_left_at_4``: ``ring`` reads
       ``REVISION`` 0x03 and 0x04, on seeds 1 to 8

No mutant of either sign-off draw falls in the new term, ``commit_take`` in
``replay_sequencer.sv``, so six were built by hand in copies of ``rtl/`` and
run through the twelve runs of ``design.json`` on seed 1 in the four-state
simulator. Each was caught:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Runs that fail
   * - ``commit_take`` from ``commit_taken`` alone (release 1.4)
     - 2 of 12: ``ring_reset`` with ``commit_ring_reset``, whose commit after
       the reset is taken in (b2), and ``long_range`` with
       ``commit_at_start_kept``
   * - ``commit_used`` inverted in the term
     - 12 of 12, no commit is ever taken (``COMMIT_PENDING still set``)
   * - Stuck at 0
     - 12 of 12, the same
   * - Stuck at 1
     - 6 of 12, profile mismatches and refused writes accepted
   * - ``commit_taken`` stuck at 1 in the term, so that the choice takes the
       commit
     - 2 of 12: ``reconfig`` (``COMMIT_PENDING read as 0`` before the replay
       of the interval that uses the commit) and ``long_range``, where
       ``commit_at_start_kept`` finds its commit taken before the ``START``
       and its window missed. ``commit_ring_reset`` passes on it.
   * - OR in place of AND
     - 3 of 12: ``reconfig``, ``ring_reset`` with ``commit_ring_reset`` (b2),
       and ``long_range``

The RTL of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

``make commit-kept`` passes only if ``commit_at_start_kept`` and
``commit_ring_reset`` pass on every seed from 1 to 8. ``make commit-kept-old``
builds ``rtl/`` of commit bfe4c34 (release 1.4) by taking release 1.5's change
back from a copy of the RTL (``tests/faults/release_1_4_rtl.patch``, written by
``make release-1-4-patch``, which shows the patched copy equal to the commit's
``rtl/``). It passes only if both runs fail on every seed, ``commit_at_start_kept``
with ``did not use the commit accepted after the ring reset`` and
``commit_ring_reset`` with ``was taken by an interval whose context was chosen
before it``. With ``tests/faults/revision_left_at_4.patch`` in place of the
patch both runs passed on seed 1 and the target failed, and with the patch of
release 1.3 it failed on the revision. CI runs both targets for
``quenda_corr``. Only ``make release-1-4-patch`` needs the history of the
repository.

``make release-1-3-patch`` rewrote ``tests/faults/release_1_3_rtl.patch``,
which no longer applied to an RTL with ``REVISION`` 0x05. The patched copy
equals ``rtl/`` of commit c1b459a, which has no derivative, so the patch also
removes the derivative's top and ``make stop-single-old`` now builds
``quenda_corr`` alone.

Runs
~~~~

Both design files keep twelve runs. ``commit_ring_reset`` follows
``ring_reset`` and ``commit_at_start_kept`` follows ``long_range``, each with
its seed 2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Design file
     - Entries
   * - ``design.json``
     - ``+test=ring_reset,commit_ring_reset,ring_reset:2,commit_ring_reset:2``,
       ``+test=long_range,commit_at_start_kept,long_range:2,commit_at_start_kept:2``
   * - ``designs/quenda_corr_l64.json``
     - ``+test=ring_reset,commit_ring_reset,ring_reset:2,commit_ring_reset:2``,
       ``+test=long_range,commit_at_start,commit_at_start_kept,long_range:2,commit_at_start:2,commit_at_start_kept:2``

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Run at commit f91827e in the four-state simulator, and by the sign-off command
in Verilator (``--out build/so_fn48`` and ``build/so_fn64``, one after the
other, each held to four cores), on a machine shared with layout runs:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Result
   * - ``make model-test stop-single stop-single-old commit-kept
       commit-kept-old bench-lanes``
     - All pass in 22 s: 74 model tests with both cases unchanged,
       ``stop_single`` on 8 of 8 seeds and the lost profile on 8 of 8 on the
       RTL of commit c1b459a, 16 of 16 runs of ``commit-kept``, 16 of 16 runs
       failing as expected on the RTL of commit bfe4c34, and the model case at
       both levels
   * - ``make commit-kept commit-kept-old DESIGN=quenda_corr_l64``
     - The same 16 and 16 runs at 64 lanes
   * - ``make bench-lanes-bad profile-busy profile-busy-bad``
     - All pass in 63 s: the 48-lane top failing the 64-lane bench on ``ID``
       0x51430530, 32 of 32 runs, and 120 of 120 runs failing as expected with
       the two ``REVISION`` faults
   * - ``make bench-tree``, seed 1, both levels
     - 12 of 12 pass at each level
   * - ``make bench-tree BENCH_TESTS=commit_at_start_kept BENCH_SEEDS="1 2 3 4 5 6 7 8"``,
       both levels
     - 8 of 8 pass at each level
   * - The same with ``BENCH_TESTS=commit_at_start_swap``
     - 8 of 8 fail at each level with ``profile mismatch`` at interval 0
       (``tb/pending``)
   * - ``signoff run signoff/quenda_corr.toml --only lock,design,bench,coverage,mutants``
     - PASS for all five checks in 9 min 21 s, with 9.8 s of simulation for
       the twelve runs of 40 allowed, lines 98.8 % (1,181 of 1,195), branches
       97.6 % (448 of 459), mutants 29 of 30 and 18 of 20
   * - ``signoff run signoff/quenda_corr_l64.toml --only lock,design,bench,coverage,mutants``
     - PASS for all five checks in 10 min 5 s, with 14.6 s of simulation,
       lines 98.7 % (1,180 of 1,195), branches 97.4 % (447 of 459), mutants 28
       of 30 and 20 of 20

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Run, seconds in Verilator
     - 48 lanes
     - 64 lanes
   * - ``ring_reset``, ``commit_ring_reset``
     - 1.04
     - 1.33
   * - ``long_range``, ``commit_at_start_kept`` (and ``commit_at_start`` at 64
       lanes)
     - 1.46
     - 1.74
   * - All twelve
     - 9.8 of 40
     - 14.6 of 40

In a Verilator build of the 48-lane bench ``ring_reset`` alone took 0.53 s,
``commit_ring_reset`` alone 0.47 s and ``long_range`` alone 1.07 s, each with
both seeds.

Line and branch coverage are those of release 1.4 at both levels, with the
same counts at 64 lanes. The draw over the RTL of release 1.5
holds the mutants of release 1.4, one line later in ``replay_sequencer.sv``
from line 132 and seven lines later after line 494, and none in the new term.

At 48 lanes 29 of 30 mutants were caught over all modules and 18 of 20 in
control logic. Mutant 1 was proved to change no output in this run and
replaced, mutant 2 was set aside by rule and redrawn, and mutant 17 survives.
In control logic mutants 95 and 102 survive and 101 was set aside by rule.
The reasons under `Surviving mutants`_ stand for all three. Mutant 108 is
caught by the run of ``long_range`` and ``commit_at_start_kept``.

At 64 lanes 28 of 30 were caught over all modules and 20 of 20 in control
logic, with mutants 97 and 106 proved to change no output and 15 set aside by
rule and redrawn. Mutants 0 and 19 survive for the reasons under `Mutants of
the derivative`_. Mutant 108 (``replay_sequencer.sv:746``, the commit copied
into the staged context in every cycle) is now caught first by the run of
``ring_reset`` and ``commit_ring_reset``. Rebuilt by hand, it failed
``commit_ring_reset`` in (b2), ``commit_at_start`` and ``commit_at_start_kept``
on seeds 1 and 2 at 64 lanes.

Known weaknesses of these checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The interface specification gives ``REVISION`` 0x04 and the ``ID`` values
  of release 1.4 (Registers, Lane count), and the design specification the
  derivative's ``ID`` of release 1.4. The bench follows the RTL's 0x05.
- The windows rest on the design specification's moment of the choice. At
  six cycles a sample the margins of (b2) would be 31 and 34 cycles, so the
  pause carries the phase, and (b1) keeps about a thousand cycles from the
  choice.
- (b2) accepts either outcome for the chosen interval, because the documents
  do not say which. The RTL uses the commit on every seed.
- The new commit of (b2) changes the configuration alone, because a code
  loaded in that window is written into the chosen interval's buffer on this
  RTL (`A code loaded after a ring reset`_). The hazard is shown only by
  ``commit_at_start_swap``, which is not in the sign-off bench.
- The position of (b2) is the same on every seed, and (a) cuts the frame in
  byte 5 alone. Other cut points are not run; ``ring_reset`` cuts a
  ``COMMIT`` frame next to byte 7, where either outcome is allowed.
- ``commit_ring_reset`` passes on the hand-built mutant whose choice takes the
  commit; ``reconfig`` and ``commit_at_start_kept`` catch it.
- Sign-off runs seeds 1 and 2. ``make commit-kept`` and ``make
  commit-kept-old`` run seeds 1 to 8, in CI for ``quenda_corr`` alone; the
  64-lane results above were run by hand.

Idle ring bytes
---------------

The interface specification (Register ring, Frames) requires
``ring_out_data`` to be 0 in every ``ring_clk`` cycle in which
``ring_out_valid`` is low, after reset too, so that the next node of a daisy
chain sees no stale byte between frames. The node's output register is
cleared by the ring reset and loads 0 in every cycle without a byte.

The bench judges the value at every falling ``ring_clk`` edge, in every run and
at both levels. The check is armed by the first rising edge with ``ring_rst_n``
low, at which the synchronized reset clears the register, and is never
disarmed, so it holds through every later ring reset and every case of a list.
It does not wait for the ring monitor, which starts only after power-up. An
unknown value fails too in the four-state simulator. The message names the
rule and the moment, for example::

   ring_out_data is 0x08 while ring_out_valid is low, on the ring_clk edge 3 after ring_rst_n rose (Register ring)

or ``with ring_rst_n low`` in place of the edge when the reset is held.

Planted fault
~~~~~~~~~~~~~

``tests/faults/ring_idle_data.patch`` is mutant 0 of the derivative's draw
(`Mutants of the derivative`_): bit 3 of the constant in ``byte_valid ?
byte_out : 8'd0`` inverted, so ``ring_out_data`` reads 0x08 between frames.
``make ring-idle-bad`` applies it to a copy of ``rtl/`` and passes only if the
``ring`` run fails on seeds 1 and 2 with the message above. The fault shows at
the third edge after ``ring_rst_n`` rises, the first cycle after the node
leaves reset. CI runs the target for ``quenda_corr`` in ``make ci`` and for the
derivative in ``make ci-l64``. A copy of the RTL whose reset value of
``ring_out_data`` is 0x08 failed ``ring_reset`` at 43 ns at 48 lanes, ``with
ring_rst_n low``.

Results
~~~~~~~

Run at commit 9060479, the sign-off command held to four cores:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Result
   * - ``make ring-idle-bad``, both levels
     - Pass: ``ring`` failed on seeds 1 and 2 at 603 ns with the message of
       the rule
   * - ``make bench-tree``, seed 1, both levels
     - 12 of 12 pass at each level
   * - The same on a copy of ``rtl/`` with the patch
     - 12 of 12 fail at each level with the message of the rule
   * - ``make profile-busy profile-busy-bad stop-single stop-single-old
       commit-kept commit-kept-old bench-lanes bench-lanes-bad``
     - All pass in 1 min 42 s, as at release 1.5
   * - ``make commit-kept commit-kept-old DESIGN=quenda_corr_l64``
     - Both pass, 16 and 16 runs
   * - ``signoff run signoff/quenda_corr.toml --only
       lock,design,bench,coverage,mutants --out build/so_fn48``
     - PASS for all five checks in 9 min 1 s, with 9.2 s of simulation, lines
       98.8 % (1,181 of 1,195), branches 97.6 % (448 of 459), mutants 29 of
       30 and 18 of 20
   * - ``signoff run signoff/quenda_corr_l64.toml --only
       lock,design,bench,coverage,mutants --out build/so_fn64``
     - PASS for all five checks in 8 min 54 s, with 11.9 s of simulation,
       lines 98.7 % (1,180 of 1,195), branches 97.4 % (447 of 459), mutants 29
       of 30 and 20 of 20

Coverage is unchanged at both levels, because the check adds no stimulus. At
64 lanes mutant 0 is now caught, first by ``workload``, and mutant 19 is the
one survivor over all modules. Fifteen mutants were set aside by rule and
redrawn, and in control logic mutants 97 and 106 were proved to change no
output, as in the release 1.5 run. The 48-lane draw holds no mutant of the
idle value and gave the result of release 1.5: mutant 1 proved and replaced,
2 and 101 set aside by rule, and 17, 95 and 102 surviving for the reasons under
`Surviving mutants`_.

Mutant 19 and its power
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 19 of the derivative's draw holds the enable of the shadow chain's
clock gate (``shadow_dump || shadow_shift`` in ``lane_array.sv:33``) at 1. It
stays a survivor, because it changes no output (`Mutants of the
derivative`_). Its cost was measured on the routed derivative by::

   make mutant-power DESIGN=quenda_corr_l64 THREADS=4 \
     MUTANT_POWER_ODB=.../quenda_corr_l64/flow/final/quenda_corr_l64.odb \
     MUTANT_POWER_SPEF=.../quenda_corr_l64/flow/so_full/parasitics/typ_1p20V_25C.spef

at commit c6fa6d4, on the final database of the derivative's build and the
typical parasitics of its whole sign-off run (SIGNOFF PASS). The target writes
two netlists from the database with one script: the layout as built, which
equals the final netlist byte for byte, and a copy in which the ``GATE`` pin of
``u_corr.u_core.u_lane_array.u_shadow_clock_gate.u_cell`` is moved onto the
net of the nearest tie-high cell (a tie of sample buffer 1's macro, 591 um
away), so that no cell is added. Each netlist runs the workload on seed 1 in
the four-state simulator with the kit's models, and its dump (5.0 GB) gives
the activity. The layout tool then reads the matching database, the
functional constraints, the same parasitics and the dump, and reports power at
the typical corner. Both runs passed the workload with the same stream
checksum, all 175,532 pins were annotated, and only the moved pin was missing
from the parasitics of its old net. The whole target took 13 min 30 s.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - As built, mW
     - Enable tied high, mW
     - Difference, mW
   * - Sequential
     - 30.623
     - 31.242
     - +0.619
   * - Combinational
     - 13.896
     - 13.897
     - +0.001
   * - Clock
     - 12.470
     - 12.848
     - +0.378
   * - Macro
     - 39.309
     - 39.309
     - 0
   * - Total
     - 96.299
     - 97.297
     - +0.998

The mutant costs 0.998 mW, 1.04 % of the workload's power. The sequential
part is internal power of the 2,432 shadow registers (38 a lane), whose clock
pins now toggle in every cycle (9.911 mW as built, 10.530 mW with the mutant).
Their data switching does not change, because the extra shifts only move
zeros in behind the last bin. The clock part is the gated clock's own tree of
405 buffers and inverters (net ``_00786_``, 3.377 to 3.755 mW), 0.335 mW of it
the switching of its wires. The rise is small because the gate is already
open in most cycles of the workload: the 64-lane chain shifts in every cycle
of a replay.

The figures are measured one way on both designs and are not comparable with
the sign-off run's power of the same layout, 110.889 mW, whose activity comes
from its own run of the workload (45.140 mW sequential, 12.470 mW clock).

Release 1.6: a code loaded after a ring reset
---------------------------------------------

Release 1.6 (RTL of commits f966e9d and 808e487) keeps ``COMMIT_PENDING`` set from the
core's side while an interval chosen with a ``SWAP`` commit waits for its
replay, also after a ring reset has cleared the ring side's record of the
commit. Code, configuration and commit writes are refused over that time, as
while any commit is pending. ``REVISION`` is 0x06, so ``ID`` reads 0x51430630
at 48 lanes and 0x51430640 at 64. The bench, the reference model
(``REVISION`` and ``id_register``) and its tests expect 0x06, and ``make
profile-busy-bad`` adds ``revision_left_at_5``. The patches of releases 1.3 and
1.4 no longer applied to the new RTL and were written again by ``make
release-1-3-patch`` and ``make release-1-4-patch``.

The bench changes with it, and no check is removed:

- ``commit_at_start_swap`` follows the firmware's sequence after a ring reset
  and joins the sign-off bench of both levels (`The sequence after a ring
  reset`_). ``tb/pending`` is empty.
- ``commit_ring_reset`` gains phase (b3), a chosen ``SWAP`` commit against a
  ring reset (`Phase (b3)`_).
- A new run, ``code_after_ring_reset``, shows that a code loaded after a ring
  reset with no such interval waiting is taken at once (`A code loaded at
  once`_).
- Every case of a list starts from both resets (`Each case from both
  resets`_).
- The review runs of the change join the sign-off bench, and the RTL of
  commit 808e487 discards a chosen context at an overrun on the first samples
  after a ``START`` (`Review runs and the overrun's discard`_).

The sequence after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``commit_at_start_swap`` runs as before up to the ring reset. A second code is
loaded during a session, a commit with ``SWAP`` is accepted 60 to 120 samples
before the end of its third interval, and a ``STOP`` and a ``START`` follow,
the ``START`` while the stopped interval is still replayed. ``COMMIT_PENDING``
must still read 1, so interval 0 of the new start has chosen the commit and
waits for its first sample. ``ring_rst_n`` is then held low for three
``ring_clk`` cycles, and the run takes these steps:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Step
     - Demand
   * - First ``STATUS`` read after the release
     - ``COMMIT_PENDING`` 1 and ``CODE_VALID`` 0
   * - ``CODE_LO[w]`` and ``CODE_HI[w]``, ``w`` a random word of the chosen
       code, written with the inverse of that word, and ``OFFSET`` written
       with 1 to 4,095
     - Each refused. ``OFFSET`` reads 0 and ``STICKY`` reads ``REFUSED``
       alone.
   * - A read 20 to 120 ``ring_clk`` cycles later
     - ``COMMIT_PENDING`` still 1
   * - Samples resume, and ``STATUS`` is read until ``COMMIT_PENDING`` reads
       0, within 400 ``ring_clk`` cycles
     - The read with 0 comes no earlier than two cycles before the 64th sample
       of interval 0, the start of its replay
   * - A third code, configuration and commit with ``SWAP``, loaded after
       that read
     - The interval whose replay clears ``COMMIT_PENDING`` uses it

Interval 0 must match the chosen commit whole. A refused word that had been
written would change its profile, because the word is the inverse of the one
the interval reads. No ``STOP`` is written after the reset, and no overrun or
drop may be flagged. On seeds 1 to 8 at both levels ``COMMIT_PENDING`` read 0
31 or 32 cycles after the 64th sample of interval 0, and the third commit was
used from interval 1.

Phase (b3)
~~~~~~~~~~

The phase of ``commit_ring_reset`` between the choice and the replay (`Phases
of a commit against a ring reset`_) is now run twice. In (b2) the reset
commit has no ``SWAP``, and it keeps the code in use, so its ``L`` is held to
that code's. The new commit after the reset is accepted during the pause, as
before, and ``STATUS`` must still show it pending 60 samples into the replay of
interval ``i + 1``. This is the check that fails on the RTL of release 1.4. In
(b3) the reset commit has ``SWAP``, and the window is the same:

- The first read after the reset must show ``COMMIT_PENDING`` 1 and
  ``CODE_VALID`` 0. ``CODE_LO[w]`` and ``CODE_HI[w]`` of a word of the reset
  commit's code and a write of ``SIGN0_LO`` must be refused, ``SIGN0_LO``
  must read 0, and ``COMMIT_PENDING`` must read 1 again 20 to 120
  ``ring_clk`` cycles later.
- The samples resume, and ``STATUS`` is read until ``COMMIT_PENDING`` reads 0,
  which must not come before the replay of interval ``i + 1``.
- Interval ``i + 1`` must use the reset commit. The interface specification
  now states it (Commit and code swap: a commit that the core has already
  chosen is used by that interval even if a ring reset follows), and (b2)
  still accepts either outcome.
- A new code and commit with ``SWAP`` follow, and the interval whose replay
  takes the commit must use it.

On seeds 1 to 8 at both levels (``make commit-kept``, and the same with
``DESIGN=quenda_corr_l64``) the resets fell:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Phase
     - Position of the reset, 48 lanes and 64 lanes
     - Outcome
   * - (a)
     - 86 to 93 ns before the edge that would take byte 7, at both
     - never used
   * - (b1)
     - 977 to 1,131 and 969 to 1,110 cycles before the choice
     - never used
   * - (b2)
     - 31 cycles after the choice, 1,049 to 1,457 and 1,063 to 1,394 before
       the replay
     - used whole by interval ``i + 1``
   * - (b3)
     - 31 cycles after the choice, 944 to 1,362 and 892 to 1,343 before the
       replay
     - used whole by interval ``i + 1``
   * - (c)
     - 142 to 310 and 152 to 248 cycles after the replay
     - used and kept

A code loaded at once
~~~~~~~~~~~~~~~~~~~~~

``code_after_ring_reset`` shows that the change refuses no more than it must.
One session runs at ``L*M`` = 256 with a sample every sixth cycle, and the
ring is reset twice:

- Part 0, 110 to 250 samples into an interval, long after the last commit was
  taken.
- Part 1, 31 cycles after the choice of interval ``i + 1``, which chose a
  commit without ``SWAP`` and waits for its samples, as in (b2).

After each reset the first ``STATUS`` read must show ``COMMIT_PENDING`` and
``CODE_VALID`` 0. A new code and configuration are written at once, and every
write must be accepted (``STICKY`` shows no ``REFUSED``), followed by a commit
with ``SWAP``. That commit must be used whole by the next interval to choose,
``i + 2`` in part 1. In part 1 interval ``i + 1`` must still use its own
commit with the code in use, so a word that went into the active buffer would
show in its profile. On seeds 1 to 8 at both levels the code of part 0 was used
from interval 1 or 2, and that of part 1 from interval ``i + 2``.

Each case from both resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-tree BENCH_SEEDS=2`` failed the entry ``ring,ring:2``:

.. code-block:: text

   BENCH FAIL ring: CODE_LENGTH reads 0x00000003, expected 0x00000000 under mask 0xffffffff (Register reset values)

With one seed on the command line both cases had seed 2, and a case with the
same seed as the case before it started from a core reset alone. A core reset
keeps the pending configuration (interface specification, Resets), so the
first case's last configuration write (``L`` = 256) was still in
``CODE_LENGTH`` when the second case checked the reset values. The RTL was
right, and the bench carried the state from one case into the next. Sign-off
runs the entry without ``+seed``, so its second case had seed 2 against seed 1
and started from both resets, which hid the fault. Every case after the first
now starts from both resets, as at power-up, and still waits for
``CORE_IN_RESET`` and ``RUNNING`` to read 0 after the release. ``make
bench-tree`` passes every entry at both levels on seeds 1, 2 and 3.

Review runs and the overrun's discard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault hunt on the change (design review, rows R6-1 to R6-11) wrote six
directed runs, each with a ``REVISION`` 0x06 check of its own:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Case
   * - ``swap_reset``
     - A ring reset in each phase of a commit with ``SWAP``: accepted and not
       offered, offered and not chosen, chosen and waiting (with a three
       nanosecond reset that the core misses and two resets in a row), taken
       before the ring saw the acknowledge, and after. Code and configuration
       writes are refused while the chosen interval waits, the first word is
       written in the frame after ``COMMIT_PENDING`` clears, and
       ``ACTIVE_BUFFER`` names the new buffer.
   * - ``swap_hold_stop``
     - A ``STOP`` while the chosen interval waits: the interval is still sent
       and ``COMMIT_PENDING`` clears at its replay.
   * - ``swap_hold_overrun``
     - An overrun that discards the chosen interval (one segment taken)
       clears the hold at once; a new code, commit and ``START`` run.
   * - ``swap_hold_bist``, ``swap_hold_core_reset``
     - BIST and a core reset with the hold set clear it at once.
   * - ``swap_overrun``
     - An overrun on the first sample after a ``START`` that was written while
       the stopped run's last segment still replayed, so that the interval
       chosen with ``SWAP`` has no segment taken. After a ring reset a new
       code, commit and ``START`` must run.

``swap_overrun`` failed on seeds 1 to 8 at both levels on the RTL of commit
f966e9d: ``overrun_discard_waiting`` was low with no segment taken, the
chosen context stayed with the core stopped, and every ``START``,
``COMMIT`` and code write after the ring reset was refused (R6-1). The RTL of
commit 808e487 discards the context at such an overrun too, and the run passes
on seeds 1 to 8 at both levels. The other runs passed on both RTLs, and each
failed on the RTL of release 1.5 and on planted faults of its own (early
clears of the flag, a stale ``ACTIVE_BUFFER``, no discard at an overrun, a flag
kept through BIST or a core reset), as the design review's rows give. All six
joined the sign-off bench of both levels in existing entries, ``swap_reset``
and ``swap_overrun`` with their seed 2 cases as well: ``swap_reset`` with
``ring_reset``, ``swap_overrun`` and ``swap_hold_overrun`` with ``overrun``,
``swap_hold_bist`` with ``bist``, and ``swap_hold_core_reset`` and
``swap_hold_stop`` with ``core_reset``. Their bench, coverage and mutant
figures at both levels are those of the record runs (``runs/release_1.6.rst``);
the figures below were taken before they joined and before commit 808e487.

The surviving reset mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 1 of the "all" draw survived the record run of ``quenda_corr``:
``replay is never reset`` in the reset branch of ``replay_sequencer``. The
register is split into one flip-flop group per field of the context, and the
mutant takes the reset away from one group, ``replay.sign_quotient``. That
field is read only by the continuation of a segment that is not the last one
and by the sign tracker at a group 0 token. Both follow a replay start, which
loads the whole context, so the stale value never reaches an output and no
bench can catch the mutant. The equivalence proof stopped at eight frames,
which leaves it a survivor rather than a proved equivalent.

The wider fault, the whole context kept over a core reset, can be seen.
``replay.last`` then stays 0 when the reset falls while a segment other than
the last one replays, so no context is chosen after the release and no
profile comes. Mutants start with every register at 1, which sets
``replay.last`` at power-up. ``core_reset`` now begins with such a reset, 72 to
447 samples into interval 0 of a setting with ``L`` = 256 and ``M`` = 2. A
code, a commit with ``SWAP`` and a ``START`` follow, and two profiles must
match the model. The fault was planted in a copy of ``rtl/`` by removing
``replay <= '0`` and ``replay.last <= 1'b1`` from the reset branch.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Run
     - RTL
     - Result
   * - ``core_reset`` entry, Verilator from all ones, both levels, seeds
       1 and 2
     - Planted fault
     - Fails in the new check: ``Resets: a start after a core reset in the
       middle of an interval and a SWAP commit: 0 of 2 profiles after 9144
       cycles``
   * - ``core_reset`` entry, four-state simulator, both levels, seeds 1
       and 2
     - Planted fault
     - Fails at the later reset in mid-traffic (``core reset, after
       restart: 0 of 2 profiles``). The unknown context at power-up leaves
       interval 0 unreplayed, so the new reset falls with no segment in the
       replay.
   * - Every sign-off bench entry, four-state simulator, both levels, seeds
       1 and 2
     - 808e487
     - Pass
   * - Mutant draw of the sign-off command, 48 lanes, with the new bench
     - 808e487
     - Every run passes with no mutant. Mutant 1 survives again, as
       expected, and the other survivors are 17, 95 and 102.

Seen to fail
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bad input and message
   * - ``COMMIT_PENDING`` held after the reset, ``commit_at_start_swap``
     - The RTL of release 1.5 and 2.0 (``make commit-swap-old``, both levels,
       seeds 1 to 8): ``STATUS reads 0x00000021, expected 0x00000004 under
       mask 0x0000000c (Commit and code swap, Resets: an interval chosen with
       a SWAP commit keeps COMMIT_PENDING set until its replay starts)``
   * - The same in (b3) of ``commit_ring_reset``
     - The same RTL, seeds 1 to 8 at 48 lanes and 1 and 2 at 64: ``STATUS
       reads 0x00000221``, with the same rule
   * - Writes refused while the interval waits
     - The same RTL with a copy of the bench that leaves out the first read:
       ``the write of CODE_LO[0] was accepted but must be refused`` (seeds 1
       and 2)
   * - ``COMMIT_PENDING`` read 0 no earlier than the replay
     - The same with the refusals left out as well: ``COMMIT_PENDING read 0
       at 59543.0 ns with 8 samples of interval 0 sent, before the interval
       chosen with the SWAP commit started its replay`` (seeds 1 and 2)
   * - Interval 0 whole, nothing written into its buffer
     - The same with the poll left out as well, so that the third code is
       written at once: ``profile mismatch``, interval 0, beat 0 (seeds 1 and
       2), the failure of release 1.5
   * - Writes accepted at once, ``code_after_ring_reset``
     - ``tests/faults/swap_waiting_without_swap.patch``, which holds
       ``COMMIT_PENDING`` for every chosen context (``make commit-swap-bad``,
       both levels, seeds 1 to 8): ``part 0: the write of CODE_HI[1] right
       after the ring reset was refused (Commit and code swap: ...)``, on
       other seeds ``CODE_LO``, ``CODE_LENGTH``, ``REPETITIONS``, ``OFFSET``
       or ``SIGN0_LO``
   * - ``REVISION`` 0x06
     - ``revision_left_at_5`` (``make profile-busy-bad``): ``ring`` reads
       ``REVISION`` 0x05, on seeds 1 to 8
   * - Each case from both resets
     - The bench before the change: the ``CODE_LENGTH`` failure above

The check that interval ``i + 1`` uses the reset commit in (b3), and the
check that the waiting interval of part 1 keeps its code, were not seen to
fail on a fault of their own. Both rest on the profile comparison, which fails
on a mix in the cases above.

Targets
~~~~~~~

``make commit-swap`` passes only if ``commit_at_start_swap`` and
``code_after_ring_reset`` pass on every seed from 1 to 8, at the level that
``DESIGN`` selects. ``make commit-swap-old`` builds ``rtl/`` of commit a5ed42c
(release 1.5, and 2.0 of the derivative) by taking release 1.6's change back
from a copy of the RTL (``tests/faults/release_1_5_rtl.patch``, written by
``make release-1-5-patch`` as ``git diff HEAD a5ed42c -- rtl``, which shows
the patched copy equal to the commit's ``rtl/``). It passes only if
``commit_at_start_swap`` fails on every seed with the rule's message. ``make
commit-swap-bad`` passes only if ``code_after_ring_reset`` fails on every
seed on the planted fault with its rule. CI runs the three targets in ``make
ci`` for ``quenda_corr`` and in ``make ci-l64`` for the derivative.

Both design files keep twelve runs. ``code_after_ring_reset`` joins the entry
of ``ring_reset`` and ``commit_ring_reset``, and ``commit_at_start_swap`` that
of ``long_range``, each with its seed 2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Design file
     - Entries
   * - ``design.json``
     - ``+test=ring_reset,commit_ring_reset,code_after_ring_reset,ring_reset:2,commit_ring_reset:2,code_after_ring_reset:2``,
       ``+test=long_range,commit_at_start_kept,commit_at_start_swap,long_range:2,commit_at_start_kept:2,commit_at_start_swap:2``
   * - ``designs/quenda_corr_l64.json``
     - The same entry of ``ring_reset``, and
       ``+test=long_range,commit_at_start,commit_at_start_kept,commit_at_start_swap,long_range:2,commit_at_start:2,commit_at_start_kept:2,commit_at_start_swap:2``

Results of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Run at commit 90964ba in the four-state simulator, and by the sign-off command
in Verilator (``--only function``, out folders ``so_function48`` and
``so_function64`` of the build, one after the other). The synthesis netlists
that gate-level simulation reads were built first by ``make synth`` at each
level with ``THREADS=8``.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Result
   * - ``make model-test``
     - 74 tests pass, the case files unchanged at both lane counts
   * - ``make profile-busy profile-busy-bad``
     - Both pass in 76 s: 32 of 32 runs, and 128 of 128 runs failing as
       expected with the three ``REVISION`` faults
   * - ``make stop-single stop-single-old commit-kept commit-kept-old``
     - All pass, 8, 8, 16 and 16 runs, and the last two also at 64 lanes
   * - ``make commit-swap commit-swap-old commit-swap-bad``, both levels
     - All pass, 16, 8 and 8 runs at each level, in 15 s at 48 lanes and 12 s
       at 64
   * - ``make bench-lanes bench-lanes-bad ring-idle-bad``
     - All pass, ``ID`` read as 0x51430630 by the bench built for 64 lanes;
       ``ring-idle-bad`` also at 64 lanes
   * - ``make bench-tree BENCH_SEEDS="1 2 3"``, both levels
     - 36 of 36 pass at each level
   * - ``signoff run signoff/quenda_corr.toml --only function``
     - ``design``, ``bench``, ``coverage`` and ``mutants`` PASS in 5 min 0 s,
       with 10.2 s of simulation for the twelve runs of 40 allowed, lines
       98.8 % (1,186 of 1,200), branches 97.6 % (450 of 461), mutants 29 of
       30 (bar 85 %) and 18 of 20 (bar 70 %). ``gatesim`` ERROR: the twelve
       runs pass on the synthesis netlist from three random starts and from
       all ones, and the final netlist does not exist in this build
   * - ``signoff run signoff/quenda_corr_l64.toml --only function``
     - The same four PASS in 4 min 55 s, with 13.0 s of simulation, lines
       98.8 % (1,185 of 1,200), branches 97.4 % (449 of 461), mutants 29 of
       30 and 20 of 20. ``gatesim`` the same as at 48 lanes

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Run, seconds in Verilator
     - 48 lanes
     - 64 lanes
   * - ``ring_reset``, ``commit_ring_reset``, ``code_after_ring_reset``
     - 1.37
     - 1.61
   * - ``long_range``, ``commit_at_start_kept``, ``commit_at_start_swap`` (and
       ``commit_at_start`` at 64 lanes)
     - 1.41
     - 1.90
   * - All twelve
     - 10.2 of 40
     - 13.0 of 40

The new RTL adds five lines and two branches, all reached, and as many lines
and branches are left out as at release 1.5 at both levels. At 48 lanes 29 of 30
mutants were caught over all modules, with mutant 1 proved to change no output
and 2 set aside by rule, and mutant 17 survives. In control logic mutants 101
and 102 were set aside by rule and redrawn, and 95 and 111 survive. Mutant 102
survived at release 1.5, and its redraw brought in 111
(``replay_sequencer.sv:772``, the sign rows of the leaving bins loaded at every
group token of an interval's first segment), which is mutant 110 of release
1.0. It changes no output, for the reason given under `Surviving mutants`_,
and a copy of the RTL with it passed all twelve runs on seeds 1 and 2 at 48
lanes, so no test was added. The 48-lane draw holds no mutant of the new
logic. At 64 lanes mutant 28 inverts the synchronized flag in
``commit_pending`` and is caught by ``workload``. Mutant 15 was set aside by
rule, 97 and 106 were proved in control logic, and 19 survives, as at release
1.5.

Known weaknesses of these checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``gatesim`` was run on the synthesis netlists only. The final netlists of
  release 1.6 were not built here.
- ``commit_at_start_swap`` and (b3) hold the chosen interval's replay back
  with a pause in the samples. The window between a choice and a replay
  without a pause (64 cycles) is too short for a ring reset and a read, so the
  refusal is judged only with the samples held.
- The first read after the reset comes one frame after the node can serve,
  about 14 ``ring_clk`` cycles after ``ring_rst_n`` rises, so a flag that
  came back a little later than the design specification gives would not be
  seen.
- Part 0 of ``code_after_ring_reset`` lands in interval 0 on every seed.

Release 1.7: an overrun at the start of a replay's last group
-------------------------------------------------------------

The locked bench holds the run ``overrun_last_group``. Each of its 14 steps
starts a run with ``L`` 256 and ``M`` 2, sends the first three to five
segments of an interval at one sample every sixth cycle, the next segment at
one sample a cycle once the buffer it takes has been replayed, and then the
first sample of the segment after it into the buffer whose replay is still
running, at an edge from 313 to 326 cycles after the last sample of the
replayed segment, one edge a step. The step at 320 puts the registered
overrun flag on group 4, step 63 of that replay. Each step checks that
``RUNNING`` clears and ``OVERRUN`` is set, that a commit with ``SWAP`` written
to the stopped core clears ``COMMIT_PENDING`` within 60 ``ring_clk`` cycles,
and that the next run's first profile matches the model for that run's
samples alone, with no ``OVERRUN`` or ``DROPPED``.

The run joins the overrun entry of each level's design file
(``+test=overrun,swap_overrun,swap_hold_overrun,overrun_last_group,overrun:2,swap_overrun:2``),
so every design file keeps twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bad input and message
   * - The stopped core takes the commit
     - The RTL of commit c582c1a, release 1.6's logic (``make
       overrun-last-old``, all three levels, seeds 1 to 8): ``STATUS reads
       0x02c 60 ring_clk cycles after a COMMIT to the core that an overrun
       stopped, COMMIT_PENDING set with RUNNING 0; the overrun sample came
       320 cycles after the last sample of segment N`` (N from 2 to 4)

The profile check of the next run was not seen to fail on a fault of its own:
on the old RTL every seed stops at the commit check first. It is the model
comparison that every run uses.

``make overrun-last`` passes only if ``overrun_last_group`` passes on every
seed from 1 to 8 at the level that ``DESIGN`` selects. ``make
overrun-last-old`` builds ``rtl/`` of commit c582c1a by taking the mend back
from a copy of the RTL (``tests/faults/release_1_6_rtl.patch``, written by
``make release-1-6-patch`` as ``git diff HEAD c582c1a -- rtl``, which shows the
patched copy equal to the commit's ``rtl/``), and passes only if the run fails
on every seed with the rule's message. CI runs both at all three levels. The
patches back to releases 1.3, 1.4 and 1.5 were written again on the mended
RTL, and the targets that use them still fail as expected.

The memory test's request is timed in ``func`` since the same release. ``make
request-timing`` reports the worst setup and hold of the paths from its flop
at both corners on the final routed stage and fails on a scene with no timed
path or a negative slack; ``make request-timing-bad`` holds the request at 0
in a copy of the constraints, and the report then finds no timed path in any
scene and fails, as it must.

Results of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Result
   * - ``make overrun-last overrun-last-old``, each level
     - All pass, 8 and 8 runs at each level
   * - ``make bench-tree BENCH_SEEDS=1``, each level, RTL of 6d25a79
     - 12 of 12 entries pass at each level
   * - Sign-off of r28 (``quenda_corr``), whole run
     - ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim``
       PASS: lines 99.5% (1,194 of 1,200), branches 98.7% (455 of 461),
       mutants 28 of 30 and 18 of 20, the survivors 1, 17, 95 and 102 as at
       release 1.6; ``gatesim`` 24 of 24 on the final netlist
   * - Sign-off of l64-r07 (``quenda_corr_l64``), whole run
     - The same PASS: lines 99.4%, branches 98.5%, mutants 29 of 30 and 19
       of 20; ``gatesim`` 24 of 24
   * - ``make DESIGN=quenda_corr_l64 bench-tree BENCH_SEEDS="1 2"`` on a copy
       of the RTL with the derivative's mutant 105
     - 24 of 24 pass, as the reasoning below expects

Mutant 105 of the derivative's draw, new with the changed RTL, inverts bit 5
of ``tracker_remainder`` in the cycles in which ``clear`` holds. The tracker
feeds only the emission of bins, which starts at a group token, and the group
0 token of every segment loads the whole tracker from the replay context
before any emission reads it. After a ``clear`` the replay starts at group 0,
so the first token is of group 0 and the corrupted bit is overwritten before
use. No run can see the mutant; sign-off's proof did not decide it, and no
proof of ours was made. It stays a listed survivor, and no test was added.

Speed grade quenda_corr_f144
----------------------------

The grade is verified with the sign-off bench at its own period and with a
bench of its own, both judged by the sign-off command, and with assertions in
the RTL of its speed options. Results below are of the RTL of commit c582c1a,
the grade's frozen RTL.

Sign-off bench at 6.944 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

``designs/quenda_corr_f144.json`` runs the locked bench with every entry of
``quenda_corr``'s run list, and the sign-off command adds ``+period_ns=6.944``.
``make DESIGN=quenda_corr_f144 bench-tree`` runs the same entries in the
four-state simulator at that period; all twelve passed on seed 1, and on seeds
1 and 2 on the grade's first three options. The bench measures 444 cycles from
an interval's last sample to the first beat and six cycles a sample. In the
sign-off run of f144-r10 the bench passed in Verilator on the RTL and the
gate-level runs on the synthesized and the final netlists passed from three
random starts and from all ones (24 of 24).

The grade's own bench
~~~~~~~~~~~~~~~~~~~~~

``tb/quenda_corr_f144_tb.sv`` judges the grade by its ports, each beat of each
profile checked against the profile computed from the samples sent (value,
``tuser``, ``tlast``, order and count), with these runs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it drives
   * - ``toggle``
     - ``m_axis_tready`` toggling every cycle, in both phases
   * - ``gaps``
     - ready low for exactly one and two cycles at every beat index
   * - ``ready_after_valid``
     - ready falling in the cycle ``m_axis_tvalid`` rises and one or two
       cycles after, for 1, 2, 3 or 8 cycles
   * - ``stall_long``
     - 2,000-cycle stalls before the first beat and at beats 0, 1, 2, 287,
       288 and 575
   * - ``random``
     - random ready at 85, 60 and 40%, then random bursts
   * - ``bist_in_flight``
     - ``mbist_en`` at 29 points, from 0 to 300 cycles after an interval's
       last sample and from 100 cycles before its first beat to that beat;
       each test passes, and the next session's first interval is whole
   * - ``reset_stalled``
     - a core reset with beats 0 to 3, 287, 288 or 575 waiting under a stall;
       no beat of the old profile appears and the next profile is whole
   * - ``overrun_stalled``
     - an overrun while beats wait; the stalled profile completes, the
       abandoned interval sends nothing, and the restart is whole
   * - ``ring_reset_stream``
     - ``ring_rst_n`` pulses at five beat positions under random ready; the
       stream is undisturbed

The last three entries repeat the runs on seed 2. ``make DESIGN=quenda_corr_f144
f144-bench`` runs all twelve in the four-state simulator (about 20 s), and
``make f144-bench-bad`` passes only if the bench fails with its own message on
a drain that repeats a beat after a stall (``gaps``: "which is beat 2 again")
and on a slice that loses one in its skid (``gaps``: "so a beat was lost").
A drain that takes a beat without ready in the cycle after ``m_axis_tvalid``
rose is masked at the grade's pins by the slice, so it is not among the faults.

The sign-off configuration names the bench under ``[[extra_bench]]``, so it
counts for coverage and mutants, and not at a release.

Assertions of the speed options
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Assertion
     - Property
     - Planted fault that raises it
   * - ``read_meets_write_in_flight``
     - no accumulator read of a macro meets that macro's registered write in
       flight to the same address
     - ``f144_write_forwarding.patch`` (``workload``)
   * - ``slice_beat_held``
     - a beat that waits for ``m_axis_tready`` is not reloaded
     - ``f144_slice_held_beat.patch`` (``stalls``)
   * - ``slice_skid_when_stalled``
     - the skid fills only while the output is stalled
     - ``f144_slice_skid_unstalled.patch`` (``stalls``)
   * - ``slice_enter_with_room``
     - a beat enters only when the slice has room
     - ``f144_slice_ready_pin.patch`` (``stalls``)
   * - ``slice_beat_order``
     - beats leave in order, none lost or repeated
     - ``f144_slice_drop.patch`` (``stalls``)

``make DESIGN=quenda_corr_f144 f144-assertions`` runs ``workload`` and
``stalls`` of the sign-off bench with every assertion quiet, and
``f144-assertions-bad`` passes only if each fault raises its own assertion.
An assertion that the slice's waiting beat keeps its value a cycle later was
dropped, since the bench ends the run on such a changed beat before it can
fire, so no fault showed it.

Review runs
~~~~~~~~~~~

``tests/f144_review_tb.sv`` runs ``quenda_corr`` with every option at 0 beside
``quenda_corr_f144``, both from one RTL tree and driven from the same pins,
and compares their profiles and status at each mode change of the design
review's rows F1-1 to F1-12 (``make f144-review``, seeds 1 and 2;
``f144-review-bad`` plants two faults, each of which fails its case). Faults
common to both levels are invisible to this comparison, since both come from
one tree.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

In the sign-off run of f144-r10, the locked bench and the grade's own bench
reach 99.5% of the RTL's lines and 98.3% of its branches (by the design's own
bench alone, which binds at a release). Of the mutants drawn, 29 of 30 over
all modules and 20 of 20 in control logic are caught. The survivor, 20, holds
``shadow_shift`` at 1 in the enable of the shadow chain's clock gate, which
clocks the chain in idle cycles and changes only power, as mutant 19 of the
derivative. In the sign-off run of f144-r12, on the RTL of 6d25a79 (release
1.7's mend), the same benches reach 99.5% of lines and 98.8% of branches, and
29 of 30 and 20 of 20 mutants are caught, with the same survivor.

Released levels
~~~~~~~~~~~~~~~

Every option defaults to release 1.6's logic. With the grade's RTL the
synthesis netlists of ``quenda_corr`` and ``quenda_corr_l64`` are those of
release 1.6's RTL byte for byte, ``signoff run --only equiv,rtl`` passes at
r27 and l64-r06, and both levels' benches pass in CI.
