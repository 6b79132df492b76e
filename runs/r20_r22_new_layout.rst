Runs r20 to r22: a new layout of release 1.2's RTL
=================================================

Release 1.3 is a new layout of the RTL of release 1.2 (commit c1b459a) that
takes 1.2's place in the SoC. The outline, the macro places and orientations,
the south-west keep-out, the pins and their order, the ten tap points and the
power grid are those of the floorplan stage, as before. Placement, clock trees,
scan order, repair and routing are new. Release 1.2 showed what closure had
left in the layout: 2,386 hold cells, most of them padding
(``runs/hold_buffers_1_1.rst``), and 83.80 mW at the workload, of which the hold
cells took 0.739 mW and the clock 9.451 mW (``runs/power_1_2.rst``). That
measurement set the power target of this layout at 83.06 mW or less (83.80 mW
less the hold cells' 0.739 mW), with the clock at 9.451 mW or less.

Figures named "sign-off" below come from partial runs of the sign-off command
(``--only slack,power,electrical,clocks,placement``) on the final layout of each
run; the others are the flow's own reports on extracted wires.

Changes to the flow
-------------------

Hold repair without padding
   The router's hold repair pads ends that already meet its margin, up to about
   twice it. Every hold repair now takes the router's option against that
   (``HOLD_REPAIR_ARGS``, in ``tools/tools.mk``), and each stage aims at the
   margin it needs (``flow/settings.mk``). Every hold repair also keeps 0.45 ns
   of setup slack where it can.

SRAM clocks
   Each SRAM's clock pins are driven by a cell of their own from a net higher in
   the clock tree, with buffers beside the SRAM making up the rest, measured
   after each round (``flow/sram_clocks.tcl``). The aims and their reasons are
   below and in ``flow/cts.tcl``.

Scan order
   The chains are stitched again on the clock tree, by clock leaf and clock
   arrival, in eight chains of 863 and 864 flops (``flow/scan_order.tcl``).

Reset trees
   Each reset distribution is built at placement as a tree for its sinks: equal
   depth, drivers sized for their load, its own repeaters on long branches, and
   the tree kept from later repair (``flow/buffer_trees.tcl``).

Recovery
   After routing, cells are sized down where 0.50 ns of setup stays at the slow
   corner, and the hold that this costs is repaired (``flow/recover.tcl``),
   ahead of the ECO round. Both reroute only the nets whose pins changed
   (``flow/eco_route.tcl``).

Spares
   Spare groups of 1.1's kinds (eight logic cells, a scan flip-flop and three
   ties) are placed after the first global placement, on a 220 x 170 um lattice
   moved off the macros, with more groups where logic cells lie farther than
   100 um from every group, and two within 75 um of the ring node's centre
   (``scripts/spare_sites.py``, ``flow/spares.tcl``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Cell area (um2)
     - Power (mW)
     - Clock (mW)
     - Setup slow (ns)
     - Hold (ns)
   * - r19 (1.2)
     - release 1.2
     - 2,386
     - 774,373
     - 83.801
     - 9.451
     - +0.556
     - +0.120
   * - r20
     - first run, commit 92840ba: SRAM clocks from Liberty copies with clock
       tree path arcs, hold margin 0.05 ns before routing
     - 264
     - 752,560
     - 83.324
     - 9.829
     - +0.471
     - +0.060
   * - r21
     - commit 0a357af: SRAM clocks from higher in the plain tree, reset trees
     - 399
     - 756,200
     - 82.537
     - 9.022
     - +0.300
     - +0.059
   * - r22
     - commits 8556689 and 11820d2: hold margins by stage, setup kept by hold
       repair, scan order by clock leaf
     - 260
     - 754,340
     - 82.519
     - 9.037
     - +0.475
     - +0.058

Setup is the worst slack of func and mbist at the slow corner, hold the worst
of every mode at the fast corner, both by sign-off; power at the workload.

In r20 the tree was built on run-time copies of the SRAMs' Liberty files whose
clock pins carried an insertion delay. The tree then kept to buffers (1,254
cells), and its clock power, 9.829 mW, was above 1.2's. Built plain, the same
placement took 1,161 cells, inverter pairs mostly, and the tree's power read
4.28 mW against 4.86 mW in the router's estimate at the slow corner. r21 builds
the plain tree and moves the SRAMs' clock pins afterwards.

In r21, 101 of the 260 hold cells that the clock tree stage put in at a margin
of 0.05 ns were not needed on the routed wires, and the recovery's hold repair
put a 0.365 ns delay cell on an accumulator input whose setup fell to 0.313 ns.
r22 repairs only hold misses at the clock tree stage, 0.03 ns at global route
and 0.06 ns on extracted wires, and lets hold repair keep 0.45 ns of setup.

Hold margin
-----------

The block keeps 0.05 ns of hold slack beyond the 0.05 ns uncertainty at
sign-off. The routed stages repair to 0.06 ns on extracted wires
(``ECO_HOLD_MARGIN``), 0.01 ns above the goal. The flow's last slack and
sign-off's were measured on the final layouts of r21 and r22:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, hold fast
     - Sign-off, hold fast
     - Flow, setup slow
     - Sign-off, setup slow
   * - r21
     - +0.061
     - +0.0587
     - +0.299
     - +0.3003
   * - r22
     - +0.060
     - +0.0579
     - +0.476
     - +0.4749

Sign-off reads hold 2 to 3 ps below the flow, and run r17 measured 1 ps. The
0.01 ns over the goal covers that difference three times.

The margins before routing follow from r21. At the clock tree stage, on
placement estimates, a margin of 0.05 ns put in 101 cells that the routed wires
did not need, so that stage repairs only misses. Global route read the fast
corner's hold 0.021 ns above the routed design's, so it repairs to 0.03 ns.

Hold cells
----------

``make hold-buffers`` on r22's final layout counts 260 hold cells, 2,952 um2:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2
     - r22
   * - Scan shift (Q to SCD)
     - 1,336
     - 0
   * - Macro inputs
     - 967
     - 237
   * - Clock skew
     - 41
     - 0
   * - Port budgets
     - 39
     - 23
   * - Crossings
     - 3
     - 0
   * - All
     - 2,386
     - 260

By the stage that first holds them: placement 22, the clock tree stage 119,
global route 56, recovery 59 and the ECO round 4. The router's setup repair
also repairs hold on the way, at placement (25 cells, ideal clocks) and after
the tree (32), besides the hold repairs proper. Of the 260, 63 meet the
0.06 ns margin on the final wires without their cells: padding from the stages
before routing, whose estimates differ.

SRAM clocks
-----------

An SRAM holds its inputs for about 0.36 ns at the fast corner, against a
register's clock-to-output of 0.17 ns, so a short path into it missed hold by
about 0.25 ns with the clock on time, and in 1.2 the macro inputs held 967
hold cells. An early SRAM clock takes that from the setup into the SRAM and
gives it to the paths out of it. The code and sample SRAMs had 4.4 to 4.9 ns of
setup into them in 1.2 and aim at 0.75 ns at the slow corner. The accumulator
SRAMs had 0.58 to 0.80 ns and aim at 0.30 ns, so that they keep the 0.40 ns
that the block keeps at the slow corner, with the 0.50 ns that recovery leaves.
The aims are set at the slow corner; the fast corner gets about 0.45 times as
much.

``make macro-clocks`` gives each SRAM's clock arrival against the mean of the
registers' and the worst slack at its inputs and outputs, in func, on the final
layout with its extracted parasitics (1.2: the rebuilt layout of release 1.2
with the parasitics of its last stage). Advance is positive where the SRAM is
clocked first. Setup in and out are at the slow corner, hold in and out at the
fast, all in ns.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Advance slow, 1.2 / r22
     - Advance fast, 1.2 / r22
     - Setup in, 1.2 / r22
     - Hold in, 1.2 / r22
     - Setup out, 1.2 / r22
     - Hold out, 1.2 / r22
   * - ``u_acc_c0_b0_i``
     - -0.052 / +0.336
     - -0.006 / +0.139
     - 0.770 / 1.031
     - 0.139 / 0.065
     - 0.619 / 0.970
     - 2.218 / 2.117
   * - ``u_acc_c0_b0_q``
     - +0.013 / +0.336
     - -0.025 / +0.163
     - 0.662 / 0.797
     - 0.123 / 0.063
     - 0.735 / 1.012
     - 2.239 / 2.083
   * - ``u_acc_c0_b1_i``
     - -0.057 / +0.381
     - -0.014 / +0.183
     - 0.584 / 1.011
     - 0.121 / 0.064
     - 0.564 / 1.074
     - 2.225 / 2.064
   * - ``u_acc_c0_b1_q``
     - +0.013 / +0.377
     - -0.026 / +0.181
     - 0.660 / 0.759
     - 0.121 / 0.061
     - 0.729 / 1.069
     - 2.240 / 2.067
   * - ``u_acc_c1_b0_i``
     - -0.011 / +0.364
     - -0.014 / +0.176
     - 0.649 / 0.590
     - 0.131 / 0.074
     - 0.780 / 1.096
     - 2.238 / 2.087
   * - ``u_acc_c1_b0_q``
     - -0.039 / +0.341
     - -0.000 / +0.165
     - 0.798 / 1.293
     - 0.133 / 0.064
     - 0.698 / 1.045
     - 2.223 / 2.088
   * - ``u_acc_c1_b1_i``
     - -0.011 / +0.363
     - -0.014 / +0.174
     - 0.650 / 0.591
     - 0.124 / 0.080
     - 0.780 / 1.098
     - 2.238 / 2.088
   * - ``u_acc_c1_b1_q``
     - +0.080 / +0.369
     - +0.046 / +0.176
     - 0.755 / 1.144
     - 0.140 / 0.067
     - 0.839 / 1.074
     - 2.182 / 2.077
   * - ``u_code_mem0``
     - +0.066 / +0.865
     - +0.050 / +0.388
     - 4.385 / 1.981
     - 0.122 / 0.169
     - 1.891 / 2.539
     - 1.730 / 1.386
   * - ``u_code_mem1``
     - +0.066 / +0.878
     - +0.050 / +0.392
     - 4.805 / 2.023
     - 0.122 / 0.127
     - 1.866 / 2.527
     - 1.732 / 1.388
   * - ``u_sample_mem0``
     - +0.044 / +0.924
     - +0.040 / +0.413
     - 4.897 / 2.550
     - 0.142 / 0.172
     - 2.218 / 2.983
     - 1.724 / 1.339
   * - ``u_sample_mem1``
     - +0.044 / +0.958
     - +0.040 / +0.426
     - 4.897 / 2.403
     - 0.142 / 0.190
     - 2.216 / 2.234
     - 1.743 / 1.315

At the clock tree stage the advances were 0.20 to 0.30 ns for the accumulators
and 0.65 to 0.80 ns for the code and sample SRAMs at the slow corner, near the
aims; on the final wires they read 0.34 to 0.38 ns and 0.86 to 0.96 ns, since
the registers' mean arrival fell from 1.94 to 1.77 ns after the repairs and
routing. The code and sample SRAMs' setup in, 1.98 ns at least, still leaves
room. Hold in is at the margin where repair put cells, as expected, and the
accumulators still need them: 237 of the 260 cells are on SRAM inputs. The
SRAMs take 27 clock cells, tapping 3 nets of the tree.

Reset trees
-----------

``make reset-report`` on the final layouts with their extracted parasitics, in
func (mbist reads the same):

.. list-table::
   :header-rows: 1

   * - Tree
     - Depth, 1.2 / r22
     - Buffers, 1.2 / r22
     - Spread slow (ns), 1.2 / r22
     - Spread fast (ns), 1.2 / r22
     - Recovery slow / fast (ns), 1.2
     - Recovery slow / fast (ns), r22
     - Removal slow / fast (ns), 1.2
     - Removal slow / fast (ns), r22
   * - core reset (782 sinks)
     - 4 to 28 / 11
     - 239 / 198
     - 3.974 / 0.137
     - 1.561 / 0.090
     - 2.412 / 5.851
     - 5.330 / 6.921
     - 1.325 / 0.498
     - 1.948 / 0.742
   * - ring reset (279 sinks)
     - 2 to 12 / 4
     - 74 / 44
     - 1.798 / 0.068
     - 0.699 / 0.040
     - 36.757 / 38.573
     - 38.025 / 39.047
     - 0.899 / 0.307
     - 1.231 / 0.460

Every net of both trees meets the slew, capacitance and fanout limits without
repair, and is kept from it.

Scan chains and clock tree
--------------------------

Stitched again on r22's clock tree, 5,607 of the 6,897 scan hops stay within
one clock leaf (2,799 in placement's order), and 15 have a capture clock more
than 0.020 ns later than their launch (391); the hops measure 186,204 um
(188,720 um). No hold cell sits on a scan hop. The first and last flops of
chains 5 to 7 lie 583 to 1,184 um from their pins, since those strips lie east
of the scan pins.

The clock tree of clk has 1,171 cells from the tree builder (762 of its leaves
drive 8 sinks) and 27 for the SRAMs, and its latency spreads from 1.60 to 1.77
ns at the slow corner before repair. Its power is 9.037 mW against 1.2's
9.451 mW: 2.060 mW in the cells (3.131 mW in 1.2) and 6.947 mW in the clock
wire and pins (6.291 mW), since the inverter tree's leaves drive longer wire.

Recovery and spares
-------------------

In r22 recovery sized 661 cells down and 22 up, and took out no buffer; the
ECO round then added 10 buffers for slew and sized 16 cells. The repair's
added buffers and inverters number 5,294 (5,265 in 1.2) and draw 2.230 mW; they
were left, since the recovery found no buffer to take out.

The spare plan places 102 groups (816 logic spares and 306 ties); 90.6% of
logic cells lie within 100 um of a group and all within 184 um, and three
groups lie within 100 um of the ring node's centre (36, 48 and 98 um).

Not checked here
----------------

These runs were judged by partial sign-off runs; the whole sign-off run is in
the release record. The hold cell and SRAM figures are the flow's reports on
the final wires. The scan chains of the final netlist are checked by
``make scan-shift`` in the release run, not here. The second spare group near
the ring node was placed by the script; whether a change there would find the
right cells in it is not judged.
