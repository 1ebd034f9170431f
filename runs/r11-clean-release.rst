R11: one make signoff of both revisions from a clean checkout, and the release runs
===================================================================================

``make signoff`` ran in a fresh clone of commit ``017cc48`` whose ``build``
was an empty folder: synthesis and layout of every level of A0, the B0 tile
from the A0 tile's database with its own tree steps (R10), the B0 top as an
ECO on the routed A0 top, the balance stage on both tops, the five whole
sign-off runs two at a time, and the own checks on both revisions. It took
1 h 59 min (layouts 22 min, the whole sign-off runs 75 min, the own checks
22 min), with the first release runs beside its last part. Every layout came out identical, DEF for DEF, to those of the
working build of R10, and each balance stage made the same edits (11 on
A0, 29 on B0), so the flow repeats.

Whole runs
----------

Each of the five configurations gave SIGNOFF PASS in this run itself; the
B0 rows committed after R08 served the run record.

.. code-block:: text

   SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, whole runs)
     - A0
     - B0
   * - Setup WNS at SS: tile, reduction, top
     - +40.1, +19.4, +28.7 ps
     - +36.5, +19.4, +28.8 ps
   * - Hold WNS at FF: tile, reduction, top
     - +18.5, +15.6, +8.3 ps
     - +10.2, +15.6, +8.3 ps
   * - Static IR drop: tile, reduction, top
     - 0.75%, 0.21%, 0.64%
     - 0.74%, 0.21%, 0.64%
   * - Power on the CG workload at SS: tile, cluster
     - 27.6, 115.1 mW
     - 27.9, 116.2 mW
   * - Tile clock (``clocks``): mean at SS, at FF, skew
     - 206.7, 110.8, 18.0 ps
     - 206.5, 115.3, 13.7 ps
   * - Cell area: tile, reduction, top
     - 2,538.2, 1,335.5, 3,153.1 um2
     - 2,626.1, 1,335.5, 3,154.6 um2

The B0 tile's setup slack fell from +51.2 to +36.5 ps and its hold from
+15.7 to +10.2 ps against R08, with the new tree (both within the run
record's 22 ps); the B0 top's hold rose from +2.8 to +8.3 ps.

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
     - pass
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
   * - A0 at SS, R08
     - 29.8
     - 12.3
     - 24.1
     - 19.7
   * - A0 at SS, R11
     - 22.8
     - 12.3
     - 20.5
     - 24.5
   * - A0 at FF, R08
     - 23.1
     - -15.6
     - 20.8
     - 12.5
   * - A0 at FF, R11
     - 14.8
     - -15.6
     - 20.9
     - 12.6
   * - B0 at SS, R08
     - -31.6
     - -40.1
     - -25.3
     - -29.8
   * - B0 at SS, R11
     - -19.9
     - -14.9
     - 16.5
     - 20.9
   * - B0 at FF, R08
     - -19.1
     - 18.3
     - 23.8
     - -14.5
   * - B0 at FF, R11
     - -12.0
     - -16.5
     - 18.9
     - 18.5

Every class lies within 30 ps at SS and at FF on both revisions, so B0's
cross-level skew, in ``signoff/pending`` since R08, is closed, and the
pending list is empty. The balance stage's own figures on the flow's
extraction (R10) differ from these by up to 3.8 ps (A0's chain at SS, 16.1
against 12.3 ps).

Insertion from ``clk``, flat with sign-off's parasitics: the top's
registers at a mean of 668.3 ps at SS and 320.5 ps at FF on A0 (668.2 and
320.5 on B0), the partitions' registers at 667.7 to 677.7 and 320.8 to
330.8 ps on A0 and 672.6 to 678.7 and 324.8 to 334.6 ps on B0. In R08 the
B0 tiles had landed at 659 to 669 ps against the top's 673 ps.

``make handoff`` then wrote both revisions into ``build/handoff`` from the
same clone; its pin order check found the two revisions' tables identical,
2,320 pins. ``make clock-trees b0-clock-trees`` gave the partitions'
insertion budgets of the integration notes (tile 223.6 and 102.4 ps on A0,
223.7 and 105.8 ps on B0, reduction 198.2 and 88.3 ps, at SS and FF).

Release runs
------------

``signoff run --release`` then ran on each configuration from the same
checkout and build, each into ``build/signoff-release/NAME`` with the
command of ``make release``, the partitions first: pe_tile, then reduction
and pe_tile_b0 beside the last whole runs, then cluster beside the own
checks, then cluster_b0.

.. code-block:: text

   SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults

Each release run judged the same checks as the whole run of its
configuration, with the same results, and took 13 to 32 minutes. With all
five at SIGNOFF PASS, commit ``017cc48`` is tagged ``v1.0``.

CI (``.ci/run``, ``make ci``) passed in a fresh clone of ``91cf16c`` (the
code of ``017cc48`` and the pictures of this run) with an empty ``HOME`` and
an empty build folder, in 22.6 minutes, beside the last release runs.
