Release 1.7 and release 2.2
===========================

Release 1.7 of ``quenda_corr`` is the layout of run r28, and release 2.2 of
``quenda_corr_l64`` that of run l64-r07. Each is the routed layout of the
release before it (1.6, run r27, and 2.1, run l64-r06) with one spare
multiplexer connected in metal for the RTL of commit 6d25a79, and each is
judged with the constraints of commit 5debb8b. Every cell, fill included,
stands where the earlier release placed it, and only the masks of Metal2 to
Metal5 and Via1 to Via4 change at both levels (``mask_list_1_7.txt``,
``mask_list_2_2.txt``). The same RTL and constraints at the speed grade are
laid out anew in run f144-r11 (``f144_r11_mend.rst``).

RTL change
----------

``replay_sequencer`` chooses no continuation of an interval in a cycle of
``discard_next``: ``continue_interval`` carries ``!discard_next``, as
``choose`` already did. Before it, an overrun whose registered flag was high in
the cycle of group 4, step 63 of the replay of a segment that was not its
interval's last, with the next segment waiting whole, loaded that segment's
context as the waiting one in the same cycle in which ``discard_next`` cleared
only a context already waiting; ``abandon`` ended the replay and the
continuation stayed. ``idle_take`` needs no context waiting, so the stopped
core never took a commit (``STATUS`` 0x02c, ``COMMIT_PENDING`` 1 and
``RUNNING`` 0), and after the next ``START`` ``start_segment`` replayed the
new samples under the old interval's continuation. The other assignments that
can set ``next``, ``next_valid`` or ``full`` in such a cycle were read:
``start_segment``, ``choose`` and ``prepare_segment`` carry
``!discard_next``, ``discard_next`` clears ``full``, and the setup steps write
only fields of ``next`` and ``next_ready``, which no step reads without
``next_valid``.

``REVISION`` stays 0x06, as the locked bench requires, so firmware cannot tell
a 1.7 part from a 1.6 part (integration notes).

The reason is the locked bench's run ``overrun_last_group``, which sweeps the
overrunning sample over the 14 edges round the start of that group, one run
each, and checks that the stopped core takes a commit at once and that the
next run's first profile holds that run's samples alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Command
     - Commit
     - Result
   * - ``make bench-tree BENCH_TESTS=overrun_last_group`` with
       ``BENCH_TREE`` an export of ``rtl/`` at 206e830, each level, seed 1
     - 206e830 (``rtl/`` equal to c582c1a's, before the mend)
     - BENCH FAIL at all three levels: ``STATUS reads 0x02c 60 ring_clk cycles
       after a COMMIT to the core that an overrun stopped, COMMIT_PENDING set
       with RUNNING 0; the overrun sample came 320 cycles after the last
       sample of segment 3``
   * - ``make overrun-last-old``, each level
     - 5a1cae8
     - passes: ``overrun_last_group`` fails on seeds 1 to 8 at all three
       levels with that message, on ``rtl/`` of c582c1a rebuilt by
       ``tests/faults/release_1_6_rtl.patch``
   * - ``make overrun-last``, each level
     - 5a1cae8
     - passes: ``overrun_last_group`` passes on seeds 1 to 8 at all three
       levels
   * - ``make bench-tree BENCH_SEEDS=1``, each level
     - 6d25a79
     - the twelve entries of each design file pass (36 of 36)
   * - ``make stop-single-old commit-kept-old commit-swap-old`` (and
       ``commit-swap-old`` at 64 lanes)
     - 5a1cae8
     - pass on the patches back to releases 1.3, 1.4 and 1.5, written again
       on the mended RTL

Constraints
-----------

``func`` no longer holds the memory test's request (``u_mbist_sync.stage_2``,
the output of ``mbist_en``'s synchronizer) at 0; ``mbist`` holds it at 1 as
before. With the case analysis in both modes every path from that flop was a
constant in both functional-rate modes and only ``shift`` timed it, at 40 ns.
Now the entry into the test and the release from it are timed at the core
clock in ``func``. ``make request-timing`` reports those paths on the final
routed stage's extracted wires (flow's timer, slow and fast corners, 0.25 ns
setup and 0.05 ns hold uncertainty):

.. list-table::
   :header-rows: 1

   * - Level, run
     - Endpoints
     - Setup slow, fast
     - Hold slow, fast
   * - ``quenda_corr``, r28
     - 937
     - +1.096, +5.483
     - +0.928, +0.290
   * - ``quenda_corr_l64``, l64-r07
     - 937
     - +0.620, +5.423
     - +1.118, +0.356
   * - ``quenda_corr_f144``, f144-r11
     - 948
     - +1.500, +4.717
     - +0.650, +0.230

``make request-timing-bad`` holds the request at 0 again in a copy of the
constraints; the report then finds no timed path in any scene and fails.
Sign-off's ``slack`` check with the new ``func`` on the unchanged layouts of
release 1.6 and 2.1 gave the same worst slacks as their record runs (+0.531
and +0.473 ns setup, +0.061 ns hold), so the constraint change alone needs no
layout change at those levels.

Spare patches
-------------

``flow/spare_patch.txt`` and ``flow/quenda_corr_l64/spare_patch.txt`` find
``continue_interval`` in the base release's routed netlist by its cube
(``active``, ``group`` 4, ``step`` 63, ``replay.last`` 0, ``next_valid`` 0;
release 1.6's gate ``_33330_``, release 2.0's ``_39887_``) and the complement
of ``discard_next`` on the output of the spare NAND gate of the earlier
change. A spare multiplexer gives their AND (``S`` the complement of the
discard, ``A0`` the group's tie-low net, ``A1`` the old net), and the three
gates that read ``continue_interval`` take its output.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare
     - Longest hop to fan-in, fan-out (um)
     - Nets routed again
     - Wire on them before, after (um)
   * - ``quenda_corr``
     - ``spare_09_07_mux``
     - 330.5, 152.5
     - 6
     - 453.0, 738.4 (+285.4)
   * - ``quenda_corr_l64``
     - ``spare_08_04_mux``
     - 390.5, 411.9
     - 6
     - 155.9, 1,129.1 (+973.2)

The changed points are the 63 ``D`` pins of ``next``, ``next_valid``,
``next_ready`` and ``next_prepared`` at each level; no register is added. The
changed netlist of each level was proved equal to the new synthesis (strict,
register by register, ``scan_en`` and ``test_mode`` 0), and sign-off's
``equiv`` and ``rtl`` checks passed on both. At 1.7 34 spare cells of 11
groups are in use (92 of 103 groups untouched), at 2.2 16 of 9 (98 of 107);
every logic cell still lies within 186 um (145 um) of a group.

Timing of the spare stages on extracted wires (flow's timer), against the
base release's:

.. list-table::
   :header-rows: 1

   * - Level
     - func setup slow
     - mbist setup slow
     - hold fast
     - through the new multiplexer, setup slow, hold fast
   * - ``quenda_corr`` 1.7 (1.6)
     - +0.528 (+0.528)
     - +0.528
     - +0.061 (+0.061)
     - +1.509, +0.568
   * - ``quenda_corr_l64`` 2.2 (2.1)
     - +0.477 (+0.473)
     - +0.549
     - +0.061 (+0.061)
     - +1.407, +0.656

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Command
     - Commit
     - Time
     - Result
   * - ``make base BASE_COMMIT=50a0700``, ``make DESIGN=quenda_corr_l64 base
       BASE_COMMIT=1c327dc``, side by side
     - 206e830
     - about 13 min each
     - release 1.6 and 2.1 rebuilt byte for byte (sha256 c1dbaa94... and
       8dfd42c0...; aefb4e6c... and 3111aa43...), now the base checksums
   * - ``signoff run --only slack`` on those layouts with the new ``func``
     - 5debb8b
     - 76 s, 90 s
     - PASS, worst slacks unchanged
   * - ``make spare``, both levels
     - 23e073d
     - about 2 min
     - 7 pin moves and 6 nets routed again at each level, no cell added,
       removed, resized or moved; the changed netlists proved equal
   * - ``make signoff SIGNOFF_FLAGS=--record``, working checkout
     - ca026fa
     - 30 min 13 s (drc 1,760 s)
     - r28: SIGNOFF PASS, 31 checks passed, ``frozen`` against 1.6 with no
       exception, the kit's extra DRC rules, the six planted faults and the
       hold goal included; ``runs/signoff.csv`` written; own checks passed
   * - ``make pin-table handoff handoff-bad``
     - 3f15c32, the record run's build
     - about 2 min
     - r28's views written and read back, every slack within its tolerance;
       the five planted faults refused
   * - ``make layout base``, then ``make signoff SIGNOFF_FLAGS=--release``,
       clean clone, empty ``build/``
     - 079ec59
     - 11 min 22 s (synthesis, the rebuild of 1.3 to 1.6, the spare stage,
       GDS), then 16 min 10 s (the whole sign-off run and the own checks)
     - SIGNOFF PASS, 32 checks, ``frozen``, the six planted faults,
       ``record`` and the hold goal included (the kit's extra DRC rules left
       out by the command at a release); own checks passed; final DEF and
       netlist the record run's files byte for byte (sha256 dc99f1f4... and
       c43cd1e3...)
   * - ``make DESIGN=quenda_corr_l64 signoff SIGNOFF_FLAGS=--record``,
       working checkout
     - 1d06685
     - 36 min 7 s, with the rebuild of 2.1 at eight threads after a picture
       run at four had renewed the stamps (drc 1,578 s)
     - l64-r07: SIGNOFF PASS, 31 checks passed, ``frozen`` against 2.1 with no
       exception, the kit's extra DRC rules, the eight planted faults and the
       die-area goal included; ``runs/signoff.csv`` written; own checks passed
   * - ``make DESIGN=quenda_corr_l64 layout base``, then ``make
       DESIGN=quenda_corr_l64 signoff SIGNOFF_FLAGS=--release``, clean clone,
       empty ``build/``
     - 079ec59
     - 10 min 25 s (synthesis, the rebuild of 2.0 from synthesis and of 2.1,
       the spare stage, GDS), then 15 min 59 s
     - SIGNOFF PASS, 32 checks, ``frozen``, the eight planted faults, the
       die-area goal and ``record`` included; own checks passed; final DEF and
       netlist the record run's files byte for byte (sha256 2091a938... and
       76425893...)
   * - ``make antenna-strict``, both levels
     - 3f15c32, 6f38eaa
     - 10 min 17 s, about 12 min
     - r28 and l64-r07: 0 markers
   * - ``make DESIGN=quenda_corr_l64 pin-table handoff handoff-bad``
     - 6f38eaa, the record run's build
     - about 3 min
     - the views written and read back, but, as at 2.1, the agreement check
       failed on mbist fast setup on sign-off's parasitics: 2.297 ns against
       sign-off's 2.304, 0.007 ns off against the tolerance of 0.005. With
       ``HANDOFF_SDC_TOLERANCE=0.008`` on the command line the hand-off passed
       and ``handoff-bad`` refused its five planted faults
   * - ``make mask-list-record``, both levels
     - 3f15c32
     - 44 s, 55 s
     - PASS: 8 of 34 layers differ at each level, Metal2 to Metal5 and Via1
       to Via4

Sign-off figures of r28
-----------------------

Setup +0.531 ns in ``func`` and ``mbist`` at the slow corner (+1.817 typical,
+2.425 fast), +24.288 ns in ``shift``; hold +0.061 ns at the fast corner,
+0.132 slow; power 82.417 mW at the workload (clock 8.890 mW); static drop
0.591% at the workload; DRC 0 with the kit's extra rules, LVS clean, 0
antenna violations; crossings 14 of 14; coverage 99.5% of lines and 98.7% of
branches; mutants 28 of 30 and 18 of 20, the survivors 1, 17, 95 and 102 as at
r27 (`Surviving mutants` in the verification document); 31,656 cells after
synthesis (31,582 at r27), 40,559 placed; 12 timing exceptions (13 at r27,
the case analysis that left ``func``). Own checks on the final netlist: 8 scan
chains of 863 to 866 flops, BIST in 5,136 cycles with its two memory faults,
the four-state reset check, and current density at 1.25 times (worst 63.5%,
VSS Metal4 beside a north tap, as r27).

Sign-off figures of l64-r07
---------------------------

Setup +0.473 ns in ``func`` and +0.552 ns in ``mbist`` at the slow corner
(+1.617 typical, +2.273 fast in ``func``), +21.613 ns in ``shift``; hold
+0.061 ns at the fast corner, +0.170 slow; power 110.90 mW at the workload
(clock 12.47 mW); static drop 0.782% at the workload; DRC 0 with the kit's
extra rules, LVS clean; coverage 99.4% of lines and 98.5% of branches; 38,339
cells after synthesis, 49,555 placed, die 4,360,558.4 um2 (the locked goal).
Mutants: 29 of 30 over all modules, the survivor 19 (the shadow chain's clock
gate held on) as at 2.1, and 19 of 20 in control logic, where the new draw
brought in 105: ``tracker_remainder`` bit 5 inverted in the cycles in which
``clear`` holds. The tracker is loaded whole from the replay context by the
group 0 token of every segment before any emission reads it, and after a
``clear`` the first token is always of group 0, so no run can see the
mutant; a copy of the RTL with it passed all twelve runs on seeds 1 and 2 at
64 lanes (``make DESIGN=quenda_corr_l64 bench-tree BENCH_SEEDS="1 2"``), and
sign-off's proof did not decide it. Own checks on the final netlist: 8 scan
chains of 1,027 to 1,029 flops, BIST in 5,136 cycles, the reset check, and
current density at 1.25 times (worst 48.0%, a VSS Metal1 rail).

What stays open
---------------

- ``REVISION`` does not tell 1.7 from 1.6 (nor 2.2 from 2.1).
- The derivative's hand-off misses its own agreement tolerance by 2 ps at
  mbist fast setup, as at 2.1 (``release_1.6.rst`` gives the cause).
- Mutant 105 of the derivative's draw survives, reasoned unobservable and
  not proved.
- The changes of 1.6 and 2.1 listed as open in ``release_1.6.rst`` stand.
