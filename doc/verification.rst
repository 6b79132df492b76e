Quenda-CORR verification
========================

``quenda_corr`` is verified at its ports by the self-checking testbench
``tb/quenda_corr_tb.sv``, which is written from the interface specification
and runs twelve times with ``+test=NAME``. The runs are listed under
Verification in the design specification. Sign-off builds the same bench on
the RTL, measures line and branch coverage over all runs, and draws mutants of
the RTL that the runs must catch.

Memory BIST and commands
------------------------

The ``bist`` run checks the rules of the interface specification (Memory BIST)
for three kinds of request, each followed by ``START`` writes. A ``START``
written more than 20 ``ring_clk`` cycles after ``mbist_en`` rose must be
refused. An earlier one may be accepted, but must not set ``RUNNING``.
``STATUS`` is then read back to back until 30 ``ring_clk`` cycles after the last
accepted ``START``, and every read must show ``RUNNING`` at 0. After every
request ``STATUS`` must read ``RUNNING``, ``CODE_VALID``, ``BIST_ACTIVE``,
``BIST_DONE`` and ``BIST_FAIL`` at 0 within 30 ``ring_clk`` cycles after
``mbist_en`` falls.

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
     - Four requests on an idle core with a committed code, each followed by
       three ``START`` frames back to back. For three of them the first frame
       starts after the fall. For the last one the first ``START`` takes effect
       one to three ``clk`` cycles after the fall, before any status copy can
       show the request. ``mbist_done`` and ``mbist_fail`` stay low. A code is
       then loaded and committed with ``SWAP``, and a ``START`` must set
       ``RUNNING`` and give one interval that matches the model.

A short request may show in a single status copy, which a read every ten
``ring_clk`` cycles can miss. Such a request is therefore judged by the
outcome of the ``START`` writes and the cleared ``CODE_VALID`` rather than by a
read of ``BIST_ACTIVE``.

The case has known weaknesses. With the core's drop of a late ``START`` taken
out of a copy of the RTL, the ``bist`` run failed for six of the seeds 1 to 8
and passed for seeds 2 and 5, whose only accepted ``START`` reached the core
while it was still held by the request. Sign-off runs seed 1 alone, which
fails on that fault. A dropped ``START`` is judged by ``RUNNING`` alone, since
no samples are sent after it, and the first read comes about 27 ``ring_clk``
cycles after the write, so a ``RUNNING`` pulse shorter than that would pass.

Surviving mutants
-----------------

A mutant survives when every run still passes with it. Each survivor was
rebuilt by hand in a copy of the RTL and run through the twelve runs of the
bench. Where the mutant could be seen at the ports within the interface
specification, a directed check was added to an existing run. Where it could
not, the reason is given below, and the rebuilt mutant gave a port trace (every
output on every ``clk`` and ``ring_clk`` edge) equal to that of the design in
all twelve runs.

The numbers are those of the mutant draw with the default seed.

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
     - None. The field is read only by the continuation of a running segment
       and by the sign tracker at a group 0 token. Both need a segment that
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
     - ``memory_bist.sv:128``: the BIST data bit never leaves 0, so every
       march element writes and expects 0.
     - None. With good memories the test passes either way and leaves every
       macro cleared. Showing it needs a macro fault that only a 1 pattern
       finds, which the bench cannot make, or the contents left by a test
       that ``mbist_en`` ends early, which the interface specification does
       not state.
   * - 102
     - ``sample_input.sv:76``: ``clear`` is taken as 0 in the logic of
       ``segments_needed`` alone, which then follows ``interval_length``
       during a core reset or a memory test as well.
     - None, from the RTL. ``segments_needed`` is read only through
       ``interval_complete``, which needs ``length_known``. The clear branch
       clears ``length_known``, and it is set again only in the cycle that
       also loads ``segments_needed`` from a new interval's length, so a value
       taken during the clear is always overwritten before it is read. This
       mutant was not rebuilt by hand.
   * - 107
     - ``replay_sequencer.sv:348``: a context is chosen again while one is
       already waiting.
     - Caught by ``long_range``. A ``START`` is sent as soon as ``RUNNING``
       reads 0 after a ``STOP`` (85 cycles after the last sample), while the
       stopped interval is still replayed. The mutant chooses again when that
       replay reaches its last group, and the first profile of the new start
       no longer matches the reference.
   * - 108
     - ``memory_bist.sv:128``: the BIST never enables the four 64x64 macros.
     - Caught by ``bist``. Both code buffers hold codes before the test. The
       interface specification (Memory BIST) states that the test leaves
       every macro cleared, so after it two commits with ``SWAP`` and no code
       words must correlate with a code of zeros, one on each buffer. The
       mutant keeps the old codes and the first profile fails.
   * - 110
     - ``replay_sequencer.sv:748``: the sign rows of the leaving bins are
       loaded at every group token of an interval's first segment instead of
       at group 0 alone.
     - None. The rows are loaded from the applied sign rows, which change
       only when an interval's first segment starts, when the core takes a
       commit with no replay running, or when BIST clears the core (which also
       drops every token). None of these can happen during the six groups of
       a first segment, because the ring refuses a commit with ``L*M`` below
       256, so every interval has at least four segments. A checker bound to
       the sequencer found no extra load with another value in any run.

The mutant run with these checks leaves mutants 1, 2 and 17 of the 30 drawn
over all modules and mutants 95, 102 and 110 of the 20 drawn in control logic.
Mutant 101 was set aside by rule and redrawn. Mutant 102 entered the draw with
the memory test's start rule (Memory BIST and commands), which moved the draw
over the changed RTL.
