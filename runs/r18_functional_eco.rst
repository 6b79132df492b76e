Run r18: release 1.1 as a functional ECO on the routed layout of 1.0
=====================================================================

Release 1.1 changes the function in two places (one AXI4-Stream packet per
channel, and the field ``REVISION`` of ``ID`` at 0x02, commit 1f89463). The
change was made on the routed database of release 1.0 with its placement kept,
and the block got spare cells in the same ECO.

Start
-----

``make base`` rebuilds release 1.0 from commit ccfcae3 by that commit's own
flow, in a copy made with ``git archive``. Its final DEF was the file of run
r17, byte for byte, in the working build and again in the clean checkout of the
release (8 min 45 s there).

Changed points and patch
------------------------

The new RTL is synthesized as before (``build/flow/synth``, which is also
sign-off's ``files.synth``). An equivalence run pairs its registers with those
of 1.0's routed netlist by name and lists the points that differ (2.5 s):
``tag_last[0]``, ``draining``, ``drain_buffer``, ``issue_done``, ``queued`` and
``queued_buffer`` of the profile drain, and bits 8 and 9 of the ring node's
shift register, which loads ``ID``. The scan outputs also differ, since the
chains are inserted in layout, and are left out. ``scripts/eco_patch.py``
copies the fan-in cones of these eight register inputs from the new synthesis
up to registers, macros and inputs: 129 cells and 68 cone inputs, found by
name in the routed database. The change stage then removes the gates of the
old cones that drive nothing any more (38) and adds the spare groups.

Runs of the change stage
------------------------

Each row is the final slack of ``func`` at the slow corner and hold at the fast
corner on the extracted wires of each corner, after the change stage and after
the ECO round that repairs it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after change
     - Setup after repair
     - Hold after repair
     - Result
   * - r18a
     - Cone cells at the middle of all their pins
     - -1.126
     - +0.299
     - +0.120
     - Sign-off's ``electrical`` failed ``port_buffers``: ``m_axis_tready``
       and ``ring_in_valid`` met the new cones without a buffer
   * - r18b
     - Cones take an input behind its port buffer
     - 
     - +0.148
     - +0.120
     - Met, with a thin margin
   * - r18c
     - Four rounds of averaging the cone cells' places; the ECO round repairs
       setup with a margin of 0.3 ns
     - 
     - -0.242
     - +0.120
     - Not kept
   * - r18d
     - Cone cells start at the middle of the registers that their outputs
       reach
     - +0.180
     - +0.563
     - +0.120
     - Met; 17 spare groups spread by the legalizer (below)
   * - r18
     - Spare groups where the fill leaves room, and in the code window's
       region
     - +0.138
     - +0.552
     - +0.120
     - Kept, released as 1.1

The worst path of r18a to r18c was ``m_axis_tready`` into the drain's
``queued`` register. Placed at the middle of all their pins, the cone cells
were strung out between the port on the die edge and the drain, so that two of
them drove 0.13 and 0.17 pF of wire (r18c, after repair). The repair round
timed the new cells on estimated wires and stopped at its margin, and the
extraction then read 0.24 ns short. With each cone started by the registers
that it feeds, only the cone's inputs run far, from drivers that 1.0 had
already sized for them, and setup is back at the level of 1.0 (+0.552 ns in
r18 against +0.554 ns).

Spare cells
-----------

``scripts/spare_sites.py`` reads the final DEF of 1.0 and places the groups on
a staggered lattice of 220 by 170 um over the rows. Each point moves, by at
most 60 um, to the nearest place where the rows within 15 um hold 60 um of
fill and one gap long enough for the 16.8 um flip-flop, so that points under a
macro move into a channel. Where a logic cell of 1.0 would lie more than
120 um from every group, more groups are added at places with room that reach
the most such cells. Each group holds two inverters, a NAND2, a NOR2, a MUX2,
an XOR2, a buffer and a scan flip-flop with reset (``sg13g2_sdfrbpq_1``), every
input tied low by three tie cells (no tie drives more than six inputs). All
are ``dont_touch``, outside the scan chains, and their outputs are open. A
group that stands in the code window's region joins the region, since the
legalizer keeps other cells out of it.

The first placement (r18a to r18d, spares on lattice points only, 111 groups) let the
legalizer spread 17 groups by up to 150 um, in the strips beside the macros
and in the code window. With the sites above, no group's cell lies more than
31 um from its site.

.. list-table::
   :header-rows: 1

   * - Figure (``scripts/eco_lists.py`` on the final DEF)
     - Value
   * - Spare groups: lattice, holes
     - 103: 76, 27
   * - Spare logic cells, tie cells
     - 824, 309
   * - Spare logic cells against the logic cells of the layout
     - 2.1% of 39,499 (2.8% of the 29,569 logic cells of synthesis)
   * - Distance of a logic cell to the middle of its nearest group
     - median 71 um, 86.7% within 100 um, 95% within 108 um, at most 125 um

Fill and routing
----------------

The legalizer needs the fill's sites, so fill is taken out before it and put
back afterwards, under its own name, wherever no new cell landed. Only the
gaps left over get new fill (``ECO_FILL_`` and ``ECO_REPAIR_FILL_``). Only nets
whose pins changed lose their wires, and the router routes them again
incrementally. The change stage routed 536 nets again, with 0 router markers.
The ECO round's added and resized cells and the nets that it routed again are
in ``runs/release_1.1.rst``, with sign-off's frozen figures.

The change stage kept every cell of 1.0 in place (0 moved), and 1,595 fill
cells of 1.0 gave way to new cells.

Not done
--------

- The farthest logic cell lies 125 um from the middle of a group, against the
  radius of 120 um planned for the sites, since the legalizer moves the
  group's cells by up to 31 um.
- Spare cells were added to the routed layout, so they take only the sites
  that the fill of 1.0 held, and some stand at the edge of their window.
