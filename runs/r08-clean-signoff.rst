R08: one make signoff of both revisions from a clean checkout
==============================================================

``make signoff`` ran in a fresh clone of commit ``723287e`` whose ``build``
was an empty folder. It synthesized and laid out every level of A0, the B0
tile from the A0 tile's database and the B0 top as an ECO on the routed A0
top, with the clock balance stage on both tops, ran the five whole sign-off
runs two at a time, and then the own checks on both revisions. It took 1 h
54 min (layouts 21 min, sign-off runs 67 min, own checks 26 min). Each
balance stage made exactly the edits that the same stage had made on the
layouts of R07, so the flow repeats.

.. code-block:: text

   SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pe_tile_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL cluster_b0 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

Both B0 runs failed only on the run record, which had no rows for the new
configurations (``runs/signoff.csv has no row for pe_tile_b0: run once with
--record``), and the B0 top's ``levels`` check failed because it reads the
B0 tile's report, whose verdict was that failure. Every other check passed
on B0, ``frozen`` included: the B0 tile keeps A0's ports, pins, pin order
and outline, and the B0 top A0's ports, pins, pin order, outline and logic.
The B0 runs were then made again with ``--record`` on the same layouts,
the tile first, and their rows are committed in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pe_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The A0 runs passed ``record`` against the rows of R06: their figures moved
by less than the 2% that the check allows (the top's hold from +16.4 to
+8.3 ps, by the clock balance).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - Scan shift, every chain of every level
     - pass (9 chains a level)
     - pass
   * - Four-state reset, 96 control outputs
     - pass
     - pass
   * - Flat timing, SS and FF, func and shift
     - pass
     - pass
   * - Targets (SLVT, pin abutment, cross-level skew)
     - pass
     - fail: cross-level skew at SS
   * - Start check of the B0 tile refuses a moved pin
     - not applicable
     - pass

.. list-table::
   :header-rows: 1

   * - Largest cross-level skew (ps), flat timing with sign-off's parasitics
     - Link
     - Chain
     - Band
     - Reset
   * - A0 at SS
     - 29.8
     - 12.3
     - 24.1
     - 19.7
   * - A0 at FF
     - 23.1
     - -15.6
     - 20.8
     - 12.5
   * - B0 at SS
     - -31.6
     - -40.1
     - -25.3
     - -29.8
   * - B0 at FF
     - -19.1
     - 18.3
     - 23.8
     - -14.5

The A0 figures close the target that R06 left open. They are lower than
the figures of R07's last line, which were timed with the top's own
extraction from the flow at both corners, and here the sign-off's
parasitics of each corner stand in.

B0 misses at SS on two paths. The chain path runs from the DMA engine's
``load_data_q`` into tile 0 (-40.1 ps) and the link path from the north
link slice over tile 3 into it (-31.6 ps). The B0 tiles clock their
registers about 38 ps later after their pins than A0's, so the balance
stage fed each B0 tile's pin one stage earlier. That stage is about 50 ps
at SS, so the tiles landed 4 to 14 ps before the top's registers (659 to
669 ps against 673 ps), and tile 0's early registers then meet the west
region's late ones. A finer partition edit, such as sizing the pin's leaf
instead of skipping a stage, is the next step. B0's cross-level skew stays
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - A0
     - B0
   * - Setup WNS at SS: tile, reduction, top
     - +40.1, +19.4, +29.9 ps
     - +51.2, +19.4, +30.5 ps
   * - Hold WNS at FF: tile, reduction, top
     - +18.5, +15.6, +8.3 ps
     - +15.7, +15.6, +2.8 ps
   * - Static IR drop: tile, reduction, top
     - 0.75%, 0.21%, 0.64%
     - 0.74%, 0.21%, 0.64%
   * - Power on the CG workload at SS: tile, cluster
     - 27.6, 115.1 mW
     - 27.8, 116.0 mW
   * - Placed cells: tile, reduction, top
     - 17,429, 9,263, 22,544
     - 17,781, 9,263, 22,535

``make handoff`` then wrote both revisions into ``build/handoff`` from the
same clone. Its pin order check found the two revisions' tables identical,
2,320 pins. No release run was made, because B0's own skew target is open.
