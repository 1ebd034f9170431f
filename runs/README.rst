Runs
====

Each row is one layout or synthesis run that decided something. Its record,
named in the first column, gives the paths or report lines, the cause and the
fix. Timing is at SS (setup) and FF (hold) with the specification's derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - all
     - synthesis
     - +75 (pre-layout)
     - 0
     - not run
     - not run
     - not run
     - 1,924 (tile), 1,094 (reduction), 1,803 (top)
   * - R02
     - ``pe_tile``
     - detailed placement
     - +66.9
     - 0
     - -8.4 (pre-CTS)
     - 0 (trial global route)
     - not run
     - 2,285.7
   * - R02
     - ``reduction``
     - detailed placement
     - +51.5
     - 0
     - not run
     - not run
     - not run
     - 1,247.5
   * - R02
     - ``cluster``
     - detailed placement
     - +92.1
     - 0
     - not run
     - not run
     - not run
     - 2,452.0
   * - R03
     - ``pe_tile``
     - GDS, views, sign-off
     - +27.5
     - 0
     - +16.9
     - 0
     - 0
     - 2,519.7
   * - R03
     - ``reduction``
     - GDS, views, sign-off
     - +17.8
     - 0
     - +13.4
     - 0
     - 0
     - 1,331.0
   * - R03
     - ``cluster``
     - GDS, sign-off
     - +11.6
     - 0
     - +16.8
     - 0
     - 0
     - 3,164.1
   * - R04
     - ``pe_tile``
     - whole sign-off
     - +38.0
     - 0
     - +7.3
     - 0
     - 0
     - 2,519.7
   * - R04
     - ``cluster``
     - V6 cut pitch, route, DRC
     - +12.3
     - 0
     - +18.2
     - 0
     - see R04
     - 3,198.1
   * - R05
     - ``cluster``
     - whole sign-off
     - +14.7
     - 0
     - +17.9
     - 0
     - 0
     - 3,198.1
   * - R06
     - ``pe_tile``
     - derived outline, whole sign-off
     - +40.1
     - 0
     - +18.5
     - 0
     - 0
     - 2,538.2
   * - R06
     - ``reduction``
     - derived outline, whole sign-off
     - +19.4
     - 0
     - +15.6
     - 0
     - 0
     - 1,335.5
   * - R06
     - ``cluster``
     - derived outline, whole sign-off
     - +30.0
     - 0
     - +16.4
     - 0
     - 0
     - 3,152.7
   * - R07
     - ``cluster``
     - routed, clock balance stage (layouts of R06)
     - +30.3
     - 0
     - +8.2
     - 0
     - 0
     - 3,154.1
   * - R08
     - ``pe_tile``
     - clean ``make signoff``, whole sign-off
     - +40.1
     - 0
     - +18.5
     - 0
     - 0
     - 2,538.2
   * - R08
     - ``reduction``
     - clean ``make signoff``, whole sign-off
     - +19.4
     - 0
     - +15.6
     - 0
     - 0
     - 1,335.5
   * - R08
     - ``cluster``
     - clean ``make signoff``, whole sign-off
     - +29.9
     - 0
     - +8.3
     - 0
     - 0
     - 3,154.1
   * - R08
     - ``pe_tile_b0``
     - clean ``make signoff``, whole sign-off
     - +51.2
     - 0
     - +15.7
     - 0
     - 0
     - 2,606.1
   * - R08
     - ``cluster_b0``
     - clean ``make signoff``, whole sign-off
     - +30.5
     - 0
     - +2.8
     - 0
     - 0
     - 3,160.7
   * - R09
     - ``cluster_b0``
     - clock balance variants on copies, not kept
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not measured
   * - R10
     - ``pe_tile_b0``
     - tree to A0's insertion and clock trim, routed (flow's report)
     - +25.2
     - 0
     - +10.4
     - 0
     - 0
     - 2,626.1
   * - R10
     - ``cluster``
     - balance stage over every pair of levels, routed (flow's report)
     - +29.3
     - 0
     - +8.2
     - 0
     - 0
     - 3,153.1
   * - R10
     - ``cluster_b0``
     - balance stage over every pair of levels, routed (flow's report)
     - +29.3
     - 0
     - +7.1
     - 0
     - 0
     - 3,154.6
   * - R11
     - ``pe_tile``
     - clean ``make signoff``, whole and release sign-off
     - +40.1
     - 0
     - +18.5
     - 0
     - 0
     - 2,538.2
   * - R11
     - ``reduction``
     - clean ``make signoff``, whole and release sign-off
     - +19.4
     - 0
     - +15.6
     - 0
     - 0
     - 1,335.5
   * - R11
     - ``cluster``
     - clean ``make signoff``, whole and release sign-off
     - +28.7
     - 0
     - +8.3
     - 0
     - 0
     - 3,153.1
   * - R11
     - ``pe_tile_b0``
     - clean ``make signoff``, whole and release sign-off
     - +36.5
     - 0
     - +10.2
     - 0
     - 0
     - 2,626.1
   * - R11
     - ``cluster_b0``
     - clean ``make signoff``, whole and release sign-off
     - +28.8
     - 0
     - +8.3
     - 0
     - 0
     - 3,154.6
   * - R12
     - ``pe_tile_1g``
     - timing ECO on the routed B0 tile at 1.0 ns, whole sign-off
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 2,626.2
   * - R12
     - ``reduction_1g``
     - timing ECO on the routed reduction partition at 1.0 ns, whole sign-off
     - +8.0
     - 0
     - +15.6
     - 0
     - 0
     - 1,339.4
   * - R12
     - ``cluster_1g``
     - timing ECO on the routed B0 top, five attempts; whole sign-off of
       attempt 2, slack check of attempt 5
     - -0.4 (attempt 2), +0.5 (attempt 5)
     - -1.0, 0
     - +8.0, +7.9
     - 0
     - 0
     - 3,161.5
   * - R13
     - ``pe_tile_1g``
     - clean run of both releases, whole and release sign-off
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 2,626.2
   * - R13
     - ``reduction_1g``
     - clean run of both releases, whole and release sign-off
     - +8.0
     - 0
     - +15.6
     - 0
     - 0
     - 1,339.4
   * - R13
     - ``cluster_1g``
     - clean run of both releases, whole and release sign-off; the five
       900 MHz levels identical to R11 and signed off again
     - +0.5 (flat check: -5.9)
     - 0 (flat check: -58.9)
     - +7.9
     - 0
     - 0
     - 3,162.1
   * - R14
     - ``cluster_1g``
     - the grade's top laid out again through the top's flow at 1.0 ns with
       its west-port slices in placement regions, seven attempts; whole
       sign-off of attempts 6 and 7
     - +11.8 (flat check: +11.6)
     - 0
     - +9.0
     - 0
     - 0
     - 3,240.8
   * - R15
     - ``pe_tile_1g``
     - clean run of releases 1.2 and 1.0, whole and release sign-off
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 2,626.2
   * - R15
     - ``reduction_1g``
     - clean run of releases 1.2 and 1.0, whole and release sign-off
     - +8.0
     - 0
     - +15.6
     - 0
     - 0
     - 1,339.4
   * - R15
     - ``cluster_1g``
     - clean run of releases 1.2 and 1.0, whole and release sign-off; the
       five 900 MHz levels and both grade partitions identical to their 1.1
       rebuild and signed off again
     - +11.8 (flat check: +11.6)
     - 0
     - +9.0
     - 0
     - 0
     - 3,240.8
   * - R16
     - ``pe_tile_lp``
     - release 1.3: B0's power split, then the SRAM clock gates as an ECO on
       the routed B0 tile, whole sign-off (SIGNOFF PASS, 18.5 mW)
     - +36.4
     - 0
     - +14.4
     - 0
     - 0
     - 2,653.3
   * - R16
     - ``cluster_lp``
     - release 1.3's top from B0's routed top, whole sign-off (failed
       ``levels`` alone, with no reduction run in the build); a first start
       from B0's balanced top stopped in the clock balance
     - +29.6
     - 0
     - +8.3
     - 0
     - 0
     - 3,153.3
   * - R17
     - ``pe_tile_lp``
     - clean run of releases 1.3, 1.2 and 1.0, whole and release sign-off;
       a first attempt failed for want of the tile's synthesized netlist
     - +36.4
     - 0
     - +14.4
     - 0
     - 0
     - 2,653.3
   * - R17
     - ``cluster_lp``
     - clean run of releases 1.3, 1.2 and 1.0, whole and release sign-off;
       every layout of 1.0 and 1.2 identical to R15's, and the eight
       configurations of 1.2 signed off again
     - +29.6 (flat check: +19.4)
     - 0
     - +8.3
     - 0
     - 0
     - 3,153.3
   * - R18
     - ``cluster_lp2``
     - release 1.3's hold buffers traced by class; sixteen attempts at
       release 1.4's top, judged after routing; the kept top with 1,938 hold
       buffers against 5,999
     - +38.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,774.2
   * - R19
     - ``cluster_lp2``
     - clean run of releases 1.4, 1.3, 1.2 and 1.0; every layout of 1.0, 1.2
       and 1.3 identical to R17's and 1.4's to R18's; the eleven whole runs
       recorded, and 1.4's release run
     - +38.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,774.2
   * - R20
     - ``reduction_b1``
     - spare clusters in every released level (374, 187 and 408 cells), and
       revision B1 on 15 spares of the reduction partition in metal alone,
       with its ECO record
     - +19.4
     - 0
     - +15.6
     - 0
     - 0
     - 1,352.7
   * - R21
     - ``cluster_b1``
     - clean run of releases 1.6, 1.5, 1.4, 1.3, 1.2 and 1.0; the sixteen
       whole runs recorded, every earlier row unchanged, and the five new
       configurations' release runs
     - +38.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,811.7
   * - R22
     - ``cluster``
     - ``scan_en`` timed in shift at every level; every layout made again
       with hold repaired in shift mode too, and the thirteen whole runs
       recorded (the grade's top not built)
     - +35.5
     - 0
     - +10.3
     - 0
     - 0
     - 3,241.1
   * - R22
     - ``cluster_1g`` (top)
     - laid out again on the changed partitions: global route 35.5 ps short,
       routed ECO +2.7 ps, then the clock balance's hold repair left 350
       routing faults and extraction stopped
     - +2.7 (flow, before the balance)
     - 0
     - +5.3 (flow)
     - 0
     - 350
     - not measured
   * - R23
     - ``cluster_1g`` (top)
     - trial: R22's order (timing ECO, then clock balance) with resized
       cells left free at legalization; routed clean, the leaf rounds
       widened the chain class to 55.0 ps
     - -32.2 (flow)
     - -1,534.9 (flow)
     - +6.0 (flow)
     - 0
     - 0
     - 3,248.8
   * - R23
     - ``cluster_1g`` (top)
     - clock balance on the partitions' pins ahead of the timing ECO, fill,
       whole sign-off runs of the grade's three configurations recorded,
       release runs of all sixteen configurations
     - +16.2
     - 0
     - +8.4
     - 0
     - 0
     - 3,235.3
   * - R24
     - ``cluster_lp2`` (top)
     - release 1.6's layout of R21 built again at ``e77c9eb`` in a checkout
       of its own, for comparison on the same timer: the tree 8 to 16 deep,
       the clock balance 655 hold buffers and +38.8 ps
     - +42.0 (flow)
     - 0
     - +10.7 (flow)
     - not kept
     - not kept
     - not measured
   * - R24
     - ``cluster_lp2`` (top)
     - trial in a scratch copy of the flow: the shift mode taken out of the
       hold repairs on global routes and in the clock balance; 793 hold
       buffers at the balance, +2.6 ps after it; not taken
     - +3.2 (flow)
     - 0
     - not kept
     - not kept
     - not kept
     - not measured
   * - R24
     - ``cluster_lp2``, ``cluster_sp``, ``cluster_b1`` (tops)
     - every hold repair keeping 40 ps of setup: clock balance 797 hold
       buffers and +34.9 ps, routed repair +37.7 ps on the flow's timer;
       fill, the three whole runs recorded; in an empty build folder, all
       sixteen configurations whole and with ``--release``
     - +38.8 (``cluster_lp2``), +38.6
     - 0
     - +10.4
     - 2 tracks at global route
     - 0
     - 2,879.3 (``cluster_lp2``), 2,916.8
   * - R25
     - ``cluster``, ``cluster_b0`` and every other top
     - trial (commit ``cd5864a``, not kept): each partition's supply metal
       past its outline in its abstract's obstructions; the tops placed
       otherwise (A0 +22.9 ps on the flow's timer against +39.9 ps), and the
       grade's top stopped at global route, -77.8 ps against its floor of
       -45 ps
     - +22.9 (A0, flow)
     - 0
     - not kept
     - not kept
     - 0 metal gaps (own check)
     - 3,312.4 (A0)
   * - R25
     - all sixteen configurations
     - the partitions' supply metal past their outlines as routing
       obstructions at the tops' global route, the tops placed and their
       trees built as before and routed again; release 1.4's routed hold
       repair to 11 ps; in an empty build folder, every top's whole run
       recorded, all sixteen with ``--release`` (``r25-partition-overhang.rst``)
     - +36.3 (A0), +37.1 (B0), +14.4 (grade, 1.0 ns)
     - 0
     - +11.3 (A0), +15.4 (B0), +11.8 (grade)
     - 0 at global route
     - 0 metal gaps on any die (own check)
     - 3,239.9 (A0), 3,218.1 (B0)
   * - R26
     - all sixteen configurations
     - no layout run: every sign-off target runs the gap and views checks of
       what it signs off; the six release targets at commit ``f278a3e`` on
       R25's layouts, and the own checks and hand-offs that R25 had not run
       (``r26-signoff-layout-checks.rst``)
     - +36.3 (A0), +37.1 (B0), +14.4 (grade, 1.0 ns)
     - 0
     - +11.3 (A0), +15.4 (B0), +11.8 (grade)
     - not run
     - 0 metal gaps on any die (own check)
     - as R25
