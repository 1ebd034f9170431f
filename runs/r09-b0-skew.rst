R09: two more attempts at B0's cross-level skew, not kept
=========================================================

R08 left revision B0 above the 30 ps cross-level skew at SS on two paths.
The balance stage had fed every B0 tile's clock pin one stage earlier to
make up the B0 tile's longer insertion, and that stage is about 50 ps at SS
where the tiles needed 17 to 38 ps: tiles 0 and 1 came out 15 ps before the
top's boundary registers on average (the stage's own measure, ``top late by
+15.9`` and ``+15.2`` ps). Both attempts started from the B0 top of R08
before its balance (``build/b0/cluster/routed.odb``), ran the stage with one
change each in a folder of its own, and were judged by flat timing with the
flow's own extraction of the top and of the B0 tile, as the baseline below
was. Neither was signed off or kept, and the flow is the one of R08.

The first attempt let the partitions take a balance buffer in every round,
where it brings their mean closer by the margin, so that tiles 0 and 1 got
back about 22 ps after the skipped stage. The second sized the pin's leaf
and its parent instead of skipping a stage wherever that came closer, which
moved tiles 0 and 1 by 22 ps and the reduction partition by 26 ps, and
skipped the stage only for tiles 2 and 3. The stage's own measure of the
largest lateness fell from 40.3 to 31.5 and 31.2 ps at SS, but flat timing
got worse.

.. list-table::
   :header-rows: 1

   * - B0 top (flat timing, largest skew at SS, ps)
     - Link
     - Chain
     - Band
     - Reset
   * - R08 balance stage
     - -31.5
     - -40.2
     - -25.9
     - -29.3
   * - Partition balance buffers in every round (90 edits)
     - -45.7
     - -48.6
     - 36.5
     - 18.4
   * - Partition pins sized before a stage is skipped (55 edits)
     - -36.0
     - -39.0
     - 33.8
     - -17.7

The stage measures only paths with one register in the top. The paths
between two partitions (tile to tile links and chains, tile to reduction
bands) move with every partition edit, and the stage cannot see them, so
aligning each partition to the top's registers set the tiles and the
reduction partition against each other. At FF every class stayed within 30
ps in both attempts. A partition round that also weighs the paths between
partitions is the next step; until then B0's cross-level skew stays in
``signoff/pending`` with the R08 figures.
