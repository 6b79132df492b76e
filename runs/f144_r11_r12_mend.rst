Runs f144-r11 and f144-r12: the speed grade on the release 1.7 RTL
===================================================================

The grade laid out anew from synthesis on the RTL of commit 6d25a79 (release
1.7's mend of the overrun at the start of a replay's last group, with the four
speed options of c582c1a) and the constraints of commit 5debb8b, whose
``func`` times the paths from the memory test's request at 6.944 ns. The
floorplan, taps, grid and settings are those of run f144-r10. Run f144-r11 is
the flow from synthesis to GDS; its sign-off failed ``electrical`` on one
clock net, and run f144-r12 is f144-r11's recovered database through the ECO
round with the clock-pin slew repair added (commit 2b8e05a). Both ran at eight
threads in the working checkout; the flow repeats exactly at four (the f144
stages were rebuilt at four threads once by a picture run, and the final DEF
of f144-r11 was the same file).

Flow, func mode, ns (hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - Clock tree
     - +0.211
     - -0.000
     -
   * - Global route
     - +0.250
     - +0.047
     - 6 gcell edges one track over, all at the west accumulator column's
       north-west corner, all with free tracks in the router's count; the
       first attempt stopped at the limit of 5, which is now 6 (ca026fa)
   * - Detailed route, extracted
     - +0.266
     - +0.003
     - no router marker
   * - Recovery, extracted
     - +0.266
     - +0.083
     - 26 cells new or resized, 52 nets routed again
   * - ECO round, extracted (f144-r11)
     - +0.294
     - +0.083
     - 242 cells new or resized, 373 nets routed again; the flow's electrical
       report showed ``u_code_mem0``'s ``A_CLK`` and ``A_BIST_CLK`` at 0.63
       ns against 0.60
   * - ECO round, extracted (f144-r12)
     - +0.294
     - +0.082
     - ``clkbuf_sram_0_0`` sized from buf_4 to buf_8 (0.4154 ns at the pins),
       244 cells new or resized, 376 nets routed again, no router marker,
       no electrical violation

The synthesis gives 32,366 cells (32,278 at f144-r10); placement reached
55.1%.

Sign-off of f144-r11 (``make DESIGN=quenda_corr_f144 signoff
SIGNOFF_FLAGS=--record`` at 23b937e, the kit's extra DRC rules in)::

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_corr.u_core.u_code_store.u_code_mem0.u_macro/A_BIST_CLK 0.6292 ns (at most 0.5952), ...
   SIGNOFF FAIL quenda_corr_f144 (not signed off): 29 passed; failed: electrical; open: frozen; not applicable: rebuilt, levels, record

The SRAM clock tap of the code pair, moved 405 um east at f144-r01, hangs the
macro's clock pins on a buf_4 over 0.25 pF of wire, and ``repair_design``
leaves clock nets alone. The ECO round now sizes such a buffer up a drive step
at a time (``flow/clock_pin_slew.tcl``).

Sign-off of f144-r12 (``make DESIGN=quenda_corr_f144 signoff
SIGNOFF_FLAGS=--record`` at 2b8e05a, 27 min 5 s; drc 1,546 s)::

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       8 of 8 items passed
   OPEN  frozen       0 of 1 items passed
           error run: yosys exited with 1: ERROR: Module `quenda_corr_f144' not found! [open: tool: ...]
   SIGNOFF OPEN quenda_corr_f144 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Aim
   * - Setup, func and mbist, slow / typical / fast
     - +0.289 / +0.971 / +1.356 ns
     - +0.33 ns at the slow corner: missed by 0.041 ns
   * - Setup, shift, slow
     - +22.853 ns
     - 0
   * - Hold, every mode, fast / slow / typical
     - +0.064 / +0.301 / +0.182 ns
     - 0.05 ns beyond the uncertainty
   * - Memory test's request in ``func`` (``make request-timing``)
     - setup +1.501 slow, +4.719 fast; hold +0.650 slow, +0.230 fast (948
       endpoints)
     - 0 or more
   * - Power at the workload
     - 101.15 mW (clock 11.84, macros 36.74, sequential 42.37)
     - about 102 mW (plan)
   * - Static drop at the workload
     - 0.635% (7.62 mV)
     - 1.6% (2% at 1.25 times)
   * - Current density at 1.25 times (``make current-density``)
     - 41.7%, a VSS Metal1 rail; 32.6% on VDD Metal5
     - under 70%
   * - Cells after synthesis / placed
     - 32,366 / 42,159
     - 33,000 and 42,000 planned, 66,000 at most
   * - Utilization
     - 54.81%
     - 55% +/- 2 (the grade's band)
   * - Latency, cycles a sample
     - 444, 6
     - 460, 6
   * - Coverage, mutants
     - 99.5% of lines, 98.8% of branches; 29 of 30 and 20 of 20
     - survivor 20, the shadow chain's clock gate held on, as at f144-r10

Worst setup by path class on the ECO round's extracted wires, func, slow
corner (``make DESIGN=quenda_corr_f144 timing-classes CLASSES_STAGE=eco
CLASSES_SLACK_MAX=1.0``): ``m_axis_tready`` into the slice's load enables
+0.286 ns (83 endpoints under 1 ns), paths into the accumulate loops' write
registers +0.473 ns (39), the accumulator reads +0.603 ns (256), the BIST
compare +0.932 ns, the broadcast into a lane +0.956 ns. The ready path is the
one under the +0.33 ns aim: at f144-r10 it kept +0.375 (flow) and +0.419
(sign-off); here the ECO round's setup repair to its 0.45 ns margin gained
nothing on it.

Macro clocks (``make DESIGN=quenda_corr_f144 macro-clocks``): the accumulators
+1.477 to +1.487 ns of advance at the slow corner and about +0.69 to +0.71 ns
at the fast; ``u_code_mem0`` +1.059 ns slow after the resize. Hold cells
(``make DESIGN=quenda_corr_f144 hold-buffers``): 249 in 129 chains, 241 at
macro inputs, 2 on port budgets, 6 on crossings timed in shift (172 at
f144-r10).

Tap currents at 101.15 mW and at 1.25 times (``make DESIGN=quenda_corr_f144
tap-currents``): VDD 11.81 to 23.91 mA (14.76 to 29.89 mA), VSS 12.99 to 22.46
mA (16.24 to 28.08 mA); the largest, 29.89 mA at 1.25 times, at the north-west
VDD tap, as at f144-r10.

The project's own checks on the final netlist passed: scan shift through the
eight chains of 904 to 905 flops, the memory BIST at 144 MHz (5,136 cycles,
fail map 0) with its stuck-at-0 and address faults, the four-state reset
check, the current density check, and the drop-in check against
``quenda_corr``'s final DEF (release 1.7, die, 139 pins with layer, shape and
place, pin order). ``frozen`` stays open as the 'tool:' row of
``tb/pending``: retried with the sign-off command at version 1.6d, it still
elaborates its start layout under the grade's own top name and stops with
"Module `quenda_corr_f144' not found".

Open after these runs: the setup aim of +0.33 ns, missed by 0.041 ns on the
stream's ready path; ``frozen`` ('tool:' row, the drop-in check standing
in); six gcell edges let through at global route; the hand-off views of the
grade are not written; no metal fill.
