Revision B0
===========

Revision B0 is the final RTL drop: two nested hardware loops and four
auto-incrementing index registers in each tile, as the specification's
section "Revision B0" gives them. It is kept as two patches on the frozen A0
sources, so that the A0 RTL, testbench and scripts stay as they are and make
still rebuilds the A0 databases.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the loop stack in the sequencer, the index registers and the indexed
       offsets in the issue stage and the operand store, the held word kept
       whole, and the tile's ring node reading revision ``0xB0``
   * - ``tb.patch``
     - the ``b0_loops`` run (seeds 1 and 2) and the tiles' revision in the
       ring runs' ID checks
   * - ``b0.mk``
     - the make targets below
   * - ``pe_tile.cfg.tcl``
     - the B0 tile's layout settings, which follow the tile's own
   * - ``tile_start.tcl``, ``tile_supply.tcl``
     - the B0 tile's start from the A0 tile's database
   * - ``start_facts.tcl``
     - the floorplan facts of a tile, and their comparison with A0's
   * - ``lef_match.tcl``
     - the comparison of the B0 abstract with A0's

Make copies ``rtl``, ``tb``, ``designs``, ``design.json`` and
``tests/cases`` into ``build/b0/src``, applies both patches in order, and
builds from that copy into ``build/b0``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make b0-test``
     - the testbench, every A0 run and ``b0_loops``, on the B0 RTL
   * - ``make b0-synth``
     - the B0 tile's netlist, ``build/b0/pe_tile/synth.v``
   * - ``make b0-equiv``
     - the B0 tile's netlist proved equal to the B0 RTL
   * - ``make b0-place``
     - the B0 tile placed in the frozen outline, and its floorplan check
   * - ``make b0-route``
     - the B0 tile routed and streamed in the frozen outline, with the A0
       tile's pins
   * - ``make b0-views``
     - the B0 tile's LEF, Liberty at SS, TT and FF, SPEF, GDS and netlist
       in ``build/b0/pe_tile/views``, and the abstract held to A0's
   * - ``make b0-start-reject``
     - the start check shown to refuse a tile with a moved pin

Only the tile changes. The top and the reduction partition are the A0
netlists and layouts, and their ring nodes read revision ``0xA0`` on both
revisions. The unit tests under ``tests/unit`` run on A0 only.

Tile layout
-----------

The B0 tile is laid out in the A0 tile's own floorplan and power grid, which
are read from the signed-off A0 database and never built again. You must
therefore have routed A0 (``build/pe_tile/pdn.odb`` and its DEF) before you
run ``make b0-place``. The B0 make never rebuilds an A0 file.

The B0 netlist is synthesized without the 300 ps that A0 keeps on every path
out of the control store, because the index adders that the reserve stood
for are now in the RTL. The layout likewise keeps no reserve or repair
margin on the SRAM address paths. The bound that the flow puts on these
paths is then the clock period, which gives them the same slack as the
clock. Make copies ``flow`` into ``build/b0/flow``, appends
``pe_tile.cfg.tcl`` to the copy's tile settings, and runs every B0 stage from
that copy, so the A0 scripts and their stamps stay as they are.

The B0 stages are these. Each one reads the database of the one before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Start
     - ``tile_start.tcl``
     - ``floorplan.odb``: the B0 netlist with A0's die, rows, tracks, pins,
       macros, blockages, grid, taps and end caps, taken from
       ``build/pe_tile/pdn.def``
   * - Scan swap
     - ``flow/scan_swap.tcl``
     - ``scan_swap.odb``: every flop swapped for its scan twin
   * - Supplies
     - ``tile_supply.tcl``, ``start_facts.tcl``
     - ``pdn.odb``: the new cells joined to the grid, and the floorplan held
       to A0's
   * - Placement to detailed routing
     - ``flow/global_place.tcl`` to ``flow/detail_route.tcl``, the tree
       stage with ``tile_tree.tcl``
     - as for A0, with the B0 tree
   * - Clock trim
     - ``tile_clock.tcl``
     - ``clock_eco.odb``: leaf drivers sized toward the tree's mean
   * - Fill to stream-out
     - ``flow/finish.tcl`` to ``flow/stream.tcl``
     - as for A0

The B0 tile's clock tree is built to the A0 tile's insertion, because the
top's tree is balanced to it (integration notes, "Partition insertion
budgets"; run R10). Three steps of its own do it:

* ``pe_tile.cfg.tcl`` gives the tree builder leaf clusters of up to 30
  registers and BUFx16f and BUFx24 among its cells, which gives five stages
  as in A0 where the defaults gave six for the B0 netlist.
* ``tile_tree.tcl``, which the tree stage sources through
  ``clock_tree_script``, moves the tree's root beside the ``clk`` pin before
  the stage legalizes the tree.
* ``tile_clock.tcl`` runs between detailed routing and fill
  (``build/b0/pe_tile/clock_eco.odb``). It extracts the tile, and sizes each
  leaf driver whose registers lie more than 7 ps from the tree's mean at SS
  (3.5 ps at FF) toward it, in any Vt, or the parent of a late one, then
  repairs hold and routes the edits again, in up to three rounds.

``make b0-clock-trees`` writes both tiles' trees and insertion at SS and FF.

The supplies stage fails unless the B0 database has exactly the floorplan
facts of ``build/pe_tile/pdn.odb``. These are the die and core, every row
and track grid, every placement blockage, the layer and box of every pin
shape, the location, orientation and status of every macro, tap and end cap,
and every special wire and via of the grid. Both lists are kept in
``build/b0/pe_tile`` (``a0_start.facts`` and ``start.facts``). The direction
that the DEF reader gives a grid wire is not compared, because the grid
generator leaves it unset. ``make b0-start-reject`` moves the clock pin by
one M5 track with ``tests/cases/b0_start_reject/pin_moved.tcl`` and
passes only if the comparison refuses the result.

``make b0-views`` writes the views as A0's are written and compares the B0
abstract with ``build/pe_tile/views/pe_tile.lef``. The size, the name,
direction, use, layers and rectangles of every pin, and the outline of the
obstructions on each layer must be equal. The result is in
``build/b0/pe_tile/views/lef_match.rpt``.

Top
---

The B0 top starts from the routed A0 top before its clock balance, with the
B0 tile's views in place of A0's. The flow's timing ECO on a routed level
(``flow/routed_eco.tcl``) times it at SS and FF in
both modes with the top's extracted wires and repairs what fails by sizing
and buffers with incremental routing. The flow's clock balance stage then
runs on it against the B0 tiles' netlists and wires, and the flow's
finish and report stages fill and extract it. ``top_stream.tcl`` streams it
with the B0 tile's and the A0 reduction partition's layouts. The top's logic
and ports do not change. Run ``make b0-top``, whose reports are
``build/b0/cluster/eco.rpt``, ``clock_eco.log`` and ``routed.rpt``.

Sign-off
--------

Revision B0 is signed off with its own configurations,
``signoff/pe_tile_b0.toml`` and ``signoff/cluster_b0.toml``. They include the
same locked limits as A0 and carry over A0's modes, macros, scan, port
budgets, crossings, allowances and coverage exclusions. Their design files,
``designs/pe_tile_b0.json`` and ``designs/cluster_b0.json``, name the patched
RTL and testbench in ``build/b0/src``, so you must run ``make b0-source``
before any B0 sign-off run. The top's check of its levels reads the tile's
report in ``build/signoff/pe_tile_b0``.

.. list-table::
   :header-rows: 1

   * - Level
     - Frozen against
     - Kept
   * - ``pe_tile``
     - ``build/pe_tile/final.def``
     - ports, pins, pin order, outline
   * - ``cluster``
     - ``build/cluster/final.def``
     - ports, pins, pin order, outline, logic

The B0 bench list holds twelve runs. The dma, links and ``b0_loops`` runs
each cover seeds 1 and 2 in one run (``+seeds=2``), every seed starting from
a full reset.

The ``b0_cg`` run solves a 256 x 2 Poisson grid by CG, 128 points a tile,
with the loops and index registers. The program is 208 control words, and
the same solver without loops would take 1,227, so it cannot be loaded into
an A0 tile. ``tests/cases/b0_cg/generate.py`` writes the case from the model
(revision B0), and the run checks every omem word, sum, broadcast and edge
word against it and reports the lowest issue rate of the four tiles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured on the B0 RTL
   * - Issue rate, lowest tile (``b0_cg``)
     - 85% or more
     - 86.1%
   * - Reduction (``reduction`` run)
     - 10 cycles
     - 7
   * - Step size (``reduction`` run)
     - 20 cycles
     - 14

The issue margin is small. About 10% of the cycles are holds on the bank
that W writes, mostly in the stencil's first step and the p.q sum, which
read three banks.

``make b0-checks`` runs the own checks (scan shift, four-state reset, flat
timing and targets) on the signed-off B0 netlists, and ``make b0-bench``,
which CI runs, is the bench sign-off of the B0 tile.
