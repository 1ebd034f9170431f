Release 1.5: spare cells
========================

Release 1.5 is release 1.4's cluster with clusters of spare cells in every
level, so that a late functional change can be made on it in metal alone.
Its function, ports, outline, pins, pin order and port timing are release
1.4's, and the specification's section "Spare cells (release 1.5)" gives the
mix, the grid and the reasons for both. Revision B1 (``eco/b1``) is the first
change made on it.

Layout
------

Each level starts from its released routed database before fill: release
1.3's tile after its SRAM gates (``build/lp/pe_tile/clock_eco.odb``), the
reduction partition (``build/reduction/routed.odb``) and release 1.4's top
after its routed ECO (``build/lp2/cluster/routed.odb``). ``spares.tcl``
places the clusters on the level's grid, legalizes them with every other cell
locked, ties their inputs, fixes them with dont_touch and routes the tie nets
alone. The flow's own fill, extraction, stream and view stages follow, with
copies of the scripts that made each level, so the released settings hold.
The top runs on the new partitions' views. Placing the spares into the
routed level keeps every released clock tree, scan chain and wire, so no
figure of 1.3 or 1.4 has to be reached again.

``spares.rpt`` in each level's folder gives the clusters, the cells by type,
their area, and the distance from the farthest standard cell to its nearest
cluster. ``spares.tsv`` lists every spare with its cell, place and cluster,
and is the input of a later ECO.

Checks
------

The configurations ``pe_tile_sp``, ``reduction_sp`` and ``cluster_sp``
include the locked limits of ``pe_tile_lp``, ``reduction`` and
``cluster_lp2``. Their ``[frozen]`` tables hold ports, pins, pin order,
outline and placement (no released cell moved or removed) against the
released layouts. ``configs.py`` writes them from the released
configurations. The scan shift check counts every flip-flop of each netlist
against its chains and takes the spares by their ``spare_`` prefix. Its
reject case renames one spare flip-flop and must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make sp-layouts``
     - the three levels with their spares, after the released layouts
   * - ``make sp-signoff``
     - the three whole sign-off runs, the gap check on their three GDS files,
       the views check on the top and the own checks
   * - ``make sp-release``
     - the release sign-off of the three configurations, and the same gap
       and views checks
   * - ``make sp-checks``
     - scan shift, four-state reset, flat timing, targets, scan reject case
   * - ``make sp-handoff``
     - hand-off in ``build/handoff/sp``, with the spare lists
   * - ``make sp-configs``
     - the configurations, written again
