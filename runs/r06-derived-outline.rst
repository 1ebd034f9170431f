R06: the outline derived for B0, and every level rebuilt in it
==============================================================

The B0 patch synthesized to 14,288 cells (A0 13,333) and 2,393 um2 of
cells, taps and end caps once its flops were scan flops, so the tile was
sized again for B0 at 55% and the reduction partition, which used 32.3% of
its first core, at 58%. The derivation is in the specification's section
"Outline". Every level was then placed, routed and streamed again from
commit ``8999139`` on (settings, pins and feed points), and the
partitions were signed off whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline (R03, R04)
     - Derived outline
   * - Die
     - 564 x 94 um
     - 539.7 x 89.95 um
   * - Tile, reduction partition
     - 104.004 x 72.09, 53.028 x 72.09 um
     - 105.462 x 68.04, 31.32 x 68.04 um
   * - Utilization (scan netlist): A0 tile, B0 tile, reduction
     - 48.0%, not measured, 32.3%
     - 51.5%, 54.8%, 57.6%
   * - Top's M7 straps
     - 16 um pitch
     - 8.16 um pitch, fourteen to the tile pitch
   * - Routed cells: tile, reduction, top
     - 17,245, 9,211, 22,705
     - 17,429, 9,263, 22,537
   * - Setup WNS at SS (routed report): tile, reduction, top
     - +27.5, +17.8, +12.3 ps
     - +30.6, +14.5, +29.3 ps
   * - Hold WNS at FF (routed report): tile, reduction, top
     - +16.9, +13.4, +18.2 ps
     - +17.5, +12.2, +15.2 ps
   * - Router markers
     - 0
     - 0

The tile's whole sign-off run gave SIGNOFF PASS (setup +40.1 ps, hold
+18.5 ps, 27.61 mW), and so did the reduction partition's (setup +19.4 ps,
hold +15.6 ps, 1.03 mW). The top's whole run on their passing reports gave
SIGNOFF PASS as well (setup +30.0 ps, hold +16.4 ps, 115.1 mW, IR drop
0.64% with every partition's power drawn through the top, against 1.87% on
the 16 um straps of R05). All three runs are recorded in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pe_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS reduction: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The B0 tile, placed in the same outline from ``make b0-place``, measured
54.8% by the floorplan check, with setup WNS +46.7 ps at SS. The path from
the control store's read data to the omem address pins, through B0's index
adder, had 371.5 ps of slack, so B0 keeps more than the 300 ps that A0
reserves on it. Routed with the A0 tile's pins (``make b0-route``), the B0
tile had no router markers, setup WNS +47.7 ps at SS, hold +15.4 ps at FF
and 18,145 cells. B0 has no views, top run or sign-off yet.

The own checks ran on the signed-off netlists and parasitics (``make
checks``): every scan chain shifts, no control output is unknown after
reset, and flat timing meets every path at SS and FF in both modes. The
targets check failed only on cross-level skew. At SS the largest skew
between the registers of a boundary path was -30.5 ps on links, 35.1 ps on
the load and unload chains, 52.0 ps on the band paths and -33.5 ps on the
reset, and 37.6 ps on the band paths at FF, against 30 ps. On the flow's netlists of the same layouts, tile 0's registers sat at a
mean of 638.6 ps and tile 1's at 646.9 ps, against 661 ps for tiles 2 and 3
and the top's own registers and 673.4 ps for the reduction partition.

An attempt to balance the partitions in the top's clock-tree stage added
buffers ahead of each partition's clock pin until the middle of its view's
insertion delay met the mean arrival of the top's registers, both estimated
from placement. The estimate put every partition early, so every one got
one or two buffers, and after routing the partitions' registers were 30 to
57 ps later than before: 75.1 ps of skew on links and 74.4 ps on the reset.
The step was taken out again, and the layout of this record is the one
without it.

Two more attempts were judged on the routed top with the flow's netlists and
parasitics (flat timing at SS), each in a build folder of its own, and
neither was kept.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Link
     - Chain
     - Band
     - Reset
   * - As signed off
     - -30.3
     - 39.2
     - 48.5
     - -34.8
   * - One BUFx2 ahead of tile 0's and tile 1's clock pins
     - -45.9
     - 34.9
     - 29.0
     - 31.5
   * - One BUFx2 ahead of tile 0's clock pin
     - -37.6
     - 35.7
     - 41.3
     - 31.3
   * - Tree built with a skew limit of 8 ps instead of 20 ps
     - -30.3
     - 39.2
     - 48.5
     - -34.8

A buffer moved its tile's registers by about 25 ps, which cured the band
paths and then broke the links from tile 1 to the top's south boundary
registers. The tighter limit left the tree unchanged: the tree builder keeps
about 73 ps back for skew that it spends on timing and reports that any limit
below 86 ps passes. The cause lies in the top itself, whose own registers
spread from 633 to 684 ps at SS, wider than the 30 ps that the port budgets
assume for skew between two blocks. Closing it needs the top's boundary
registers balanced among themselves and against the partitions from routed
arrivals, as an ECO on the routed top, and stays open in ``signoff/pending``.
