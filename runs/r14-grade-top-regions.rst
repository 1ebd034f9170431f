R14: the grade's top laid out again with its west-port slices beside their pins
===============================================================================

Release 1.1 signs off the grade's top by 0.46 ps of setup at SS, with one
buffer of useful skew on each reduction-network slice, while the project's
flat timing check fails by 5.9 ps and the band class of the cross-level
skew reaches 35.6 ps (R13). This run measures where the top's boundary
registers stand, lays the top out again with its west-port slices held
beside their pins, and closes it without useful skew.

The runs were made in one working build from commit ``7a2ddcd`` onwards,
with the layouts of every other level rebuilt from committed files and
compared, DEF for DEF, with the rebuilt v1.0 layouts and the grade's
partitions of 1.1.

Boundary groups before
----------------------

``eco/1g/west_groups.sh`` (``make g1-groups``) places each group of the
top's boundary registers from the top's DEF and times the top flat at SS
with the netlists and parasitics of the three sign-off runs. The pin side
is every path from the group's input ports or to its output ports, and the
inner side every path between its registers and other registers. Distances
are from the group's nearest pin. The v1.0 B0 top was timed at its own clock
and at the grade's, and the grade's top of 1.1 at the grade's.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Centroid to pins, farthest (um)
     - B0 at 900 MHz, pin / inner side (ps)
     - B0 at 1.0 GHz
     - Grade 1.1
   * - DMA input slice
     - 260
     - 3.0, 7.4
     - +25.6 / +298.8
     - -85.4 / +187.8
     - -3.8 / +197.1
   * - DMA output slice
     - 260
     - 7.4, 25.6
     - +23.3 / +251.8
     - -87.7 / +140.8
     - +2.2 / +154.6
   * - Reduction-network input slice
     - 72
     - 291.8, 301.7
     - +95.7 / +249.9
     - -15.3 / +138.9
     - -3.5 / +163.0
   * - Reduction-network output slice
     - 70
     - 311.6, 319.8
     - +33.6 / +346.1
     - -77.4 / +235.1
     - -5.9 / +261.1
   * - West link
     - 72
     - 23.7, 66.0
     - +355.6 / +347.1
     - +244.6 / +236.1
     - +244.1 / +248.8
   * - Ring's first node
     - 127
     - 7.3, 34.4
     - +11,254.9 / +663.8
     - +11,254.9 / +552.8
     - +11,255.2 / +552.6
   * - Reset synchronizers
     - 4
     - 11.7, 20.1
     - +1,045.9 / +351.5
     - +934.9 / +240.5
     - +935.0 / +236.9
   * - East link
     - 72
     - 53.5, 94.4
     - +219.3 / +144.1
     - +108.3 / +33.1
     - +107.4 / +43.3

Both reduction-network slices stand about 300 um from their pins, in the
channel between ``u_tile1`` and ``u_tile2``, while their other sides keep
over 130 ps. The DMA slices stand beside their pins, and their pin side still
fails at 1.0 GHz. Their worst path on B0 runs from ``dma_in_tvalid``
through the input buffer, two hold buffers (82 ps), the enable's fan-out
tree to 260 registers and an AO332 into ``u_in_slice.main_q[124]``. The
input delay counts from the reference register's late clock (674 ps at SS)
and the slice's capture clock arrives early (577 ps), so a DMA input path
has about 250 ps. The west link, the ring's first node, the reset
synchronizers and the east link keep over 30 ps on both sides, so only the
four slices are held.

Attempts
--------

The top was laid out again from its synthesized netlist (``build/cluster/
synth.v``, which the B0 top shares) through the top's own flow at 1.0 ns on
the grade's partitions, rather than moved by a placement ECO on the routed
1.1 top. Moving 660 registers 270 to 300 um would have left their clock
leaves and hold buffers where they stood, and the top's tree and its
balance against the partitions are then built for the new places.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - regions of 18 x 40 um (DMA slices) and 20 x 26 um (network slices)
     - Scan stitch stopped: timing-driven placement put a buffer between
       ``u_core_reset_sync``'s stages. With the synchronizer nets held
       through global placement, the load and unload engine was pushed out
       of the west region into the bands over ``u_tile0`` (x up to 90 um),
       the ring node into the north band, and the top's tree grew to 12 to
       19 stages (latency 625 to 877 ps). Global route -52.8 ps, beyond the
       flow's -20 ps floor; stopped.
   * - 2
     - regions of 10 x 40 um and 8 x 26 um
     - Engine back in the west region, tree 10 to 17 stages (481 to
       723 ps). Global route +0.1 ps, routed and balanced +7.1 ps on the
       flow's timer. The ECO changed nothing, since it repaired only under
       0 ps. Sign-off +7.3 ps, flat DMA input slice +4.6 ps.
   * - 3
     - ECO repairs under 15 ps with a 15 ps margin
     - Flow +11.0 ps, sign-off +10.5 ps, flat DMA input slice +7.6 ps.
       The worst flat path, ``dma_in_tvalid`` into ``main_q[28]``, passed a
       hold buffer on the register's D whose hold slack at FF was 35.5 ps.
   * - 4
     - hold buffers on paths under the margin swapped for SLVT where hold
       at FF keeps 10 ps (55 of 62)
     - Flow +13.9 ps, sign-off +11.8 ps, flat +8.9 ps.
   * - 5
     - margin 20 ps (118 of 143 hold buffers swapped)
     - Flow +18.0 ps, sign-off +18.3 ps, hold +8.5 ps, flat DMA input slice
       +15.4 ps. Whole sign-off failed ``electrical``: the scan enable's
       slew at ``u_top_reset.stage_q[1]/SE`` was 372 ps against 320 ps, on
       a 300 um branch driven by a BUFx3. The constraints hold
       ``scan_en`` constant, so the flow's repairs never looked at it.
   * - 6
     - after placement, the scan enable's nets mended with its case
       analysis lifted (16 buffers on 6 nets)
     - Kept. Flow +14.6 ps (ECO from +6.5 ps, 275 of 285 hold buffers
       swapped), sign-off +13.3 ps setup and +9.0 ps hold, flat +11.5 ps.

Every attempt kept the grade's partitions, DEF for DEF, those of 1.1.
Attempt 7, on the clock balance, follows below.

Boundary groups after
---------------------

Attempt 7 (below), timed as above on its whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Group
     - Centroid (um)
     - Centroid to pins, farthest (um)
     - Pin / inner side (ps)
   * - DMA input slice
     - 4.6, 25.8
     - 4.6, 10.8
     - +11.6 / +252.8
   * - DMA output slice
     - 5.8, 30.7
     - 5.8, 12.0
     - +14.7 / +193.2
   * - Reduction-network input slice
     - 6.2, 70.6
     - 6.1, 11.2
     - +32.4 / +138.5
   * - Reduction-network output slice
     - 4.5, 57.3
     - 4.4, 9.5
     - +38.3 / +139.0
   * - West link
     - 20.0, 10.0
     - 20.0, 63.5
     - +224.5 / +294.5
   * - Ring's first node
     - 18.1, 83.8
     - 23.9, 42.6
     - +11,187.2 / +567.8
   * - Reset synchronizers
     - 11.3, 55.3
     - 16.9, 38.0
     - +930.2 / +290.5
   * - East link
     - 511.5, 24.7
     - 42.4, 94.6
     - +92.9 / +130.9

The reduction-network slices now lie within 12 um of their pins, and their
pin side keeps 32 ps. The DMA input slice's pin side is the top's worst
class, bounded by the port window: its paths need hold buffers at FF for the
input's 0 ps minimum delay and lose setup to them at SS.

The slices' registers hang on leaves of the top's tree as the tree builder
made them (46 leaves for the DMA input slice, 48 for the output slice, 9 and
10 for the network slices), none behind a balance buffer, and no useful skew
is taken anywhere. The balance stage gave each of the five partition clock pins an edit,
delayed 8 leaves of the top's other boundary registers that were 21 to
37 ps early against the partitions' registers they meet, and sized 8 late
leaves behind clock gates, and in attempt 7 one clock gate as well.

Own checks and cross-level skew
-------------------------------

On attempt 6, whole sign-off of ``cluster_1g`` gave SIGNOFF PASS (30
checks, run with ``--record``), and ``make g1-checks`` ran every own check
on the grade. Scan shift through every chain, four-state reset, flat timing in both
modes and corners, the SLVT and the pin targets pass. Flat timing reads the
whole cluster at +11.5 ps setup at SS (``dma_in_tvalid`` into
``u_dma_engine.u_in_slice.main_q[60]``) and +9.0 ps hold at FF.

.. code-block:: text

   PASS func SS setup, whole design: worst slack 11.5 ps (dma_in_tvalid to u_dma_engine.u_in_slice.main_q[60]$_SDFFE_PP0P_/D), total negative 0.0 ps
   PASS func FF hold, whole design: worst slack 9.0 ps (u_ring_node.snapshot_hold_q[1]$_SDFFE_PP0P_/CLK to u_ring_node.u_ring_reset_sync.stage1_q$_DFF_P_/SI), total negative 0.0 ps
   FAIL clocks: func SS setup, link: largest clock skew -31.4 ps over 3688 register-to-register paths, limit 30 ps (u_link_n2.rx_data_q[28]$_SDFF_PP0_/CLK via u_tile2/link_n_rx_data[28] to u_tile2/g_link[2].u_fifo.g_entry[2].word_q[28]$_DFF_P_/D)
   PASS clocks: func SS setup, chain: largest clock skew 24.9 ps over 3294 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, band: largest clock skew 23.4 ps over 1597 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, reset: largest clock skew 20.9 ps over 9592 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, link: largest clock skew -15.7 ps, chain 15.4 ps, band 21.9 ps, reset 15.8 ps (four lines)

The band class, 35.6 ps in 1.1, is down to 23.4 ps at SS. The link class
misses by 1.4 ps at SS. Its worst pair is the north link to ``u_tile2``,
whose 34 receive registers hang on four leaves behind the link's receive
clock gate (``u_link_n2.u_rx_gate``) and arrive at 741 ps, about 31 ps after
the tile's registers that they feed. The balance stage, on the flow's own
extraction, ended at -31.2 ps on the same pair. Two more attempts were made
on the stage's settings for the grade's top, each on a full layout from the
top's flow:

* Five balance rounds in place of three: the stage stopped after round 3,
  since no leaf's middle lateness then lay over the 20 ps tolerance, and the
  layout came out identical to attempt 6.
* Five rounds with a leaf tolerance of 15 ps: the partition plan, which
  counts the tolerance too, chose other edits, 341 leaf edits followed,
  and the stage ended at -43.1 ps (link) and +33.2 ps (chain). Not kept.

The four leaves had already been sized up by the stage, and the receive
clock gate was ICGx4 at SLVT, faster than any gate of the stage's sizes,
which are RVT. A third attempt let the stage take SLVT gates at the top
(``balance_sizes`` in ``eco/1g/grade.cfg.tcl``). It took ICGx8DC at SLVT for
``u_link_n2.u_rx_gate``, which brought the four leaves 15 to 20 ps earlier.
This attempt 7 is kept.

.. code-block:: text

   clock balance: clknet_leaf_1__05839_ late by 31.0 ps at SS, sized clkbuf_leaf_1__05839_ BUFx12f_ASAP7_75t_R, u_link_n2.u_rx_gate.u_icg ICGx8DC_ASAP7_75t_SL, 20.3 ps earlier
   clock balance after: largest skew at SS by class: link -28.8 (u_tile3 to u_tile2), chain +26.8 (u_tile2 to u_tile3), band +23.8 (u_reduction to u_tile3), reset +24.0 (top to u_tile0)

With sign-off's parasitics (``--only slack,electrical``, then
``make g1-checks``), sign-off gives +11.8 ps setup and +9.0 ps hold, flat
timing +11.6 ps and +9.0 ps, and every own check of the grade passes:

.. code-block:: text

   PASS clocks: func SS setup, link: largest clock skew -27.4 ps over 3688 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, chain: largest clock skew 24.9 ps over 3294 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, band: largest clock skew 23.4 ps over 1597 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, reset: largest clock skew 20.9 ps over 9592 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, link: largest clock skew -15.7 ps, chain 15.4 ps, band 21.9 ps, reset 15.8 ps (four lines)
   Targets: PASS

The setup margin by sign-off fell from +13.3 to +11.8 ps with the earlier
receive clock, still over the 10 ps aimed at. The grade's top then had a
whole sign-off run with ``--record`` again, whose figures are the grade
top's rows of ``runs/signoff.csv``.
