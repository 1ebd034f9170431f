R02: first placement of every level
===================================

Every level was taken from its synthesized netlist through floorplan, scan
swap, power grid, global placement, scan stitch and detailed placement with
repair, at the real 1.111 ns clock with ideal clocks, from commit ``e614fbe``.
Timing is at SS with the specification's derates. Hold was read at FF before
any clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - WNS
     - TNS
     - SLVT
   * - ``pe_tile``
     - 14,772
     - 50.0%
     - +66.9 ps
     - 0
     - 5.0%
   * - ``reduction``
     - 8,346
     - 33.2%
     - +51.5 ps
     - 0
     - 2.6%
   * - ``cluster`` (own cells)
     - 15,185
     - 13.5%
     - +92.1 ps
     - 0
     - 1.8%

Utilization here is after repair. By the specification's definition (netlist
with scan flops, before timing repair) the tile is at 46.9% and the reduction
partition at 32.3%.

The first run of the tile left the path from cmem read data to the omem and
cmem address pins at 296.5 ps, just under the 300 ps that the final revision
needs, because repair stops once a design meets its clock. The detailed
placement stage now adds a session-only maximum delay on those paths that asks
for 330 ps (the reserve plus 30 ps for the clock tree), and the placed report
fails below 300 ps. The rerun gave:

.. code-block:: text

   WNS at SS          66.9 ps
   SRAM read to SRAM address slack at SS  459.0 ps (reserve 300 ps)

The worst tile path is in the multiply-add's first stage, a chain of full
adders from the divide operand select into the partial-product sum. A trial
global route of the tile gave no overflow, with its tightest region over
cmem0's read-data pins. The worst hold slack at FF before the clock tree is
-8.4 ps, on SRAM write data. Clock tree, hold repair and routing were not run
in this record.

Open from this run: the reduction partition's core (53 x 72 um from the plan)
is far larger than its logic needs, so it sits at about a third of its planned
58%. Its outline is derived again with the final revision's sizes.
