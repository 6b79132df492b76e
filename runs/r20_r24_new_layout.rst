Runs r20 to r24: a new layout of release 1.2's RTL
=================================================

Release 1.3 is a new layout of the RTL of release 1.2 (commit c1b459a) that
takes 1.2's place in the SoC. The outline, the macro places and orientations,
the south-west keep-out, the ten tap points and the power grid are those of the
floorplan stage, as before, and the signal pins stand at 1.2's places. Placement, clock trees,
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

Pins
   The floorplan places the signal pins from a list generated from 1.2's final
   DEF (``scripts/pin_places.py``, ``flow/pin_places.tcl``). Until r22 the pin
   placer placed them again within release 1.0's regions, which moved 114 of
   them (below).

Clock tree cells
   The tree builder is given its cells, inverters among them (``CTS_CELLS``).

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
   * - r23
     - commit ed0ddf0: the signal pins at 1.2's places
     - 275
     - 758,730
     - 84.158
     - 10.609
     - +0.529
     - +0.061
   * - r24
     - commit 3347562: the clock tree's cells named, inverters among them
     - 297
     - 755,450
     - 82.401
     - 8.886
     - +0.531
     - +0.061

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

The record run of r22's layout failed sign-off's ``frozen`` check on the pins
(114 changes) and the pin order (115): the pin placer, run on the new
synthesis, had moved them within the same regions. Its other 30 checks passed,
the kit's extra DRC rules included (no marker, 2,784 s) and LVS. r23 places the
signal pins from 1.2's final DEF, and ``frozen`` passed. On that placement the
tree builder kept to buffers on its own, and the clock drew 10.609 mW. r24
names the tree's cells, inverters among them, and the clock draws 8.886 mW.
r24 is the layout of release 1.3.

Hold margin
-----------

The block keeps 0.05 ns of hold slack beyond the 0.05 ns uncertainty at
sign-off. The routed stages repair to 0.06 ns on extracted wires
(``ECO_HOLD_MARGIN``), 0.01 ns above the goal. The flow's last slack and
sign-off's were measured on the final layouts of r21, r22 and r24:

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
   * - r24
     - +0.061
     - +0.0605
     - +0.528
     - +0.5305

Sign-off reads hold up to 3 ps below the flow, and run r17 measured 1 ps. The
0.01 ns over the goal covers that difference three times.

The margins before routing follow from r21. At the clock tree stage, on
placement estimates, a margin of 0.05 ns put in 101 cells that the routed wires
did not need, so that stage repairs only misses. Global route read the fast
corner's hold 0.021 ns above the routed design's, so it repairs to 0.03 ns.

Hold cells
----------

``make hold-buffers`` on r24's final layout counts 297 hold cells, 3,703 um2:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2
     - r24
   * - Scan shift (Q to SCD)
     - 1,336
     - 0
   * - Macro inputs
     - 967
     - 294
   * - Clock skew
     - 41
     - 0
   * - Port budgets
     - 39
     - 3
   * - Crossings
     - 3
     - 0
   * - All
     - 2,386
     - 297

By the stage that first holds them: placement 24, the clock tree stage 130,
global route 84, recovery 52 and the ECO round 7. The router's setup repair
also repairs hold on the way, at placement (28 cells, on ideal clocks) and after
the tree (4), besides the hold repairs proper. Of the 297, 35 meet the 0.06 ns
margin on the final wires without their cells: padding from the stages before
routing, whose estimates differ.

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
with the parasitics of its last stage; 1.3: r24). Advance is positive where the
SRAM is clocked first. Setup in and out are at the slow corner, hold in and out
at the fast, all in ns.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Advance slow, 1.2 / r24
     - Advance fast, 1.2 / r24
     - Setup in, 1.2 / r24
     - Hold in, 1.2 / r24
     - Setup out, 1.2 / r24
     - Hold out, 1.2 / r24
   * - ``u_acc_c0_b0_i``
     - -0.052 / +0.272
     - -0.006 / +0.138
     - 0.770 / 0.826
     - 0.139 / 0.066
     - 0.619 / 0.953
     - 2.218 / 2.078
   * - ``u_acc_c0_b0_q``
     - +0.013 / +0.376
     - -0.025 / +0.182
     - 0.662 / 0.815
     - 0.123 / 0.063
     - 0.735 / 1.097
     - 2.239 / 2.038
   * - ``u_acc_c0_b1_i``
     - -0.057 / +0.387
     - -0.014 / +0.187
     - 0.584 / 0.718
     - 0.121 / 0.062
     - 0.564 / 1.071
     - 2.225 / 2.031
   * - ``u_acc_c0_b1_q``
     - +0.013 / +0.252
     - -0.026 / +0.130
     - 0.660 / 0.932
     - 0.121 / 0.061
     - 0.729 / 0.961
     - 2.240 / 2.089
   * - ``u_acc_c1_b0_i``
     - -0.011 / +0.496
     - -0.014 / +0.223
     - 0.649 / 0.528
     - 0.131 / 0.183
     - 0.780 / 1.111
     - 2.238 / 2.063
   * - ``u_acc_c1_b0_q``
     - -0.039 / +0.259
     - -0.000 / +0.133
     - 0.798 / 0.809
     - 0.133 / 0.072
     - 0.698 / 0.922
     - 2.223 / 2.113
   * - ``u_acc_c1_b1_i``
     - -0.011 / +0.406
     - -0.014 / +0.194
     - 0.650 / 1.135
     - 0.124 / 0.076
     - 0.780 / 1.086
     - 2.238 / 2.046
   * - ``u_acc_c1_b1_q``
     - +0.080 / +0.254
     - +0.046 / +0.132
     - 0.755 / 0.782
     - 0.140 / 0.063
     - 0.839 / 0.877
     - 2.182 / 2.108
   * - ``u_code_mem0``
     - +0.066 / +0.812
     - +0.050 / +0.351
     - 4.385 / 3.145
     - 0.122 / 0.210
     - 1.891 / 2.856
     - 1.730 / 1.395
   * - ``u_code_mem1``
     - +0.066 / +0.818
     - +0.050 / +0.354
     - 4.805 / 3.570
     - 0.122 / 0.216
     - 1.866 / 2.575
     - 1.732 / 1.400
   * - ``u_sample_mem0``
     - +0.044 / +0.670
     - +0.040 / +0.293
     - 4.897 / 4.320
     - 0.142 / 0.067
     - 2.218 / 2.852
     - 1.724 / 1.391
   * - ``u_sample_mem1``
     - +0.044 / +0.725
     - +0.040 / +0.314
     - 4.897 / 4.372
     - 0.142 / 0.079
     - 2.216 / 2.900
     - 1.743 / 1.395

The advances on the final wires are 0.25 to 0.50 ns for the accumulators and
0.67 to 0.82 ns for the code and sample SRAMs at the slow corner (0.13 to
0.22 ns and 0.29 to 0.35 ns at the fast), against aims of 0.30 and 0.75 ns. The
spread comes from the taps: the cells that feed an SRAM hang on a net with room
for a load, and buffers by the SRAM make up the rest in steps of one buffer.
The accumulators' setup in keeps 0.528 ns at least (``u_acc_c1_b0_i``, the
earliest), and the code and sample SRAMs' 3.1 ns. Hold in is at the margin
where repair put cells, and the accumulators still need them: 294 of the 297
cells are on SRAM inputs. The SRAMs take 31 clock cells, tapping 3 nets of the
tree.

Reset trees
-----------

``make reset-report`` on the final layouts with their extracted parasitics, in
func (mbist reads the same):

.. list-table::
   :header-rows: 1

   * - Tree
     - Depth, 1.2 / r24
     - Buffers, 1.2 / r24
     - Spread slow (ns), 1.2 / r24
     - Spread fast (ns), 1.2 / r24
     - Recovery slow / fast (ns), 1.2
     - Recovery slow / fast (ns), r24
     - Removal slow / fast (ns), 1.2
     - Removal slow / fast (ns), r24
   * - core reset (782 sinks)
     - 4 to 28 / 12
     - 239 / 199
     - 3.974 / 0.120
     - 1.561 / 0.077
     - 2.412 / 5.851
     - 5.141 / 6.809
     - 1.325 / 0.498
     - 1.959 / 0.780
   * - ring reset (279 sinks)
     - 2 to 12 / 4
     - 74 / 45
     - 1.798 / 0.072
     - 0.699 / 0.042
     - 36.757 / 38.573
     - 38.010 / 39.047
     - 0.899 / 0.307
     - 1.155 / 0.431

Every net of both trees meets the slew, capacitance and fanout limits without
repair, and is kept from it.

Scan chains and clock tree
--------------------------

Stitched again on r24's clock tree, 5,584 of the 6,897 scan hops stay within
one clock leaf (2,698 in placement's order), and 14 have a capture clock more
than 0.020 ns later than their launch (339); the hops measure 186,465 um
(187,069 um). No hold cell sits on a scan hop. The first and last flops of
chains 5 to 7 lie 568 to 1,187 um from their pins, since those strips lie east
of the scan pins.

The clock tree of clk has 1,153 cells from the tree builder (737 of its leaves
drive 8 sinks) and 31 for the SRAMs, and its latency spreads from 1.77 to 2.02
ns at the slow corner before repair. Its power is 8.886 mW against 1.2's
9.451 mW: 1.969 mW in the cells (3.131 mW in 1.2) and 6.888 mW in the clock
wire and pins (6.291 mW), since the inverter tree's leaves drive longer wire.

Recovery and spares
-------------------

In r24 recovery sized 730 cells down and 18 up, and took out no buffer; the
ECO round then added 9 buffers for slew, sized 16 cells and added 7 hold cells.
The repair's added buffers and inverters number 5,247 (5,265 in 1.2) and draw
2.237 mW; they were left, since the recovery found no buffer to take out.

The spare plan places 103 groups (824 logic spares and 309 ties); 91.2% of
logic cells lie within 100 um of a group and all within 186 um, and two groups
lie within 100 um of the ring node's centre (37 and 39 um).

Not checked here
----------------

Runs r20 to r24 were judged by partial sign-off runs, and r22 by a whole one as
well; the whole sign-off runs of r24 are in the release record. The hold cell and SRAM figures are the flow's reports on
the final wires. The scan chains of the final netlist are checked by
``make scan-shift`` in the release run, not here. The second spare group near
the ring node was placed by the script; whether a change there would find the
right cells in it is not judged.
