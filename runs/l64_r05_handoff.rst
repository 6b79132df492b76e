Run l64-r05: planted faults and hand-off views of quenda_corr_l64
=================================================================

Run l64-r05 is the derivative's layout of release 1.5's RTL, built at commit 2de9f28, whose record
sign-off run passed 29 checks. This record covers what its release 2.0 still lacked: the planted
faults of its own checks in ``signoff/quenda_corr_l64.toml``, and its hand-off views written and
read back as ``quenda_corr``'s are. The views come from the record run's build, named on the command
line. The faults were planted in a rebuild of the same layout, ``make DESIGN=quenda_corr_l64 gds
THREADS=4`` from an empty build (10 minutes), whose final DEF and netlist are the record run's byte
for byte (sha256 4909aa92... and 96296e56...).

Planted faults
--------------

The configuration listed no ``[[fault]]``, so its ``faults`` check was not applicable. It now lists
eight, each with the make targets for the derivative and its build paths in ``needs``. None is
kept for release runs alone, since a release runs no check alone and ``--only faults`` would then
plant none of them. ``bist_data_held_at_zero`` and ``grid_drop_over_limit`` have no counterpart in
``quenda_corr``'s configuration: they cover ``bist-netlist-faults``, which the own checks run, and
the static drop check of ``tree-power``, which the derivative's ``make signoff`` runs first.

To make the targets serve the derivative, its gate-level checks write into
``build/quenda_corr_l64/checks`` instead of ``build/checks``, which both levels had shared, so that
the hand-off of one level cannot read the current density log of the other. The stuck SRAM model
is planted there, and ``tests/faults/stuck_sram_cell_l64.patch`` points the simulator at it.

``signoff validate signoff/quenda_corr_l64.toml`` found the file valid, and
``signoff run signoff/quenda_corr_l64.toml --only faults --out build/so_faults64 -j 4`` caught
every fault in 30 s:

::

  PASS  faults       8 of 8 items passed, 30 s
  SIGNOFF PARTIAL quenda_corr_l64 (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Fault
     - Planted by
     - Caught by
     - What it printed
   * - ``scan_chain_cut``
     - ``plant-scan-cut``: the first chained scan flop's ``SCD`` tied low
     - ``scan-shift``
     - ``FAIL scan shift chain 6: 2069 of 5205 bits wrong``, no one came out
   * - ``scan_inputs_swapped``
     - ``plant-scan-swap``: ``scan_in[0]`` and ``scan_in[1]`` exchanged
     - ``scan-shift``
     - ``FAIL scan shift chain 0`` and ``chain 1``, 1037 of 5205 bits wrong each
   * - ``stuck_sram_cell``
     - ``plant-stuck-sram`` and the patch: a cell of ``u_acc_c1_b0_q`` stuck at 1
     - ``bist-netlist``
     - ``FAIL mbist_fail = 1``, ``BIST_FAIL_MAP`` 0x200
   * - ``bist_data_held_at_zero``
     - ``plant-bist-data``: ``D`` of the BIST data register tied low, mutant 95
       on the netlist
     - ``bist-netlist-faults``
     - ``stuck_0: expected fail map 0x200``, and the same for the address fault
   * - ``stream_valid_without_reset``
     - ``plant-valid-reset``: the ``m_axis_tvalid`` flop's ``RESET_B`` tied high
     - ``xcheck-netlist``
     - ``XCHECK unknown core output ... tvalid=x``, ``FAIL four-state reset check``
   * - ``start_after_bist_taken``
     - ``tests/faults/start_after_bist_taken.patch`` on the RTL
     - ``bist-start``
     - ``BENCH FAIL bist`` on all 8 seeds, ``a START after a request must not run``
   * - ``grid_current_over_limit``
     - ``plant-current-over``: the sample grid's VDD currents times 10
     - ``current-density-sample``
     - ``FAIL current density VDD Metal5``, 312.5% of the limit
   * - ``grid_drop_over_limit``
     - ``plant-drop-over``: one VDD pin of the sample at 1.175 V
     - ``static-drop-sample``
     - ``FAIL static drop VDD``, 2.60% at 1.25 times the current

Each command passed on a clean copy first, on the same netlist: 8 chains shifted (6,232 cycles),
BIST in 5,136 cycles with ``ID`` 0x51430540, fail maps 0x200 and 0x040 for the stuck cell and the
address fault, no unknown output after reset, the ``bist`` run on seeds 1 to 8, and both samples
within their limits.

Hand-off
--------

``make DESIGN=quenda_corr_l64 handoff`` now writes into ``build/quenda_corr_l64/handoff`` with the
run name l64-r05, the taps of the derivative's floorplan and ``doc/pins_l64.rst``. Before, it would
have written into ``quenda_corr``'s ``build/handoff``, taken ``quenda_corr``'s base taps, read
``constraints/`` in place of ``constraints/quenda_corr_l64/``, and flattened the copy of the
constraints for the models, which broke the derivative's ``source`` of ``mission.sdc`` from the
folder above. ``scripts/pin_table.py`` now follows that ``source`` line too.

The commands, after the record run had ended:

::

  L=/var/cache/quenda/build/quenda_corr_l64/flow
  make DESIGN=quenda_corr_l64 current-density IR_DIR=$L/so_full/ir CURRENT_DEF=$L/final/quenda_corr_l64.def
  make DESIGN=quenda_corr_l64 pin-table HANDOFF_DEF=$L/final/quenda_corr_l64.def
  make DESIGN=quenda_corr_l64 THREADS=4 HANDOFF_DEF=$L/final/quenda_corr_l64.def \
    HANDOFF_GDS=$L/final/quenda_corr_l64.gds HANDOFF_TAPS=$L/floorplan/taps.txt \
    HANDOFF_SPARES=$L/final/spare_cells.txt HANDOFF_SIGNOFF_DIR=$L/so_full handoff handoff-bad

The first ``handoff`` stopped on one slack:

::

  hand-off slacks off sign-off's, see build/quenda_corr_l64/handoff/timing.txt:
  setup shift slow on sign-off's parasitics: 21.645 against 21.639

The delivered constraints count each port budget from a register whose clock arrival lies nearest
the mean at all three corners. The constraints step loaded the three modes in one session, and the
register for the ``shift`` budgets was chosen over the arrivals of the ``func`` and ``mbist`` scenes
as well as ``shift``'s. It lay 6 ps off the ``shift`` mean at the slow corner. Timed alone, ``shift``
has a register within 1.4 ps of its mean at every corner
(``u_corr.u_core.u_lane_array.g_lane[11].u_lane.shadow_q[0]``). The derivative now writes each
mode's constraints in a session of its own, and ``quenda_corr`` keeps its single session, whose
views were released.

.. list-table::
   :header-rows: 1

   * - Slack against sign-off's (ns)
     - One session
     - A session a mode
     - Tolerance
   * - ``shift`` setup, slow
     - +0.006
     - +0.004
     - 0.005
   * - ``mbist`` setup, fast
     - -0.005
     - -0.005
     - 0.005
   * - ``func`` setup, slow
     - +0.003
     - +0.003
     - 0.005
   * - Every hold slack
     - 0.000
     - 0.000
     - 0.005

The second ``handoff`` passed in 55 s, and ``handoff-bad`` in 18 s:

::

  check: build/quenda_corr_l64/handoff/quenda_corr_l64.gds holds quenda_corr_l64 alone, over 2633.76 by 1655.64 um
  check: 3 constraint files with SDC commands alone and no path
  check: doc/pins_l64.rst is the pin table of quenda_corr_l64.def, run l64-r05
  check: build/quenda_corr_l64/handoff/power.txt from the IR run at 110.89 mW and 18 current density figures
  check: hand-off slacks within tolerance of sign-off's in 3 modes at 3 corners
  check: quenda_corr_l64.lef has 137 signal pins, 10 supply pins on the taps and obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
  check: quenda_corr_l64_slow.lib has 137 pins, clock to output up to 4.34801 ns
  check: quenda_corr_l64_typ.lib has 137 pins, clock to output up to 2.68168 ns
  check: quenda_corr_l64_fast.lib has 137 pins, clock to output up to 1.73554 ns
  check: 1177 spare cells of build/quenda_corr_l64/handoff/spare_cells.txt in build/quenda_corr_l64/handoff/quenda_corr_l64.v, 0 missing or of another cell
  handoff-bad: constraints that source a helper were refused
  handoff-bad: a pin table with a pin on another layer was refused
  handoff-bad: an IR run without VSS was refused
  handoff-bad: a sign-off hold slack 20 ps away was refused
  handoff-bad: a slow SPEF with the typical capacitance was refused

The netlist was timed with each mode's delivered constraints at each corner, 49,567 cells without
fill and every loaded net annotated (1,112 drivers without load). Each timing model was written
with its own corner's libraries alone. The fast model's session reads hold +0.061 ns, sign-off's
figure, and a copy of the slow model put in place of the fast one was refused by the read-back
(``clock to output of the slow, typical and fast models is 4.34801 2.68168 4.34801 ns``). The slow
SPEF with the typical capacitance read ``func`` setup 0.101 ns above sign-off's.

The power by unit of the record run is in ``runs/power_split_l64_r05.txt``
(``make DESIGN=quenda_corr_l64 power-split``, which now takes the core's instance prefix). The
figures of the views are in ``doc/integration.rst``, Derivative quenda_corr_l64.

Not done or open
----------------

- ``mbist`` setup at the fast corner differs from sign-off's by 0.005 ns, at the tolerance, in
  either way of writing the constraints.
- ``quenda_corr``'s hand-off was not run, since this checkout has no build of it. Its make
  commands are unchanged but for the recipe of the models' constraint copy, which writes the same
  files. ``doc/pins.rst`` still names run r25 while ``HANDOFF_RUN`` is r26, so its ``make
  handoff`` stops at the pin table until ``make pin-table`` is run.
- The hand-off reads back the abstract's obstructed layers but not the keep-out itself. The
  keep-out of the final DEF was judged with ``scripts/check_floorplan.py``, whose keep-out items
  passed (its placement items do not apply to a routed DEF).
- ``python3 scripts/check_static_drop.py --help`` stops on a ``%`` in a help text; the checks
  themselves run.
