Run f144-t01: release 1.6's RTL at 6.944 ns
============================================

The trial of the speed grade: release 1.6's RTL unchanged (every speed option
of ``quenda_corr`` at 0, ``LANES`` 48), synthesized at 6.944 ns with the
grade's constraints and placed on the grade's floorplan of run f144-r09,
with scan flops, clock gates, 5% OCV and the 0.25 ns setup uncertainty in. The
failing endpoints were taken at placement, with ideal clocks, and again after
the clock tree and its repair, with the accumulator SRAMs on their branch 1.11
ns early. It was built in a scratch folder with a copy of the wrapper without
options::

   make DESIGN=quenda_corr_f144 BUILD_DIR=... DERIVATIVE_RTL_FILES=.../quenda_corr_f144.sv cts
   make ... timing-classes CLASSES_SLACK_MAX=3
   make ... timing-classes CLASSES_STAGE=cts CLASSES_SLACK_MAX=3

Synthesis gave 31,480 cells (1,620 buffers, 10 ties, 6,909 registers, 12
macros, 29,850 logic cells), under the plan's 33,000; the placed design holds
39,461 instances and the clock-tree database 41,629. The lane count stays 48.

Setup at the slow corner in ``func``, worst slack and the number of endpoints
below 3 ns of each class (``mbist`` differs only where noted):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - After the tree
     - Worst path
   * - Accumulator read
     - -0.538 ns, 256 failing
     - +0.271 ns
     - ``A_DOUT`` of ``u_acc_c1_b0_q`` to its capture flop
   * - Accumulator write
     - +0.510 ns
     - +0.188 ns
     - the loop's ``signed_partial`` and the captured read through the add to
       ``B_DIN``
   * - Code and sample reads
     - +0.496 ns
     - +0.704 ns
     - ``A_DOUT`` of ``u_code_mem1`` to its capture flop
   * - BIST compare
     - +1.058 ns
     - +0.090 ns
     - ``expect_value`` of the BIST controller to the compare flops
   * - Broadcast and lane add
     - +0.583 ns
     - +0.432 ns
     - a sample or code bit to a lane's ``low_i``
   * - Drain with ``m_axis_tready``
     - -0.199 ns, 15 failing (``mbist`` -0.137 ns, 11)
     - +0.025 ns (``mbist`` -0.028 ns, 48 failing)
     - ``m_axis_tready`` to the drain's ``queued_buffer`` and FIFO slots
   * - ``adc_*``
     - +0.295 ns
     - +0.237 ns
     - ``adc_valid`` to the sample input's ``overrun_count``
   * - Ring bridge
     - none below 3 ns
     - +2.717 ns
     - ``rst_n`` to the ring side's reset synchronizer
   * - The rest
     - -0.209 ns, 1 failing
     - +0.024 ns
     - the BIST fail map through its OR to ``mbist_fail``

Three classes fail at placement. The accumulator read fails by 0.54 ns with
the macro clocked with the registers, as the budget of the design
specification (Speed grade, Setup at 6.944 ns) foresees, and is met once the
branch clocks the macros early. The path from ``m_axis_tready`` through the
drain's pop into its occupancy counters and FIFO slot selects fails at
placement and stays within 30 ps of zero after the repair, far from the
grade's +0.33 ns. ``mbist_fail``, a combinational OR of the fail map from flops
in the BIST controller to the south pin, fails at placement by 0.21 ns.

The accumulator write, which the plan expected to miss by about 1.5 ns once
the macro takes an early clock, keeps +0.19 ns with 1.11 ns of advance. The
macro's Liberty gives ``B_DIN`` a setup of -0.833 ns at the slow corner, which
the plan's estimate did not count. It still lies under the grade's margin, and
the registered write takes it out of the read-modify-write loop. The BIST
compare keeps +0.09 ns after the tree, from the controller's expect register
across the die. ``adc_valid`` into the sample input's counters keeps +0.24 to
+0.30 ns.

Options that followed (design specification, Speed grade, Speed options):
the stream slice and ``adc_valid`` registered with the samples (DR-17), the
registered write (DR-18), and the BIST result register for ``mbist_fail``,
added after the first routed pass. The BIST compare already starts from the
capture registers of the read data in release 1.6, so no option was added for
it; no broadcast or lane path failed, so no register stage was added there.
