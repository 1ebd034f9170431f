R07: the top's clock balanced against the partitions from routed arrivals
========================================================================

R06 left the cross-level skew open: the largest skew between the two
registers of a boundary path was -30.5 ps on links, 35.1 ps on the load and
unload chains, 52.0 ps on the band paths and -33.5 ps on the reset at SS,
and 37.6 ps on the band paths at FF, against 30 ps. Every attempt below
started from the routed top of R06 (layouts of ``cb3b500``) and was judged
by the flat timing check on the routed netlists, except where a line says
otherwise.

Diagnosis
---------

The tree builder takes each partition's insertion delay from its view
(``max_clock_tree_path`` and ``min_clock_tree_path``), and it does drive
every partition's clock pin early by about that amount: at SS the tiles'
pins were reached at 421 to 445 ps and their registers at 647 to 672 ps,
the top's own registers at 668 ps on average. It reaches the five pins
through a macro tree of its own, nine buffers deep, balanced on placement
estimates, whose branches run back and forth along the strip (tile 0's from
the port at x = 18 um east to x = 177 um and back to x = 96 um). After
routing the east partitions came out late against the west ones: tiles 0 to
3 had their registers 21, 14 and 4 ps before and 3 ps after the top's mean
and the reduction partition 16 ps after it. On top of that, a few small
leaves of the top's boundary registers were off by 25 to 42 ps: the link
slices' credit and valid registers on leaves of one to three sinks, and the
east link's clock gates, which sit 50 um from their leaf driver.

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS, R06 (flat timing)
     - Mean (ps)
   * - Top's own registers
     - 668.0
   * - Tile 0, 1, 2, 3 registers
     - 646.8, 654.1, 672.3, 671.4
   * - Reduction partition registers
     - 683.9

Attempts
--------

An own trunk was laid first: a repeated line from the port along the north
band, where every partition has its clock pin, branched as an H-tree over
the four tiles, with one tap buffer a partition and one for the west
region, and the tree builder finishing below the taps (``-clk_nets``).
Estimated at the tree stage, each 75 um stage of BUFx16f cost 50 to 65 ps
at SS, and the 85 gated nets became trees of their own, which the builder
then matched by delaying the taps' ungated sinks by up to 290 ps. The taps'
registers came out at 713 to 814 ps before any balancing, later and wider
than the stock tree's 705 to 714 ps at the same stage, so the trunk was not
routed and not kept.

The tool's own tree repair on the routed top (``repair_clock_tree``, skew as
the measure) took the tree's skew from 71.8 to 66.0 ps, counted over the
clock gates' early pins, and left the partitions where they were. A tree
built with no skew spent on purpose (``-useful_skew 0``) was identical to
the stock one to 0.1 ps: the builder had spent none.

The kept fix is a clock balance stage on the routed top
(``flow/clock_eco.tcl``), between detailed routing and fill. It writes the
top's netlist and parasitics, times the flat cluster with the partitions'
netlists and wires in a session of its own (``flow/clock_boundary.tcl``) at
SS and FF, and takes the worst path to each endpoint through each class of
partition port, as the skew check does. Every path with one register in the
top gives the top's lateness against the partition register. Edits then go
on the routed database in rounds, each measured again:

#. a partition whose boundary paths put the top late on average by more
   than 10 ps gets a BUFx2 ahead of the leaf that drives its clock pin, and
   one early by as much skips the stage ahead of that leaf;
#. a leaf of the top whose registers are early by more than 20 ps at SS,
   and early at FF too, gets a BUFx2 ahead of its driver, where that brings
   it closer by 5 ps;
#. a late leaf's driver and the clock gate ahead of it are sized up to the
   size that makes it earliest, at most two leaves below each parent, and
   the parent is sized too where every leaf below it is late;
#. hold is repaired inside the top where an edit broke it, and the changed
   nets are routed again incrementally.

Two variants of the edits were also judged and dropped. Skipping a stage for
late leaves, as for the partitions, overshot by 10 to 20 ps and loaded the
stage above, which made its other leaves 12 ps later (largest lateness 46.2
ps). Choosing the partitions' edits by the middle of their range instead of
their mean left the reduction partition as it was, and the band paths from
tile 1 to it reached 38.8 ps.

.. list-table::
   :header-rows: 1

   * - Top layout (flat timing, largest skew, ps)
     - Link SS
     - Chain SS
     - Band SS
     - Reset SS
     - Link FF
     - Chain FF
     - Band FF
     - Reset FF
   * - As signed off in R06
     - -30.5
     - 35.1
     - 52.0
     - -33.5
     - 21.2
     - -17.7
     - 37.6
     - -19.1
   * - Balance buffers on tiles 0 and 1, reduction stage skipped, by hand
     - -38.6
     - 33.3
     - 27.7
     - 18.9
     - 25.2
     - 16.7
     - 18.0
     - 12.0
   * - Balance stage, partitions and early leaves only
     - 36.1
     - 33.3
     - 30.5
     - 18.9
     - 25.6
     - 16.7
     - 18.4
     - 12.4
   * - Balance stage, partitions by range, leaves sized
     - -32.8
     - -22.5
     - 38.8
     - -27.5
     - 18.5
     - -14.9
     - 24.3
     - -15.4
   * - Balance stage as kept (25 edits)
     - -28.6
     - -18.4
     - 30.5
     - 18.9
     - 21.7
     - -13.9
     - 18.4
     - 12.4

The kept stage made 25 edits: balance buffers ahead of tiles 0 and 1, the
reduction partition's pin leaf fed one stage earlier, balance buffers on
six leaves of the top and 17 cells sized up on 16 leaves, among them the east link's
gated leaves (BUFx4 to BUFx6f, 13 ps earlier each). Setup WNS at SS went
from +29.3 to +12.9 ps in the stage's own timing and hold at FF from +15.2
to +8.2 ps. The boundary measure inside the stage read a largest lateness
of 28.8 ps at SS and 21.8 ps at FF, and flat timing's band class 30.5 ps
at SS: the reduction partition's broadcast registers against tile 1, whose
balance buffer moved it 10 ps past the other tiles. The stage's measure
covers paths with one end in the top and leaves the paths between two
partitions (tile to tile links, tile to reduction bands) to the partition
edits.

The figures of the clean run, with the stage in the flow, are in R08.
