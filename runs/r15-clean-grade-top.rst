R15: one clean run of release 1.2 and release 1.0
=================================================

The run started in a fresh clone of commit ``ed14d68`` whose ``build`` was an
empty folder. It built the layouts of A0, of the B0 tile and top and of the
grade (``make route``, ``make b0-route b0-views``, ``make b0-top``,
``make g1-route``), then ran ``make signoff`` and ``make g1-signoff`` side by
side with five cores for each sign-off run, and ``make g1-release`` once the
grade's whole runs and own checks had ended.

.. code-block:: text

   17:28:02 start ed14d68eedad25ddbe107646f65cdbe32eb326cb
   17:32:08 route done
   17:35:52 b0 done
   17:39:11 g1 layouts done
   18:18:29 make g1-signoff done, exit 0
   18:29:39 make signoff done, exit 0
   18:48:42 make g1-release done, exit 0
   18:48:42 end

Every layout of A0 and B0 and both grade partitions came out identical, DEF
for DEF, to those rebuilt at the start of R14 from commit ``7a2ddcd``, whose
layout scripts for these levels are release 1.1's. The grade's top came out
identical to attempt 7 of R14.

Whole runs and release runs
---------------------------

.. code-block:: text

   SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults
   release: SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults

Every whole run passed its ``record`` check against the committed rows of
``runs/signoff.csv``, the grade top's from R14's attempt 7.

Own checks
----------

``make signoff`` ran the own checks of both 900 MHz revisions (``checks``,
``b0-checks``, ``b0-start-reject``) and exited 0, as in R11.
``make g1-signoff`` ran them on the grade and exited 0: scan shift through
every chain of every level, four-state reset, flat timing at SS and FF in
both modes, and the targets.

.. code-block:: text

   PASS func SS setup, whole design: worst slack 11.6 ps (dma_in_tvalid to u_dma_engine.u_in_slice.main_q[60]$_SDFFE_PP0P_/D), total negative 0.0 ps
   PASS func FF hold, whole design: worst slack 9.0 ps (u_ring_node.snapshot_hold_q[1]$_SDFFE_PP0P_/CLK to u_ring_node.u_ring_reset_sync.stage1_q$_DFF_P_/SI), total negative 0.0 ps
   Flat timing of cluster: PASS
   PASS SLVT cluster: 6.2% of 22844 cells (RVT 20232, LVT 1189, SLVT 1423), limit 35%
   PASS clocks: func SS setup, link: largest clock skew -27.4 ps over 3688 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, chain: largest clock skew 24.9 ps over 3294 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, band: largest clock skew 23.4 ps over 1597 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, reset: largest clock skew 20.9 ps over 9592 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, link: largest clock skew -15.7 ps over 3688 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, chain: largest clock skew 15.4 ps over 3294 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, band: largest clock skew 21.9 ps over 1597 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, reset: largest clock skew 15.8 ps over 9592 register-to-register paths, limit 30 ps
   Targets: PASS

After the run, ``make g1-groups`` gave the boundary group tables of R14
again, figure for figure, and ``make g1-handoff`` wrote the grade's
hand-off, whose pin order table equals the base revision's. ``make
unit-images`` drew the grade's top from this run's layout, the picture now
in ``doc/images``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, whole runs)
     - Grade 1.1 (R13)
     - Grade 1.2 (R15)
   * - Setup WNS at SS: tile, reduction, top
     - +13.5, +8.0, +0.5 ps
     - +13.5, +8.0, +11.8 ps
   * - Flat setup WNS of the cluster at SS (own check)
     - -5.9 ps
     - +11.6 ps
   * - Hold WNS at FF: tile, reduction, top
     - +10.2, +15.6, +7.9 ps
     - +10.2, +15.6, +9.0 ps
   * - Cross-level skew at SS: link, chain, band, reset
     - -20.0, -14.9, 35.6, 20.8 ps
     - -27.4, 24.9, 23.4, 20.9 ps
   * - Cross-level skew at FF: link, chain, band, reset
     - -12.0, -16.5, 18.8, 18.4 ps
     - -15.7, 15.4, 21.9, 15.8 ps
   * - Static IR drop: tile, reduction, top
     - 0.80%, 0.24%, 0.69%
     - 0.80%, 0.24%, 0.79%
   * - Power on the CG workload at SS: tile, reduction, cluster
     - 29.9, 1.18, 124.9 mW
     - 29.9, 1.18, 124.8 mW
   * - SLVT share of the top
     - 3.7%
     - 6.2%
   * - The top's cells, cell area (routed reports)
     - 22,615, 3,162.1 um2
     - 22,844, 3,240.8 um2
   * - The top's registers, mean insertion at SS, FF (flat)
     - 669, 321 ps
     - 722, 346 ps

Continuous integration (``.ci/run``) passed in a fresh clone of ``ed14d68``
with an empty HOME and an empty build folder in 11.5 minutes, while the
run's layouts were being built beside it.
