Lepe-PEA cluster floorplan
==========================

The cluster is a strip of 539.7 x 89.95 um, six times as wide as it is high.
Its partitions stand in one row across the middle, with the top's west region
at the west end, a south band of 10.944 um and a north band of 10.966 um for
the top's east-west wires, boundary registers and repeaters. Every partition
is hardened once and placed as a block, so the four tiles are the same
layout. The partitions route up to M6 and the top up to M7. The sizes are
derived in "Lepe-PEA cluster specification", section "Outline".

All coordinates are in um from the lower left corner of the level's die. The
row height is 0.27 um and the site width 0.054 um. The layout scripts in
``flow/`` read these figures from ``flow/LEVEL.cfg.tcl``, and the pin positions
from ``flow/pins/LEVEL.pins``.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Item
     - x from
     - x to
     - y from
     - y to
   * - West region
     - 0
     - 44.976
     - 0
     - 89.95
   * - ``u_tile0``
     - 44.976
     - 150.438
     - 10.944
     - 78.984
   * - ``u_tile1``
     - 159.216
     - 264.678
     - 10.944
     - 78.984
   * - ``u_tile2``
     - 273.456
     - 378.918
     - 10.944
     - 78.984
   * - ``u_tile3``
     - 387.696
     - 493.158
     - 10.944
     - 78.984
   * - ``u_reduction``
     - 501.072
     - 532.392
     - 10.944
     - 78.984
   * - East margin
     - 532.392
     - 539.7
     - 0
     - 89.95
   * - South band
     - 0
     - 539.7
     - 0
     - 10.944
   * - North band
     - 0
     - 539.7
     - 78.984
     - 89.95

The tile pitch is 114.24 um, which leaves channels of 8.778 um between the
tiles and 7.914 um to the reduction partition, within the specification's
10 um. The x origin of every partition is a multiple of the M5 pitch
(0.048 um), so every partition's north and south pins lie on the top's M5
tracks as single 0.024 um tracks, which M5's width table needs. All
partitions are placed in R0. The row's y origin, 10.944 um, is a multiple of
both the M4 pitch (0.048 um) and the M6 pitch (0.064 um), so every west and
east pin of a partition lies on a track of the top.

The west region holds the load and unload engine, the DMA slices, the ring's
first node, the reset synchronizers and the west boundary link, and in the
grade's top also both reduction-network slices. The north band carries the
partial sums, the broadcast and the north boundary registers. The south band
carries the network link, the south boundary registers and tile 3's east
link, which passes under the reduction partition to reach the east edge.

West region
-----------

In releases 1.0 and 1.1 no region holds the top's slices, so the placer puts
each group of boundary registers where its nets draw it. The DMA slices, the
ring's first node, the reset synchronizers and the west link end up in the
west region. Both reduction-network slices join the west pins to the
reduction partition at the east end, and the placer put them halfway, in the
channel between ``u_tile1`` and ``u_tile2`` and in the south band below it.
The table gives the v1.0 B0 top as measured in run R14 (``make g1-groups``),
with distances from each group's nearest pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Centroid x, y (um)
     - Centroid to pins (um)
     - Farthest register to pins (um)
   * - DMA input slice
     - 260
     - 2.9, 27.4
     - 3.0
     - 7.4
   * - DMA output slice
     - 260
     - 7.5, 37.9
     - 7.4
     - 25.6
   * - Reduction-network input slice
     - 72
     - 267.1, 41.4
     - 291.8
     - 301.7
   * - Reduction-network output slice
     - 70
     - 267.8, 13.1
     - 311.6
     - 319.8
   * - West link
     - 72
     - 23.8, 9.6
     - 23.7
     - 66.0
   * - Ring's first node
     - 127
     - 5.7, 73.9
     - 7.3
     - 34.4
   * - Reset synchronizers
     - 4
     - 3.4, 57.9
     - 11.7
     - 20.1
   * - East link
     - 72
     - 508.4, 32.7
     - 53.5
     - 94.4

At 900 MHz both places close. At 1.0 GHz the pin side of a slice keeps only
what the port budget leaves it (1000 - 550 - 30 ps at the network ports and
1000 - 600 - 30 ps at the DMA ports, less the derate on the top's clock
tree), while its partition side has the reduction partition's band budget
for about 500 um of band wire. The grade's top (release 1.2) is therefore
laid out with each west-port slice held in an inclusive placement region
beside its own pins (``place_regions`` in ``eco/1g/grade.cfg.tcl``). Only
the slices' registers join a region, and their logic follows them. Other
cells may share a region, but the boxes are kept to what the slices need,
because the load and unload engine fills the rest of the west region. Boxes
of 18 by 40 um and 20 by 26 um pushed the engine into the bands over
``u_tile0`` and deepened the top's clock tree by three stages.

.. list-table::
   :header-rows: 1

   * - Region
     - x from
     - x to
     - y from
     - y to
     - Registers
   * - ``dma_slices``
     - 0
     - 10
     - 8
     - 48
     - ``u_dma_engine.u_in_slice``, ``u_dma_engine.u_out_slice`` (520)
   * - ``reduction_network_slices``
     - 0
     - 8
     - 54
     - 80
     - ``u_red_in_slice``, ``u_red_out_slice``, ``red_pending_q``,
       ``red_passed_q`` (142)

The DMA pins span y = 11 to 44 um and the reduction-network pins y = 57 to
75.2 um. The west link, the ring's first node, the reset synchronizers and
the east link are left free, because they already lie beside their pins or
their partition. The pictures show the top's own cells by unit
(``make unit-images``).

.. image:: images/cluster_b0_units.png
   :alt: v1.0 B0 top, its own cells by unit

.. image:: images/cluster_1g_units.png
   :alt: grade top of release 1.8, its own cells by unit

Tile
----

The tile's die and core are the same, 105.462 x 68.04 um (1,953 sites by
252 rows). The six SRAMs stand in one row on the south edge, in pairs around
three pin channels. Each SRAM has all its pins on its west edge in R0, so the
west SRAM of a pair is mirrored (MY) and the east one is not, and every pin
edge faces its channel. The backs of neighboring pairs stand 0.096 um apart,
because the SRAMs' M4 obstructions need 0.072 um of spacing.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left x
     - Pin edge x
   * - ``omem0``
     - ``fakeram7_256x32``
     - MY
     - 7.216
     - 15.576
   * - ``omem1``
     - ``fakeram7_256x32``
     - R0
     - 23.568
     - 23.568
   * - ``cmem0``
     - ``fakeram_256x64``
     - MY
     - 32.024
     - 48.744
   * - ``cmem1``
     - ``fakeram_256x64``
     - R0
     - 56.736
     - 56.736
   * - ``omem2``
     - ``fakeram7_256x32``
     - MY
     - 73.552
     - 81.912
   * - ``omem3``
     - ``fakeram7_256x32``
     - R0
     - 89.904
     - 89.904

Every SRAM has its lower left corner at y = 0 and is 42 um tall. The pin edges
are placed so that the centers of the SRAM pins lie on M5 tracks, which gives
channels of 7.992 um. The middle channel (48.744 to 56.736) is centered on the
tile to within 0.01 um. The sequencer and address logic are placed above it,
and the multiply-add above the middle of the row. The SRAM row and its
channels take 91.048 um of the width, which leaves 7.216 um on the west and
7.198 um on the east for rows of cells beside the SRAMs.

Keep-outs are as follows:

* Rows are cut 1.0 um around every SRAM, so no cell sits against an SRAM edge.
* A soft placement blockage covers each channel up to the top of the SRAMs,
  and another covers its mouth, 4 um above the row cut and 2 um wider on each
  side. Global placement puts no cell there. Timing repair, hold repair and
  legalization may, so the channels hold the hold buffers of the flop-driven
  SRAM inputs and the mouths stay free for the wires that leave the channels.

The utilization is defined in the specification as the area of the cells,
taps and end caps over the core area that the macros leave free, measured on
the netlist with scan flops before timing repair. The SRAMs take 2,809.0 um2 of
the tile's 7,175.6 um2, which leaves 4,367 um2, so 55% allows 2,402 um2. The
A0 tile comes to 51.5%. B0 came to 54.8% with the control-store reserve of
its first synthesis, and its final netlist, which keeps none, comes to
53.0%, within the 55% that the outline is sized for.

Reduction partition
-------------------

The reduction partition's die and core are the same, 31.32 x 68.04 um (580
sites by 252 rows), with no macros. Its area is 2,131 um2, so the
specification's 58% allows 1,236 um2 of cells. The partition comes to 57.6%.

Pins
----

Every level has a pin order table, ``flow/pins/LEVEL.pins``, with the edge,
layer and position of each port bit. It is written by ``flow/pin_order.tcl``
(``make pins-LEVEL``) from the ports of the level's netlist and the pin groups
of its settings, and committed. Pins are at least two tracks apart and keep
0.1 um from the supply straps of their layer.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layer and span
     - Ports
   * - Tile
     - west
     - M4, y 44 to 67
     - ``link_w_*``, ``ring_in_*``
   * - Tile
     - west
     - M6, y 1 to 67
     - ``load_in_*``, ``unload_out_*``
   * - Tile
     - east
     - as west
     - ``link_e_*``, ``ring_out_*``, ``load_out_*``, ``unload_in_*``
   * - Tile
     - north
     - M5, x 8 to 40
     - ``link_n_*``
   * - Tile
     - north
     - M5, x 45 to 59
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
   * - Tile
     - north
     - M5, x 63 to 98
     - ``psum_*``, ``bcast_*``
   * - Tile
     - south
     - M5, x 8 to 40
     - ``link_s_*``
   * - Reduction
     - north
     - M5, x 0.6 to 19.8
     - ``psum0_*`` to ``psum3_*``
   * - Reduction
     - north
     - M5, x 20.4 to 26
     - ``bcast_*``
   * - Reduction
     - north
     - M5, x 26.6 to 30.7
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
   * - Reduction
     - south
     - M5, x 1 to 30.3
     - ``net_out_*``, ``net_in_*``
   * - Reduction
     - west, east
     - M4, at the tile's ring height
     - ``ring_in_*``, ``ring_out_*``
   * - Cluster
     - west
     - M4, y 0.5 to 10.4
     - ``link_w_*``
   * - Cluster
     - west
     - M4 and M6, y 11 to 44
     - ``dma_in_*`` (M4), ``dma_out_*`` (M6)
   * - Cluster
     - west
     - M4, y 45 to 56
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
   * - Cluster
     - west
     - M4, y 57 to 75.2
     - ``red_out_*``, ``red_in_*``
   * - Cluster
     - west, east
     - M4, at the tile's ring height plus 10.944
     - ``ring_in_*``, ``ring_out_*``
   * - Cluster
     - east
     - as west
     - ``link_e_*``
   * - Cluster
     - north, south
     - M5, over each tile's own link pins
     - ``link_n0_*`` to ``link_n3_*``, ``link_s0_*`` to ``link_s3_*``

The edges are mirrored so that partitions and clusters abut without crossing
wires:

* A tile's east pins sit at the heights of its west pins, output against input
  (``link_e_tx`` at ``link_w_rx``, ``load_out`` at ``load_in``, ``unload_in`` at
  ``unload_out``, ``ring_out`` at ``ring_in``), so each output of a tile is level
  with the matching input of the next one.
* A tile's south pins sit under its north link pins, ``link_s_rx`` under
  ``link_n_tx`` and ``link_s_tx`` under ``link_n_rx``.
* The cluster's north pins of tile i sit exactly above that tile's own north
  pins, and its south pins mirror them. A cluster's north outputs therefore
  sit exactly under the south inputs of the cluster above. Both edges are in
  tile order from west to east.
* The cluster's east pins mirror its west link and ring pins in the same way,
  and the ring runs at one height from ``ring_in`` through every partition to
  ``ring_out``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Pitch
     - First centers (VSS, VDD)
   * - Partitions
     - M1, M2
     - 0.018
     - rows
     - followpins
   * - Partitions
     - M5
     - 0.120
     - 5.4
     - 2.700, 2.892
   * - Partitions
     - M6
     - 0.288
     - 5.4
     - 2.700, 3.084
   * - Top
     - M1, M2
     - 0.018
     - rows
     - followpins
   * - Top
     - M7
     - 0.576
     - 8.16
     - 4.080, 5.040

The partitions' M6 straps are their power pins, and the SRAMs' M4 supply pins
are joined to the M5 straps that cross them. A partition's first and last
rails lie on its south and north edges, half outside it (9 nm), with the
stacked vias from its M5 straps onto them (M3 17 nm, M4 12 nm and M5 23 nm
past the edge). The partition's abstract stops at its outline and its views
list these shapes apart (``views/LEVEL.overhang``); the top's global route
stage adds them as routing obstructions at every partition, so that the top's
wires keep the kit's spacing to them. The gap check (``make gap-checks``)
measures that spacing over every die, and every sign-off target runs it on
the dies that it signs off. The top feeds its rows through
stacked vias from M7 to M2, and each partition through vias from M7 onto the
partition's M6 straps, with V6 cuts at a pitch of 0.34 by 0.08 um for the
deck's V6 spacing rule. The M7 pitch of 8.16 um is a fourteenth of the tile
pitch, so every tile meets the M7 straps at the same points. The pitch is half
that of a grid that would only feed the top's rails, because the partitions
draw their current through these crossings.

A partition's IR analysis is fed only where the top's M7 straps cross its M6
straps, at every strap that lies wholly over the partition. The points are the
same for all four tiles. In partition coordinates they are:

.. list-table::
   :header-rows: 1

   * - Partition
     - Net
     - x
     - y
   * - Tile
     - VSS
     - 8.064 + 8.16k, k = 0 to 11
     - 2.700 + 5.4j, j = 0 to 12
   * - Tile
     - VDD
     - 0.864 + 8.16k, k = 0 to 12
     - 3.084 + 5.4j, j = 0 to 12
   * - Reduction
     - VSS
     - 0.768 + 8.16k, k = 0 to 3
     - 2.700 + 5.4j, j = 0 to 12
   * - Reduction
     - VDD
     - 1.728 + 8.16k, k = 0 to 3
     - 3.084 + 5.4j, j = 0 to 12

``flow/feed_points.py`` writes these points into the ``[power]`` table of the
partition's sign-off settings, with its command line in the comment above
them. Run it again whenever a strap setting or a partition's origin changes.
The VSS strap centered 0.096 um west of each tile's west edge overlaps the
tile by 0.192 um and is joined to the tile's M6 straps through narrow vias.
The analysis leaves that column out, so it errs towards more drop.

Clock tree
----------

``clk`` and ``ring_clk`` enter the cluster on the west edge at y = 50.0 and
50.5 um. Each partition has its clock pins on its north edge (the tile's at
x = 51.7 um, the reduction partition's at x = 28.2 um) and builds its own
tree from them, so the partitions' registers are clocked a fixed insertion
delay after their pins.

The top's tree is built from each port over the top's registers, its clock
gates and the five partitions' clock pins. The tree builder takes each
partition's insertion delay from the ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of its timing view and drives the pin early by
that amount, so that the partition's registers and the top's land at one
arrival. It balances that on placement estimates, and after routing the
partitions and a few small leaves of the top's boundary registers miss by
up to 40 ps, because the partitions hang on a deep macro tree whose branches
run back and forth along the 540 um strip. The clock balance stage
(``flow/clock_eco.tcl``) therefore times the routed top flat with the
partitions' netlists and wires at SS and FF and edits the routed database
until the registers on each side of a partition port meet within the skew
that the port budgets allow (30 ps). It measures every boundary path of the
link, chain, band and reset classes whose two ends are registers, by the
pair of levels that it joins: the top and a partition, or two partitions.

* First each partition's clock pin takes at most one edit. The stage tries
  each on the timer and undoes it: the pin's leaf buffer or, where that
  parent drives the leaf alone, its parent sized to each balance size
  (shifts of a few ps up to about 15 ps at SS, either way), a balance buffer
  ahead of the leaf (about 24 ps at SS), or the stage above the leaf
  skipped (about 40 to 45 ps earlier), alone or with a balance buffer. It
  then chooses one edit a partition so that the worst pair of levels is
  best: between two partitions by the largest skew that the shifts leave,
  and between the top and a partition by the mean lateness of the top's
  registers plus the leaves' tolerance of 20 ps, which the next step
  works off.
* Then, in up to three rounds, a leaf of the top's boundary registers early
  by more than 20 ps gets a balance buffer, and a late one a larger driver
  and clock gate.
* Hold is repaired where an edit broke it, and the edited nets are routed
  again incrementally.

The B0 top runs the same stage against the B0 tiles. The grade's top runs
its first step alone against the grade's partitions, ahead of its timing
ECO, which then repairs hold (``eco/1g``), because on that top the leaf
rounds widened the class that they aimed at. The resulting insertion
delays are in the integration notes, section "Clocks and resets", and
``make clock-trees`` writes each partition's tree, stage by stage, with the
insertion of its registers at SS and FF (``build/LEVEL/clock_tree_ss.txt``,
``clock_tree_ff.txt``; ``make b0-clock-trees`` adds the B0 tile's).

Release 1.4's top (``eco/lp2``) builds the same kind of tree from LVT
buffers, which clocks its registers earlier than RVT cells in the same
places, and the clock balance stage runs on it as above against release
1.3's tiles. Its hold is repaired on global routes below -20 ps and on the
routed top to 8 ps, not on the tree's estimates (specification, "Top layout
(release 1.4)").

The B0 tile builds its tree to A0's insertion (``eco/b0``). Its netlist led
the tree builder's default clusters to eight or nine registers a leaf and
to a sixth stage, with the root 30 um from the pin, which clocked its
registers 43 ps later at SS than A0's. Its tree is built with leaf clusters
of up to 30 registers and with BUFx16f and BUFx24 among the tree's cells,
which gives five stages as in A0; the root is moved beside the ``clk`` pin,
as A0's stands; and after routing a trim sizes each leaf driver whose
registers lie more than 7 ps from the tree's mean at SS (or 3.5 ps at FF)
toward it, or the parent of a late one.

Scan chains
-----------

The layout swaps every flop for its scan twin after the floorplan (``DFFHQN``
for ``SDFH`` of the same drive and Vt, whose only output is also QN) and ties
its scan enable to ``scan_en``. After global placement it stitches the flops
by location. The ``clk`` flops of a partition form 8 chains from
``scan_in[i]`` to ``scan_out[i]``, one for each strip of the die from west to
east, with lengths that differ by one flop at most. Within a strip a chain
runs from north to south and turns at every band of four rows. The
``ring_clk`` flops form one chain from ``scan_ring_in`` to ``scan_ring_out``.
Each synchronizer's first stage is stitched just ahead of its second stage, so
no chain ends on a first stage and the first stage feeds nothing but its own
second stage. At the top, the top's own flops close each chain behind the
reduction partition, whose ``scan_out[i]`` and ``scan_ring_out`` head them.
``build/LEVEL/scan_chains.txt`` lists each chain in shift order.

Release 1.4's top stitches its chains again once the tree is built
(``eco/lp2/scan_order.tcl``). Each chain keeps its registers, head and
output buffer, and its registers are taken leaf by leaf, from the leaf with
the latest clock to the earliest, in bands across each leaf. A hop then
shares its leaf, or goes from a later clock to an earlier one. The script
writes the new order to ``scan_chains.txt`` in place of the first.

Placement targets
-----------------

The path from the control store's read data to the address pins of every SRAM
must keep at least 300 ps of slack at SS after placement, which leaves room
for B0's index adders. Timing repair aims 30 ps beyond that, for what the
clock tree will take back.

You can check a placed level against this section with
``make check-floorplan-LEVEL``. The check reads the settings, the pin order
table and the placed DEF, and fails on a utilization above the limit, a macro
in another orientation than R0 or MY, an SRAM pin edge that faces no channel,
a cell inside a keep-out, a channel without its blockage, a pin off its table
or its mirror, tiles out of order, a chain that does not reach its output or
ends on a synchronizer's first stage, unbalanced chains, a flop on no chain,
and pins or supply wires above the level's top layer.
