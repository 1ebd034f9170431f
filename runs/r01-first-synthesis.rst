R01: first synthesis at full size
=================================

The first synthesis of every level, with ``LINK_FIFO_DEPTH`` at the planned 4,
was run at the slow corner (RVT with LVT allowed) from the first complete RTL
(commit ``14f3d27``). Its purpose was the cell count that sets the link FIFO
depth.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - LVT share
     - Plan estimate
   * - ``pe_tile`` (each of four)
     - 12,372
     - 2,663
     - 33
     - 20.2%
     - 20,000
   * - ``reduction``
     - 7,876
     - 1,592
     - 22
     - 24.1%
     - 20,000
   * - ``cluster`` (own cells)
     - 11,111
     - 3,884
     - 85
     - 0.4%
     - 10,000
   * - Cluster total
     - 68,475
     -
     -
     -
     - 110,000

The multiply-add with its divide sequencer is 5,167 of the tile's cells. The
link FIFOs store the 32-bit value only, so one more entry adds about 100 cells
a link and 400 a tile. Every accepted depth therefore leaves the cluster well
under 110,000 cells, and the largest depth comes nearest.

Decision: ``LINK_FIFO_DEPTH`` is 6. The tile and reduction estimates are
corrected in the specification from the synthesis at that depth, without
padding. SLVT cells were not used.
