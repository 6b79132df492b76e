Quenda-CORR verification
========================

``quenda_corr`` is verified at its ports by the self-checking testbench
``tb/quenda_corr_tb.sv``, which is written from the interface specification
and runs twelve times with ``+test=NAME``. The runs are listed under
Verification in the design specification. Sign-off builds the same bench on
the RTL, measures line and branch coverage over all runs, and draws mutants of
the RTL that the runs must catch.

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
       store never does. Idle cycles have the memory enable low. The later
       draw sets this mutant aside as a read that no output uses.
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

The mutant run with these checks leaves mutants 1
and 17 of the 30 drawn over all modules and mutants 95 and 110 of the 20 drawn
in control logic. Mutant 2 was set aside by rule and redrawn as a mutant that
the ``stalls`` run catches.
