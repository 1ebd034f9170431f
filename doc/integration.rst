Lepe-PEA cluster integration notes
==================================

The cluster is placed 64 times in rows of the accelerator. These notes give
what you need to place it, connect it and time it at the chip. The ports,
formats and reset rules are in "Lepe-PEA cluster interface", and the outline,
pins and power grid in "Lepe-PEA cluster floorplan".

Placement and abutment
----------------------

The cluster is a 539.7 x 89.95 um strip. It is placed in R0 only, in rows
whose pitch the accelerator fixes. Its north pins lie exactly above the south
pins of the same link index, so a cluster's north outputs meet the south inputs of
the cluster above it by abutment, and the west and east links meet the
neighbors in the row the same way. The pin order is the committed table
``flow/pins/cluster.pins``, written by ``flow/pin_order.tcl``. Treat it as
the interface between the cluster and the chip, and change it only with the
neighbors.

The cluster routes up to M7. Keep M8 and above for the chip's grid and
wiring. Every link, DMA and network output is driven from registers, and the
inputs meet little logic before their first register, so abutting clusters
need no repeaters between them.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``ring_clk`` (50 MHz) enter on the west edge. The two
are asynchronous, and the cluster crosses between them only through its own
synchronizers. Balance ``clk`` between clusters that share a link, because
the link budgets of 400 ps count from the mean clock arrival at each
cluster's port registers. The insertion delays below are from ``clk`` to the
registers, measured flat on the routed layouts with the sign-off's
parasitics and the specification's derates (late at SS, early at FF), in
the clean run R11 (commit ``017cc48``).

.. list-table::
   :header-rows: 1

   * - Insertion delay (ps, mean)
     - A0 at SS
     - A0 at FF
     - B0 at SS
     - B0 at FF
   * - Cluster, from ``clk`` to the top's registers
     - 668
     - 321
     - 668
     - 321
   * - Cluster, from ``clk`` to the tiles' and reduction partition's registers
     - 668 to 678
     - 321 to 331
     - 673 to 679
     - 325 to 335

The top's registers spread from 646 to 695 ps at SS and from 308 to 343 ps
at FF (A0; B0 alike). For the chip's tree, take the cluster's ``clk`` pin as
a sink whose insertion is the top's mean.

Partition insertion budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's own insertion, from its ``clk`` pin to its registers, is a
budget: the top's tree is balanced to it, through the clock tree path arcs
of the partition's timing views and then by the balance stage on the routed
top, so a later drop of a partition must land its mean within 5 ps of these
figures at SS and at FF, or the top's tree must be balanced again. Measure a
drop as these were measured: ``make clock-trees`` (``make b0-clock-trees``
for the B0 tile) times the routed level alone, one corner a session, with
its constraints as written (``clk`` driven by their driving cell) and the
specification's derates, on the flow's extraction, and writes
``build/LEVEL/clock_tree_ss.txt`` and ``clock_tree_ff.txt``. Sign-off's
``clocks`` check reports the means on its own parasitics
(``clock_arrival_clk_func_SS_ns`` and ``_FF_ns``), about 17 ps lower at SS
and 8 ps higher at FF than the tree report; hold a drop to the budget by
the same measure as the budget.

.. list-table::
   :header-rows: 1

   * - Partition insertion from ``clk`` (ps, mean; spread)
     - Budget at SS
     - Budget at FF
     - Sign-off at SS, FF; skew
   * - PE tile, A0
     - 223.6 (212.8 to 233.3)
     - 102.4 (95.9 to 108.0)
     - 206.7, 110.8; 18.0
   * - PE tile, B0
     - 223.7 (216.1 to 230.3)
     - 105.8 (101.0 to 111.3)
     - 206.5, 115.3; 13.7
   * - Reduction partition
     - 198.2 (189.4 to 206.4)
     - 88.3 (82.9 to 93.7)
     - 181.5, 95.2; 15.5

The B0 tile's tree was built to the A0 tile's budget (run R10): it
differs by 0.1 ps at SS and 3.4 ps at FF, and by 0.2 and 4.5 ps by
sign-off. The reduction partition has one revision.

``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside.
Hold each low for at least eight cycles of its clock, with both clocks
running. Assert ``rst_n`` together with the resets of the DMA channels, the
reduction-network port and the abutting clusters, because a mesh word that
arrives while a cluster is in reset is dropped and the first DMA beat after
reset must be a header.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz from their own
pins. There are eight core chains (``scan_in[7:0]`` to ``scan_out[7:0]``,
about 2,030 flops each) and one ring chain (``scan_ring_in`` to
``scan_ring_out``, 1,058 flops). ASAP7's scan flops have only an inverted
output, so a chain with an odd number of inversions returns the pattern
inverted. ``build/LEVEL/scan_chains.txt`` lists every chain in shift order.

``scan_en`` has the shift budget of every port against both clocks: it may
change up to 6,000 ps after a rising edge of ``clk`` and of ``ring_clk``,
and not before the edge, counted from the cluster's mean clock arrival, as
in the shift constraints. A tester that runs the two clocks out of phase
changes it where both budgets hold. From the pin it reaches the farthest of
its 17,601 scan flops and clock gates in 1,715 ps at SS and the nearest in
94 ps at FF (A0, run R22, flat timing with sign-off's parasitics), well
inside the 4,000 ps that the budget leaves in a shift period.

Power
-----

The cluster's supplies are VDD and VSS on its M7 straps, 0.576 um wide at an
8.16 um pitch. Connect the chip's grid to every M7 strap. The static IR-drop
limit of 3% a rail is shared as 2% inside each partition and 1% at the top,
and the chip's own drop comes on top of it. Measured on the CG workload at SS
in the whole sign-off runs of the derived outline, the top drops 0.63% with
every partition's power drawn through it, a tile 0.75% and the reduction
partition 0.21% when fed only at the M7 crossings.

On the CG workload at SS (run R15), a B0 tile takes 27.9 mW. Of that,
8.8 mW is the figure that the sign-off configuration adds for the six SRAMs
(2.0 mW for each 256x64 and 1.2 mW for each 256x32 macro, the
specification's SRAM power), 14.5 mW is the SRAM views' clock pins, which
charge every edge of ``clk``, 1.3 mW is the rest of the views' own power
(mostly leakage and read data), and 3.5 mW is the tile's cells: 1.4 mW in
the registers, 1.0 mW in the clock tree and 1.1 mW in the logic. The SRAM
views are abstract and typical-only, so these figures are estimates.

1.0 GHz grade
-------------

The 1.0 GHz grade of revision B0 takes ``clk`` at 1.000 ns and is placed,
pinned and abutted exactly as the 900 MHz cluster. Its link budgets of
400 ps, the reduction network's 550 ps, the DMA streams' 600 ps and the
ring's 8 ns are those above, counted from the mean clock arrival at the
cluster's port registers. Use the grade's constraints
(``constraints/LEVEL_1g.func.sdc`` and ``.shift.sdc``, or the hand-off's
copies), in which the resets and the crossings are bounded to 1,000 ps and
the partitions' own budgets are derived for the shorter period (plan,
"Port budgets").

Each partition of the grade is a timing ECO on the routed B0 partition,
which changes no clock net. The partitions therefore keep their insertion
budgets, measured as above (``make g1-clock-trees``, run R23). The grade's
top is laid out again at 1.0 ns from the top's netlist (run R14, and again
in run R23 on the partitions of release 1.7), with its own tree balanced to
the grade's partitions on their clock pins.

.. list-table::
   :header-rows: 1

   * - Partition insertion from ``clk`` (ps, mean)
     - Budget at SS, FF
     - Grade at SS, FF
     - Sign-off at SS
   * - PE tile
     - 223.7, 105.8
     - 223.9, 106.0
     - 206.5
   * - Reduction partition
     - 198.2, 88.3
     - 196.7, 87.7
     - 179.7

The grade's top takes no useful skew. Its reduction-network and DMA slices
stand beside the west pins, so the cluster's port registers for those
streams are within 12 um of their pins. Measured flat with sign-off's
parasitics (run R26), the top's registers have a mean insertion of
761.8 ps at SS (734.3 to 791.3) and 361.2 ps at FF (349.2 to 381.5), and
the partitions' registers a mean of 764.6 to 786.7 ps at SS and 367.8 to
378.0 ps at FF. For the chip's tree, take the cluster's ``clk`` pin as a
sink whose insertion is the top's mean.

At 1.0 GHz on the CG workload at SS, a tile takes 29.95 mW, the reduction
partition 1.18 mW and the cluster 125.1 mW, most of it in the SRAM views'
own power, as at 900 MHz (run R25). The static IR drop stays under its
shares: 0.80% in a tile, 0.23% in the reduction partition and 0.84% at the
top. The threshold swaps of the ECOs raise the SLVT share to 5.7% of a
tile's cells, 4.5% of the reduction partition's and 9.0% of the top's,
against 35% (run R26).

The grade's own checks in run R26 pass flat timing at SS and FF in both
modes (setup +2.2 ps, on ``dma_in_tvalid`` into the DMA input slice, and
hold +10.4 ps), scan shift through every chain and four-state reset. The
cross-level skew is over 30 ps at SS in three classes: link -38.2, band
-40.0 and reset 30.7 ps (chain 20.8 ps; at FF at most 29.7 ps). Sign-off
times each of these paths, and they meet setup and hold on this layout.

Release 1.3
-----------

Release 1.3 is revision B0 with each SRAM clocked only in the cycles that
access it (plan, "SRAM clock gates (release 1.3)"). It is placed, pinned,
abutted and timed exactly as B0 at 900 MHz, with B0's constraints, and its
pin order equals B0's. What changes for you is the tile's power and the
timing views of the tile and top.

Each SRAM's clock gate stands in place of the macro's own leaf buffer in
B0's tile tree, so the tile's registers keep their insertion. Measured as
above (``make lp-clock-trees``), the release tile's registers take 224.3 ps
at SS (216.2 to 235.8) and 106.0 ps at FF (101.0 to 111.3), within 0.6 ps
of the budget, and sign-off reads 207.0 and 115.5 ps. Its macros' clocks
stay within 5 ps of B0's (241.0 ps at SS and 113.5 ps at FF on average).
Each gate's enable is the macro's chip enable of the same cycle and closes
one gate delay before the macro's edge. On the flow's timer at SS the
enables keep 37.0 ps (``cmem0``, whose enable comes from the next PC) to
127.8 ps of setup slack, and the tile's worst path by sign-off is still
B0's, inside the multiply-add (+36.4 ps against +36.5 ps). The top
starts from B0's routed top and is balanced again to the release's tiles
with the same kind of edits as B0's, so its registers' insertion is B0's
within 0.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS unless named)
     - B0 (run R15)
     - Release 1.3 (run R17)
   * - Tile power on the workload
     - 27.9 mW
     - 18.5 mW
   * - Tile setup, hold at FF
     - +36.5 ps, +10.2 ps
     - +36.4 ps, +14.4 ps
   * - Tile IR drop
     - 0.74%
     - 0.47%
   * - Cluster power on the workload
     - 116.2 mW
     - 78.6 mW
   * - Top setup, hold at FF
     - +28.8 ps, +8.3 ps
     - +29.6 ps, +8.3 ps

A gated macro's read data hold the word of its last access, and the tile
reads them only in the cycle after an access, so nothing at the cluster's
ports differs from B0 in any cycle. In ``shift`` every gate is open and
every macro is clocked at every shift edge, as in B0.


Release 1.4
-----------

Release 1.4 is release 1.3 with the top laid out again (plan, "Top layout
(release 1.4)"). Its tiles and reduction partition are those of release
1.3, and it is placed, pinned, abutted and timed exactly as release 1.3,
with the same constraints and pin order. What changes for you is the top's
clock insertion, its hold margin and its power.

The top's tree is built from LVT buffers, so its registers and the
partitions' clock pins are clocked earlier at SS than in release 1.3. The
clock latency that you see from the ``clk`` pin falls by about 60 ps at SS
and rises by about 9 ps at FF. The cross-level skew stays within 30 ps in
every class but the link class at SS, 30.3 ps from tile 3's east-link data
into the top's east link (run R25, flat timing with sign-off's
parasitics); the tops of releases 1.5 and 1.6 read the same (run R26). The
insertion figures below are the hold trace's (``make trace-top``), on the
flow's timer with the partitions' views. The others are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Release 1.3 (run R17)
     - Release 1.4 (run R25)
   * - The top's registers, mean insertion at SS and FF
     - 628 ps, 330 ps
     - 570.6 ps, 339.1 ps
   * - Tiles' clock pins at SS and FF
     - 425 to 434 ps, 226 to 235 ps
     - 358.5 to 367.9 ps, 217.7 to 224.7 ps
   * - Reduction partition's clock pin at SS and FF
     - 472 ps, 261 ps
     - 418.8 ps, 254.6 ps
   * - Cluster power on the workload
     - 78.6 mW
     - 78.1 mW
   * - The top's own cell area
     - 3,153 um2
     - 2,902 um2
   * - Top setup, hold at FF
     - +29.6 ps, +8.3 ps
     - +33.6 ps, +12.4 ps

The top's own scan chains keep their registers, heads and outputs, in
another order. The chains' lengths and polarities at the cluster's scan
ports are unchanged.

Hand-off
--------

Both revisions of the cluster are handed over, each with every level's
layout, netlist, views and constraints. You write them with
``make handoff``. Make first brings every layout and view of both revisions
up to date, the B0 top included, and then copies them into
``build/handoff/a0`` and ``build/handoff/b0``, one folder a level.
``make g1-handoff`` adds the 1.0 GHz grade in ``build/handoff/1g``, with
the grade's constraints, and ``make lp-handoff`` adds release 1.3 in
``build/handoff/lp``. Each fails unless its pin order table equals the base
revision's byte for byte. Each level's folder holds these files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout, with the cells' and partitions' own layouts merged in
   * - ``LEVEL.v``
     - the routed netlist
   * - ``LEVEL.lef``
     - the abstract, whose obstructions stop at the outline
   * - ``LEVEL.overhang``
     - the level's supply metal and cuts past its outline, a shape a line
       (layer, then x0 y0 x1 y1 in um, in the level's own frame): the first
       and last rows' rails of a partition, 9 nm past its south and north
       edges, and the grid's via stacks on them, up to 23 nm. Route at the
       kit's spacing from them, as the top's flow does, which adds them as
       routing obstructions before it routes. The cluster's own list is
       empty: its rows lie 0.54 um inside its outline
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the timing views at SS, TT and FF, each written in a session of its
       own corner
   * - ``LEVEL.spef``
     - the extracted parasitics of the level's own wires
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of the functional and the scan shift mode

The folders are written from these layouts. Every timing view of a top is
written with the partitions' views of its own revision.

.. list-table::
   :header-rows: 1

   * - Folder
     - Written from
     - Partitions' views
   * - ``a0/pe_tile``
     - ``build/pe_tile``
     -
   * - ``a0/reduction``
     - ``build/reduction``
     -
   * - ``a0/cluster``
     - ``build/cluster``
     - A0 tile, reduction partition
   * - ``b0/pe_tile``
     - ``build/b0/pe_tile``
     -
   * - ``b0/reduction``
     - a copy of ``a0/reduction``, with a ``README`` that says so
     -
   * - ``b0/cluster``
     - ``build/b0/cluster``
     - B0 tile, A0 reduction partition
   * - ``lp/pe_tile``
     - ``build/lp/pe_tile``
     -
   * - ``lp/reduction``
     - a copy of ``b0/reduction``, with a ``README`` that says so
     -
   * - ``lp/cluster``
     - ``build/lp/cluster``
     - release 1.3 tile, A0 reduction partition

Between the revisions only the tile's netlist, GDS and timing views change.
The outline, pins and pin order of every level are identical. The B0 top is
the A0 top with its own clock balance edits and ECO sizing, so its netlist
differs from A0's by those edits alone, and its GDS and timing views by
those edits and the B0 tiles.

Each revision's folder also holds ``pin_order.tsv``, the pin order of the
cluster and both partitions, written from the final DEFs of that revision.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``level``
     - ``pe_tile``, ``reduction`` or ``cluster``
   * - ``pin``
     - the port bit
   * - ``edge``
     - ``north``, ``south``, ``west`` or ``east``
   * - ``order``
     - the pin's place along its edge, from 1 at the west or south end
   * - ``layer``
     - the pin's metal layer
   * - ``position_um``
     - the center of the pin along the edge, x on north and south and y on
       west and east

``make handoff`` fails unless the two tables are byte-identical, and then
removes both and lists the pins that differ. ``make handoff-reject`` shows
the comparison refusing a tile whose ``clk`` pin has moved by one M5 track,
from the DEF fragments in ``tests/cases/pin_order_reject``.
