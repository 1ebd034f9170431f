R17: one clean run of release 1.3, with releases 1.0 and 1.2
=============================================================

The run started in a fresh clone of commit ``7cbc0ad`` whose ``build`` was an
empty folder. It built the layouts of A0, of the B0 tile and top, of the
grade and of release 1.3 (``make route``, ``make b0-route b0-views``,
``make b0-top``, ``make g1-route``, ``make lp-layouts``), then ran
``make signoff`` and ``make g1-signoff`` side by side with four cores for
each sign-off run. Once the grade's runs and the reduction partition's run
had ended, ``make lp-signoff`` ran release 1.3's two whole runs and its own
checks, then ``make lp-release`` its release runs, and last
``make lp-handoff``.

.. code-block:: text

   22:19:32 start 7cbc0ad672b7b212c2711bcbc153590df5b818dc
   22:23:34 route done
   22:26:40 b0 done
   22:29:46 g1 layouts done
   22:32:13 lp layouts done
   23:13:15 make g1-signoff done, exit 0
   23:13:15 reduction run ended, exit 0
   23:25:46 make signoff done, exit 0
   23:55:46 make lp-signoff done, exit 0
   00:31:35 make lp-release done, exit 0
   00:32:32 make lp-handoff done, exit 0
   00:32:32 end

Every layout of A0, of B0 and of the grade came out identical, DEF for DEF,
to those of R15 (commit ``ed14d68``), so releases 1.0 and 1.2 still rebuild
as released after the grade top's regions moved to a file of their own and
the routed ECO lost its unused late-register option. Release 1.3's tile and
top came out identical to those of R16, whose whole runs recorded the rows
of ``runs/signoff.csv``.

First attempt
-------------

The first attempt, at commit ``bdb5351``, built every layout as above and
passed the eight whole runs of releases 1.0 and 1.2, but ``pe_tile_lp``
failed:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL pe_tile_lp (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, levels, faults

The tile's configuration names its synthesized netlist, which the gate ECO
on B0's routed tile never needs, so no target of the clean run had made it.
In R16 it stood in the build from ``make lp-equiv``. ``make lp-layouts`` now
synthesizes the tile and proves it equal to its RTL as well, and the run
was started again from an empty build folder at ``7cbc0ad``.

Whole runs and release runs
---------------------------

.. code-block:: text

   SIGNOFF PASS pe_tile_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults
   release: SIGNOFF PASS pe_tile_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: SIGNOFF PASS cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults

Every whole run passed its ``record`` check against the committed rows of
``runs/signoff.csv``, release 1.3's from R16.

Own checks
----------

``make signoff`` ran the own checks of A0 and B0 and ``make g1-signoff``
those of the grade, and both exited 0. The scan shift check now also counts
every SRAM macro's clock edges in shift, and every level of every revision
passed it. ``make lp-signoff`` ran those of release 1.3 and exited 0.

.. code-block:: text

   Scan shift of pe_tile: all 9 chains pass, 6 SRAM macros clocked in every shift cycle
   Scan shift of reduction: all 9 chains pass, no SRAM macros
   Scan shift of cluster: all 9 chains pass, 24 SRAM macros clocked in every shift cycle
   Four-state check of cluster: all 96 control outputs known in and after reset
   PASS func SS setup, whole design: worst slack 19.4 ps (u_reduction/g_psum[1].u_fifo.g_entry[0].entry_q[1]$_SDFF_PP0_/CLK to u_reduction/u_tree.u_low_a ...
   PASS func FF hold, whole design: worst slack 8.3 ps (u_dma_engine.load_data_q[97]$_SDFF_PP0_/CLK to u_link_w.tx_credit_q$_SDFF_PP0_/SI), total negativ ...
   Flat timing of cluster: PASS
   PASS clocks: func SS setup, link: largest clock skew 24.4 ps over 3688 register-to-register paths, limit 30 ps (u_link_e.rx_valid_q$_SDFF_PP0_/CLK via ...
   PASS clocks: func SS setup, chain: largest clock skew -14.3 ps over 3294 register-to-register paths, limit 30 ps (u_tile0/u_unload.data_q[82]$_SDFF_PP ...
   PASS clocks: func SS setup, band: largest clock skew 15.4 ps over 1597 register-to-register paths, limit 30 ps (u_tile0/u_writeback.psum_data_q[7]$_SD ...
   PASS clocks: func SS setup, reset: largest clock skew 28.4 ps over 9592 register-to-register paths, limit 30 ps (g_tile_reset[2].u_core.stage_q[1]$_DF ...
   PASS clocks: func FF hold, link: largest clock skew -12.0 ps over 3688 register-to-register paths, limit 30 ps (u_tile2/g_link[2].u_fifo.credit_q$_SDF ...
   PASS clocks: func FF hold, chain: largest clock skew -16.6 ps over 3294 register-to-register paths, limit 30 ps (u_tile0/u_unload.data_q[81]$_SDFF_PP0 ...
   PASS clocks: func FF hold, band: largest clock skew 18.4 ps over 1597 register-to-register paths, limit 30 ps (u_tile0/u_writeback.psum_data_q[5]$_SDF ...
   PASS clocks: func FF hold, reset: largest clock skew 18.5 ps over 9592 register-to-register paths, limit 30 ps (g_tile_reset[2].u_core.stage_q[1]$_DFF ...
   macro clocks: PASS, 12 runs
   PASS the scan check failed on the gate without its test enable as it must

Release 1.3 against B0
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - B0, R15
     - Release 1.3, R17
   * - Tile power on the workload at SS (goal 25.0 mW)
     - 27.872 mW
     - 18.467 mW (ideal 18.920 mW)
   * - Cluster power (goal 105.0 mW)
     - 116.205 mW
     - 78.584 mW
   * - Tile setup at SS, hold at FF
     - +36.5, +10.2 ps
     - +36.4, +14.4 ps
   * - Top setup at SS, hold at FF
     - +28.8, +8.3 ps
     - +29.6, +8.3 ps
   * - Tile insertion at SS, FF (``make lp-clock-trees``; budget 223.7, 105.8 ps)
     - 223.7, 105.8 ps
     - 224.3, 106.0 ps
   * - Tile insertion at SS, FF (sign-off ``clocks``)
     - 206.5, 115.3 ps
     - 207.0, 115.5 ps
   * - Cross-level skew at SS, link / chain / band / reset
     - -19.9 / -14.9 / 16.5 / 20.9 ps
     - 24.4 / -14.3 / 15.4 / 28.4 ps
   * - Cross-level skew at FF
     - -12.0 / -16.5 / 18.9 / 18.5 ps
     - -12.0 / -16.6 / 18.4 / 18.5 ps
   * - IR drop, tile and top
     - 0.74%, 0.64%
     - 0.47%, 0.48%
   * - Tile cell area
     - 2,626.1 um2
     - 2,653.3 um2

The top's own cells draw 3.68 mW in both, and the reduction partition
1.03 mW. Not run in R17: the release runs of releases 1.0 and 1.2 (R11 and
R15 passed them on the same layouts) and the grade's hand-off.
