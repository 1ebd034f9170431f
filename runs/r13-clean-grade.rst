R13: one clean run of both releases, the 1.0 GHz grade's release runs
=====================================================================

The run took 2 h 23 min. It started in a fresh clone of commit ``8885704`` whose ``build`` was an
empty folder, with the commands of ``make signoff``, ``make g1-signoff`` and
``make g1-release`` in this order: the layouts of A0, of the B0 tile and top,
and of the grade's three ECOs; the eight whole sign-off runs, three at a
time, each partition before its top; the grade's own checks and release runs
as soon as its whole runs had ended; then the own checks of both 900 MHz
revisions and the B0 start check.

.. code-block:: text

   04:46:54 start 8885704037b88d355691f08759edfee567d1fd4a
   04:55:17 route done
   05:01:23 b0 done
   05:04:29 g1 layouts done
   06:06:59 grade whole runs done, grade checks and release
   06:18:08 grade checks done 2
   06:28:39 whole runs done (all eight)
   06:52:00 v1.0 checks done (checks, b0-checks, b0-start-reject: all exit 0)
   07:09:48 grade release done (all three SIGNOFF PASS), end

Every layout of A0 and B0 came out identical, DEF for DEF, to those of R11,
and each of the grade's three layouts to those of the working build of R12,
so the flow repeats and release 1.0 rebuilds as released.

Whole runs
----------

.. code-block:: text

   SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults

The grade's rows of the run record were written in R12 and served here.
The own checks of both 900 MHz revisions passed in this run as in R11.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, whole runs)
     - B0 at 900 MHz (R11)
     - Grade at 1.0 GHz (R13)
   * - Setup WNS at SS: tile, reduction, top
     - +36.5, +19.4, +28.8 ps
     - +13.5, +8.0, +0.5 ps
   * - Setup WNS of B0's layouts at 1.0 ns (R12 path classes)
     - -74.5, -91.6, -87.7 ps (top flat)
     -
   * - Hold WNS at FF: tile, reduction, top
     - +10.2, +15.6, +8.3 ps
     - +10.2, +15.6, +7.9 ps
   * - Static IR drop: tile, reduction, top
     - 0.74%, 0.21%, 0.64%
     - 0.80%, 0.24%, 0.69%
   * - Power on the CG workload at SS
     - 27.9 mW a tile, 1.03 mW, 116 mW
     - 29.9 mW a tile, 1.18 mW, 124.9 mW
   * - SLVT share: tile, reduction, top
     - 4.2%, 2.1%, 3.3%
     - 5.0%, 5.1%, 3.7%
   * - Partition insertion at SS / FF (tree report)
     - tile 223.7 / 105.8, reduction 198.2 / 88.3 ps
     - tile 223.7 / 105.9, reduction 198.7 / 88.5 ps

Path classes after
------------------

``make g1-classes-after`` timed the grade's signed-off netlists and
parasitics of this run as R12 timed B0's (``CLASS_WINDOW=50``). Every class
of logic closed. What is left within 50 ps at SS is the partitions' port
budgets and, at the top, its port paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Before: within 50 ps (failing), worst
     - After: within 50 ps (failing), worst
     - Closed by
   * - ``pe_tile``
     - multiply-add feedback
     - 224 (130), -74.5 ps
     - 166 (0), +18.2 ps
     - threshold swaps
   * - ``pe_tile``
     - control store to operand address
     - 90 (11), -41.5 ps
     - 44 (0), +17.0 ps
     - threshold swaps
   * - ``pe_tile``
     - boundary links and bands to the ports
     - 90 (2), -8.6 ps
     - 78 (0), +13.5 ps
     - budgets derived again, swaps
   * - ``reduction``
     - reduction adder
     - 171 (153), -91.6 ps
     - 141 (0), +16.2 ps
     - threshold swaps
   * - ``reduction``
     - scalar divide
     - 132 (89), -85.1 ps
     - 57 (0), +17.8 ps
     - threshold swaps
   * - ``reduction``
     - boundary links and bands to the ports
     - 610 (44), -28.2 ps
     - 543 (0), +8.0 ps
     - budgets derived again, swaps
   * - ``cluster`` (flat)
     - boundary links and bands to the ports
     - 681 (605), -87.7 ps
     - 666 (22), -5.9 ps
     - swaps, sizing and buffers, useful skew on both reduction-network
       slices; open in the flat check
   * - ``cluster`` (flat)
     - the top's reset distribution
     - 35 (15), -39.4 ps
     - 33 (0), +4.8 ps
     - sizing and buffers
   * - ``cluster`` (flat)
     - partition to partition
     - 3 (0), +18.5 ps
     - 1 (0), +39.2 ps
     - no change needed

Hold at FF did not move: +10.1 ps in the tile, +15.6 ps in the reduction
partition and +7.9 ps in the flat cluster.

Own checks of the grade
-----------------------

``make g1-checks`` ran on the grade's signed-off netlists with the grade's
constraints. Scan shift passed through every chain of every level, the
four-state reset check passed (96 control outputs known), hold at FF and
both shift sessions of the flat timing check passed, and so did the SLVT
and pin targets. Two items failed, both at the top:

.. code-block:: text

   FAIL func SS setup, whole design: worst slack -5.9 ps, total negative -58.9 ps
   FAIL clocks: func SS setup, band: largest clock skew 35.6 ps over 1597 register-to-register paths, limit 30 ps
        (u_reduction/u_control.idle_q$_SDFF_PP1_/CLK via u_reduction/net_in_ready to u_red_in_slice.main_q[2]$_SDFFE_PP0P_/D)

The flat check names the worst path wrongly: its label is the first path
of the first path group (a crossing bounded to 1,000 ps with 454 ps to
spare), not the worst one. Timed again flat with ``eco/1g/path_classes.tcl``,
the 22 failing endpoints are all port paths of the top: ``red_out_ready``
into four ``skid_q`` registers of the output slice (-5.9 ps), the DMA input
slice (-3.8 ps) and one register of the input slice on a leaf that was not
delayed (-3.5 ps). Flat, the registers' mean arrival includes the
partitions' registers, which are clocked later than the top's, so the
input budgets start later than in sign-off, which times the top with the
partitions' views and passes these paths by 0.5 ps. The band skew comes
from the input slice's later clock (R12, attempt 2): the paths from the
reduction partition's ready into that slice were not weighed when the
delay was chosen. Other cross-level skews at SS: link -20.0, chain -14.9,
reset 20.8 ps; at FF: link -12.0, chain -16.5, band 18.8, reset 18.4 ps.

Both items stand in ``signoff/pending`` with the change that would close
them. The grade's top is therefore closed by the sign-off command but not by
the project's own checks.

Release runs
------------

``make g1-release`` ran the release bars on the grade's layouts and
reports of this run, into ``build/signoff-release``. Each gave SIGNOFF PASS
with the same checks as its whole run.

.. code-block:: text

   SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults

After the run, ``make g1-handoff`` in the same checkout wrote
``build/handoff/1g`` and passed: the grade's pin order table equals
release 1.0's byte for byte.

What was not run: the release runs of the five 900 MHz configurations in
this run (R11 ran them on the same layouts), and a sixth attempt at the top.

Continuous integration (``.ci/run``) passed in a fresh clone of commit
``320ebfb`` with an empty ``HOME`` and an empty build folder in 22.2
minutes, the grade's early sign-off runs and generated-file checks
included.
