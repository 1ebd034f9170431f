R10: the B0 tile's clock tree held to A0's insertion, and a balance stage that sees every boundary class
=======================================================================================================

R08 and R09 left revision B0's cross-level skew above 30 ps at SS, and named
the cause: the B0 tile clocked its registers later after its ``clk`` pin than
A0's, and the top's balance stage made that up by a whole stage while it did
not see the paths between two partitions. This run fixes the first in the B0
tile's own tree scripts and the second in the balance stage, and runs both
tops again. Figures are from the working build of this run; the clean run
that signs them off is R11.

How the trees were read
-----------------------

``flow/clock_tree_report.tcl`` (``make clock-trees``, ``make
b0-clock-trees``) walks a routed level's ``clk`` tree from the port, extracts
the wires, and times it in a session of one corner with the level's
constraints as written (the port driven by their driving cell, the
specification's derates: late at SS, early at FF). It lists the stages by
depth with their cells and fanout, the clock gates with the registers below
them, the first three stages cell by cell, and the insertion of the
registers. The figures below are that report's unless a row names sign-off.
Sign-off's ``clocks`` check gives ``clock_arrival_clk_func_SS_ns`` and
``_FF_ns`` (the registers' mean arrival) and ``clock_skew_ns`` (their spread
at SS) on its own parasitics; those were read from ``--only clocks`` runs.

What made B0's tree 43 ps longer
--------------------------------

.. list-table::
   :header-rows: 1

   * - Tile tree (routed, R08 layouts)
     - A0
     - B0 of R08
   * - Registers of ``clk``
     - 2,755
     - 2,872
   * - Root: cell, fanout, place, arrival at its input at SS
     - BUFx12, 6, (55.0, 67.8) um at the pin, 6.4 ps
     - BUFx12, 3, (51.5, 56.7) um, 11.0 ps
   * - Stages above the registers
     - 4 (free) and 5 (gated)
     - 5 and 6
   * - Leaf buffers (tree builder's count)
     - 188; free leaves of 22 to 26 registers
     - 260; most leaves of 6 to 9 registers
   * - Clock gates: stage, cells below a 32-register FIFO gate
     - 41 gates at stage 4, 3 leaves each
     - 41 gates at stage 5, 4 leaves each
   * - Insertion at SS, mean (spread)
     - 223.6 ps (20.5)
     - 266.5 ps (21.6)
   * - Insertion at FF, mean (spread)
     - 102.4 ps (12.1)
     - 122.3 ps (13.4)
   * - Sign-off ``clocks``: SS, FF, skew
     - 206.7, 110.8, 18.0 ps
     - 247.4, 131.6, 21.8 ps

The loop and index registers that B0 adds (117 more registers, most behind
the sequencer's held gate, 64 registers against 51) are few, but the tree
builder's default clusters came out at eight or nine registers a leaf for
the B0 netlist, against 22 to 26 for A0's free registers. With 40% more
leaves it built a fourth level above the clock gates, so every register
sat one stage deeper, and it placed the root 11 um into the tile, where the
port's driver also drives that wire. That stage is the 43 ps at SS and 20 ps
at FF.

Tree builds tried at the tree stage
-----------------------------------

Each variant ran the tree stage alone on the B0 placed database, judged at
the tree builder's own estimate (CTS-0901) and its level count.

.. list-table::
   :header-rows: 1

   * - Variant
     - Levels
     - Leaf buffers
     - Latency (ps, CTS estimate)
   * - A0 settings on A0 (reference, reproduced exactly)
     - 5
     - 188
     - 209.7 to 224.4
   * - A0 settings on B0 (R08)
     - 6
     - 260
     - 250.5 to 265.5
   * - BUFx16f and BUFx24 added to the tree's cells
     - 7
     - 198
     - 240.1 to 254.8
   * - clusters of at most 12 registers, 40 um wide
     - 7
     - 346
     - 257.8 to 269.5
   * - 80 um between buffers
     - 7
     - 217
     - 265.8 to 273.8
   * - load ratio 0.9
     - 6
     - 260
     - 250.5 to 265.5 (no change)
   * - clusters of up to 24, 30, 36 registers
     - 5
     - 270, 246, 253
     - 224.4 to 242.2, 221.9 to 240.2, 229.4 to 250.7
   * - clusters 60 um wide; 30 registers and 60 um
     - 5
     - 227, 275
     - 241.9 to 259.6, 234.4 to 255.0
   * - clusters of up to 30 registers, BUFx16f and BUFx24 added (kept)
     - 5
     - 171
     - 232.4 to 245.5
   * - the same with a BUFx24 root
     - 5
     - 171
     - 225.2 to 237.3

Clusters of up to 30 registers with the two larger buffers gave five levels
and the fewest leaves. Routed, with the root where the tree builder put it,
that tree came to 245.4 ps at SS (sign-off 227.7 ps, skew 25.6 ps): the root
stood at (45.1, 44.8) um, 30 um from the pin, and the wire to it took 21 ps
at SS before the root. The BUFx24 root came out 11.5 ps before A0 with an
ideal edge at the pin, and at the tree stage's estimate the driven port took
26 ps to reach its larger input (A0's root: 6.5 ps), so it was not kept.

The B0 tree as built
--------------------

* ``eco/b0/pe_tile.cfg.tcl``: leaf clusters of up to 30 registers, BUFx16f
  and BUFx24 among the tree's cells (the root stays BUFx12).
* ``eco/b0/tile_tree.tcl``, sourced by the tree stage through
  ``clock_tree_script``: the root moves to the row under the ``clk`` pin
  before the stage legalizes the tree, as A0's root stands.
* ``eco/b0/tile_clock.tcl``, a stage between detailed routing and fill
  (``build/b0/pe_tile/clock_eco.odb``): on the extracted tile, each leaf
  driver is off by the largest distance of its registers from the tree's
  mean at SS, or twice that at FF. One off by more than 7 ps is sized within
  its family, in any Vt, to the size that leaves it least off, by 2 ps at least, with
  the slew at its registers within 50 ps at SS (60 ps is the sign-off limit
  at TT). A late driver that its own sizes leave off gets its parent buffer
  or clock gate sized, judged on every group below that parent. Hold is
  repaired where that breaks it, the edits are routed again, in up to three
  rounds.

First attempts at the trim went wrong in ways that the final script now
avoids: a trim at the tree stage on placement estimates did not hold after
routing (the spread stayed at 25 ps); timing on the session's own
extraction without reading the SPEF back timed the tile without wires
(arrivals of 169 ps for 224); a bound on slew at the tree's own worst
(33.6 ps at SS) kept the early writeback gate (34 registers on an ICGx8DC,
10 ps early) at its size, where an ICGx5 (49 ps at SS) serves; and leaves 39 and 40, late by 10 to 13 ps, could
not be mended by their own size because their parent also drives the clock
buffers of two SRAMs, so the parent is sized now.

The trim on the routed tile, in the flow's run:

.. code-block:: text

   tile clock trim round 1: registers of clk at SS mean 224.1 ps, 213.1 to 238.7 ps (25.6); at FF mean 106.1 ps, 100.3 to 120.6 ps (20.3)
   tile clock trim round 2: registers of clk at SS mean 223.7 ps, 216.1 to 232.7 ps (16.6); at FF mean 105.9 ps, 101.0 to 111.3 ps (10.3)
   tile clock trim round 3: registers of clk at SS mean 223.7 ps, 216.1 to 230.3 ps (14.2); at FF mean 105.8 ps, 101.0 to 111.3 ps (10.3)
   tile clock trim after: registers of clk at SS mean 223.7 ps, 216.1 to 230.3 ps (14.2); at FF mean 105.8 ps, 101.0 to 111.3 ps (10.3)
   tile clock trim: 29 drivers sized
   tile clock trim: setup WNS at SS 25.2 ps, hold WNS at FF 10.4 ps

.. list-table::
   :header-rows: 1

   * - Tile insertion from ``clk``
     - A0
     - B0 of R08
     - B0 of this run
   * - SS, mean (spread), tree report
     - 223.6 (20.5)
     - 266.5 (21.6)
     - 223.7 (14.2)
   * - FF, mean (spread), tree report
     - 102.4 (12.1)
     - 122.3 (13.4)
     - 105.8 (10.3)
   * - Sign-off ``clocks``: SS, FF, skew
     - 206.7, 110.8, 18.0
     - 247.4, 131.6, 21.8
     - 206.5, 115.3, 13.7

The B0 tile's mean insertion now lies 0.1 ps from A0's at SS and 3.4 ps at
FF by the tree report, and 0.2 and 4.5 ps by sign-off; its spread is 14.2
and 10.3 ps against A0's 20.5 and 12.1, and sign-off's skew 13.7 ps
against 18.0. Until the trim offered every Vt, four registers of the load
node's output word (``u_load.out_data_q``), two on each of two small leaves
below one buffer with eleven larger leaves, came 10 ps after the mean at FF
and set sign-off's skew at 18.8 ps; a leaf in LVT (``BUFx6f_ASAP7_75t_L``)
brought them to the mean.

The balance stage
-----------------

``flow/clock_boundary.tcl`` now reports every boundary path of the link,
chain, band and reset classes whose two ends are registers, by the pair of
levels that it joins and by class, with the skew as the flat timing check
takes it (capture less launch). Both read the partitions, the classes, the
register arrivals and the path ends from one file,
``flow/boundary_paths.tcl``, which replaces the path procedures that both used to
repeat. The stage's partition round (``flow/clock_eco.tcl``) lists for each
partition's clock pin the edits that it can take, each measured on the
timer and undone: the pin's leaf sized to each balance size, its parent
sized where that parent drives the leaf alone, a balance buffer, or the
stage above the leaf skipped, alone or with a balance buffer. It then picks
one edit a partition so that the worst pair of levels is best, one and then
two partitions at a time. The leaf rounds of the top's registers follow as
before. The generic edits moved to ``flow/clock_edits.tcl``, which the B0
tile's trim shares.

A parent that also drives other leaves was first among the options: on the
A0 top the stage sized tile 1's parent for a predicted +9.7 ps, which moved
the top's own registers below that parent with it and left tile 1 only 2.4
ps later. Parents are now offered only where they drive the pin's leaf
alone.

.. list-table::
   :header-rows: 1

   * - Top, by the stage's flat timing (flow extraction)
     - Partition edits
     - Leaf edits
     - Largest skew at SS: link, chain, band, reset (ps)
     - At FF
   * - A0 before the stage
     - none
     - none
     - -30.3, +39.2, +48.4, -34.7
     - -18.7, +15.7, +35.0, -18.6
   * - A0 after
     - tiles 0 and 1 a balance buffer, tiles 2 and 3 a BUFx4 leaf,
       reduction a BUFx6f leaf
     - 6
     - +24.7, +16.1, +23.8, +24.2
     - +14.8, -13.2, +18.1, +12.6
   * - B0 before the stage
     - none
     - none
     - -30.0, +32.8, +44.8, -30.9
     - -17.9, +18.3, +29.7, +18.9
   * - B0 after
     - tiles 0 and 1 a balance buffer, tile 2 a BUFx4 leaf, tile 3 a BUFx8
       leaf, reduction its parent as BUFx12f
     - 24
     - +21.9, -17.9, +17.9, +23.2
     - -11.8, -14.8, +16.8, +16.1

In R08 the same tops took 3 and 5 partition edits (two balance buffers and
a skipped stage on A0, a skipped stage on every B0 partition) and 22 and 132
leaf edits. The B0 top now starts from the same lateness as A0's (tile 0
+21.0 against +23.5 ps, tile 1 +17.0 against +17.1, reduction -16.3 on
both) and takes the same kinds of partition edits. A first plan judged the
top and a partition class by class; since each class meets different
registers of the top (the DMA engine's for the chain, the link registers'
for the link), no shift of a partition could suit them all, and the plan
was set by one class of the top's registers that the leaf rounds mend
anyway (B0 then came out at +27.1 ps on the tile 0 to tile 1 chain). The
top and a partition are now judged by the mean over all their boundary
paths, as the stage did before, and the partitions among themselves by
class. The own check's figures with sign-off's parasitics are in R11.
