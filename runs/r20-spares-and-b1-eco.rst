R20: spare cells in every level, and revision B1 in metal alone
================================================================

The run built release 1.5's three levels from the released routed
databases of R19's commit (``make sp-layouts``), then revision B1's
synthesis, ECO plan, routed ECO and record (``make b1-layouts b1-record``),
and signed the new configurations off check by check while the testbench
took B1's cases. The layouts below came out identical, DEF for DEF, in the clean run R21.

Spares
------

Each level's spares went into free sites of its routed database before
fill, with every other cell locked, and only their tie nets were routed.
The first top grid (pitch 60 um) gave 408 spares, the second (68 um) 374
with the channels' cells up to 51.4 um from a cluster, because its band
points no longer faced the channels. The first grid was kept. A first
tile grid of 5 by 5 points gave 476 spares (2.60%), and 5 by 4 points with
two group clusters gave 374.

.. code-block:: text

   Spare cells of pe_tile on build/lp/pe_tile/clock_eco.odb
   clusters            22 (20 on the grid, 2 at groups)
   spare cells         374
   standard cells      18320, spares 2.04 %
   farthest cell       14.9 um from a cluster (hold4066)
   Spare cells of reduction on build/reduction/routed.odb
   clusters            11 (10 on the grid, 1 at groups)
   spare cells         187
   farthest cell       11.5 um from a cluster (_12663_)
   Spare cells of cluster on build/lp2/cluster/routed.odb
   clusters            24 (22 on the grid, 2 at groups)
   spare cells         408
   farthest cell       42.8 um from a cluster (u_tile3_4759)
   outside the channels 30.4 um from a cluster (hold7328)

The flow's routed report read the same setup and hold on every level as
the released one, to 0.1 ps, and each partition's abstract came out
identical to the released one.

.. list-table::
   :header-rows: 1

   * - Level
     - Released setup SS / hold FF (ps)
     - With spares (ps)
     - Cell area (um2)
   * - ``pe_tile``
     - +25.1 / +16.9
     - +25.1 / +16.9
     - 2,653.3 to 2,687.6
   * - ``reduction``
     - +14.5 / +12.2
     - +14.5 / +12.2
     - 1,335.5 to 1,352.7
   * - ``cluster``
     - +42.0 / +10.7
     - +42.0 / +10.7
     - 2,774.2 to 2,811.7

The tile's clock tree report gives 224.3 ps at SS and 106.0 ps at FF, as
release 1.3's (``make sp-clock-trees``).

ECO
---

The engine compared release 1.5's routed reduction partition with B1's
synthesized one on 16,384 random vectors and found five sinks that differ:
the divider's ``inf``, ``nan``, ``sign`` and ``zero`` registers and bit 8 of
the ring node's read data. It reused 18 nets of the routed netlist and took
15 spares from five clusters (AO22x1 3, AOI21xp5 4, INVx1 4, NAND2xp5 1,
NOR2xp33 2, OAI21xp5 1). The ring bit became the old input OR a term of two
existing nets, on two spares. The plan's self-check passed on 262,144 fresh
vectors on all 1,705 sinks. A first attempt stopped because the tie cells
were listed as spares whose outputs drive nets; the engine now leaves ties
that serve spares out of the pool. A second stopped because the spares'
dont_touch refused the connection; the ECO script lifts it for each
connection only.

.. code-block:: text

   connections        57
   rerouted nets      41
   router markers     0
   DRC of the level   0
   u_control.u_divider.sign$_SDFFE_PP0P_/D   func SS max   204.8   383.0
   u_control.u_divider.nan$_SDFFE_PP0P_/D    func FF min    46.2    61.6
   u_ring_node.read_data_q[8]$_SDFFE_PP0P_/D func FF min    34.9    53.8

Every moved input met setup and hold in both modes at both corners before
and after, with more hold slack after. The record (``make b1-record``)
compares the two final DEFs: 42 nets changed, on M1 to M6 and VIA12 to
VIA56. 41 are the plan's and the five spare tie nets that lost inputs. One,
``_00452_``, is a neighbour that the router drew again on M2 and M3 without
any change to its pins.

Checks on the way
-----------------

* The frozen tables of the spared levels first listed fill in ``except``,
  which the check refused because nothing there changed: the placement item
  does not count fill. The entry was taken out.
* ``cluster_b1``'s frozen table first named release 1.5's final DEF as the
  start. The check refused it ("frozen.start is the final layout itself"),
  because the top's DEF is that DEF byte for byte, and an ODB start was
  refused by the check's database reader. The start is now release 1.5's
  final netlist, with ports and netlist kept, and the make compares the
  two DEFs.
* With the two new bench runs the lists held 14 and then 13 runs, over the
  sign-off's twelve. The step-size cases now follow the returned-sum cases
  in the reduction run.
* ``reduction_b1`` first read A0's bench, which has no SRAM models for the
  B0 tiles. It now takes release 1.3's bench around the partition.

ECO record
----------

The tables are the record that ``make b1-record`` writes from the plan and
the two final DEFs. The spares used, with the register each one serves:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - x, y (um)
     - Serves
   * - ``spare_06_invx1_0``
     - ``INVx1_ASAP7_75t_R``
     - 23.868, 20.520
     - ``u_control.u_divider.inf$_SDFFE_PP0P_``
   * - ``spare_06_aoi21xp5_0``
     - ``AOI21xp5_ASAP7_75t_R``
     - 25.110, 20.520
     - ``u_control.u_divider.inf$_SDFFE_PP0P_``
   * - ``spare_06_invx1_1``
     - ``INVx1_ASAP7_75t_R``
     - 23.598, 20.250
     - u_control.u_divider.nan$_SDFFE_PP0P_, u_control.u_divider.zero$_SDFFE_PP0P_
   * - ``spare_10_aoi21xp5_0``
     - ``AOI21xp5_ASAP7_75t_R``
     - 22.356, 16.470
     - u_control.u_divider.nan$_SDFFE_PP0P_, u_control.u_divider.zero$_SDFFE_PP0P_
   * - ``spare_05_aoi21xp5_0``
     - ``AOI21xp5_ASAP7_75t_R``
     - 25.002, 6.750
     - u_control.u_divider.nan$_SDFFE_PP0P_, u_control.u_divider.zero$_SDFFE_PP0P_
   * - ``spare_10_ao22x1_0``
     - ``AO22x1_ASAP7_75t_R``
     - 25.056, 15.660
     - ``u_control.u_divider.nan$_SDFFE_PP0P_``
   * - ``spare_06_nor2xp33_0``
     - ``NOR2xp33_ASAP7_75t_R``
     - 25.326, 19.710
     - ``u_control.u_divider.sign$_SDFFE_PP0P_``
   * - ``spare_06_ao22x1_0``
     - ``AO22x1_ASAP7_75t_R``
     - 27.540, 21.870
     - ``u_control.u_divider.sign$_SDFFE_PP0P_``
   * - ``spare_10_nor2xp33_1``
     - ``NOR2xp33_ASAP7_75t_R``
     - 22.626, 17.010
     - ``u_control.u_divider.zero$_SDFFE_PP0P_``
   * - ``spare_10_invx1_1``
     - ``INVx1_ASAP7_75t_R``
     - 21.600, 16.470
     - ``u_control.u_divider.zero$_SDFFE_PP0P_``
   * - ``spare_07_aoi21xp5_0``
     - ``AOI21xp5_ASAP7_75t_R``
     - 25.218, 34.020
     - ``u_control.u_divider.zero$_SDFFE_PP0P_``
   * - ``spare_06_nand2xp5_1``
     - ``NAND2xp5_ASAP7_75t_R``
     - 24.624, 19.440
     - ``u_control.u_divider.zero$_SDFFE_PP0P_``
   * - ``spare_05_ao22x1_0``
     - ``AO22x1_ASAP7_75t_R``
     - 27.540, 7.020
     - ``u_control.u_divider.zero$_SDFFE_PP0P_``
   * - ``spare_08_invx1_1``
     - ``INVx1_ASAP7_75t_R``
     - 23.976, 47.250
     - ``u_ring_node.read_data_q[8]$_SDFFE_PP0P_``
   * - ``spare_08_oai21xp5_0``
     - ``OAI21xp5_ASAP7_75t_R``
     - 25.650, 47.520
     - ``u_ring_node.read_data_q[8]$_SDFFE_PP0P_``

The register inputs moved to new nets:

.. list-table::
   :header-rows: 1

   * - Pin
     - From
     - To
   * - ``u_control.u_divider.inf$_SDFFE_PP0P_/D``
     - ``_07837_``
     - ``eco_b1_2``
   * - ``u_control.u_divider.nan$_SDFFE_PP0P_/D``
     - ``_07835_``
     - ``eco_b1_6``
   * - ``u_control.u_divider.sign$_SDFFE_PP0P_/D``
     - ``_07841_``
     - ``eco_b1_8``
   * - ``u_control.u_divider.zero$_SDFFE_PP0P_/D``
     - ``_07838_``
     - ``eco_b1_13``
   * - ``u_ring_node.read_data_q[8]$_SDFFE_PP0P_/D``
     - ``_02810_``
     - ``eco_b1_15``

The nets changed, with the layers on which their wires changed:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Layers
   * - ``_00452_``
     - wires
     - M2 M3 VIA23
   * - ``_02726_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``_02752_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``_02810_``
     - pins and wires
     - M1 M3 M4 VIA12 VIA34
   * - ``_03880_``
     - pins and wires
     - M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   * - ``_03992_``
     - pins and wires
     - M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   * - ``_04010_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``_04012_``
     - pins and wires
     - M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   * - ``_04342_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``_04344_``
     - pins and wires
     - M1 M2 M3 M4 M5 VIA12 VIA34 VIA45
   * - ``_07809_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``_07817_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``_07819_``
     - pins and wires
     - M1 M2 M3 VIA12 VIA23
   * - ``_07821_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``_07829_``
     - pins and wires
     - M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   * - ``_07832_``
     - pins and wires
     - M1 M2 M3 M4 M5 VIA12 VIA34 VIA45
   * - ``_07835_``
     - pins and wires
     - M1 M2 M3 VIA12 VIA23
   * - ``_07836_``
     - pins and wires
     - M1 M2 M3 VIA12 VIA23
   * - ``_07837_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA34
   * - ``_07838_``
     - pins and wires
     - M1 M2 M3 VIA12 VIA23
   * - ``_07840_``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``_07841_``
     - pins and wires
     - M1 M2 M3 VIA12 VIA23
   * - ``eco_b1_1``
     - new
     - M1 M2 VIA12
   * - ``eco_b1_10``
     - new
     - M1 M2 M3 VIA12 VIA23
   * - ``eco_b1_11``
     - new
     - M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   * - ``eco_b1_12``
     - new
     - M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   * - ``eco_b1_13``
     - new
     - M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   * - ``eco_b1_14``
     - new
     - M1 M2 M3 VIA12 VIA23
   * - ``eco_b1_15``
     - new
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``eco_b1_2``
     - new
     - M1 M2 M3 VIA12 VIA23
   * - ``eco_b1_3``
     - new
     - M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   * - ``eco_b1_4``
     - new
     - M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   * - ``eco_b1_5``
     - new
     - M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   * - ``eco_b1_6``
     - new
     - M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   * - ``eco_b1_7``
     - new
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``eco_b1_8``
     - new
     - M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   * - ``eco_b1_9``
     - new
     - M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   * - ``spare_05_low``
     - pins and wires
     - M1 M2 VIA12
   * - ``spare_06_low``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``spare_07_low``
     - pins and wires
     - M1 M2 M4 VIA12 VIA23 VIA34
   * - ``spare_08_low``
     - pins and wires
     - M1 M2 M3 M4 VIA12 VIA23 VIA34
   * - ``spare_10_low``
     - pins and wires
     - M1 M2 M3 VIA12 VIA23

The spares left by type at each level after B1. Only the reduction
partition's are used.

.. list-table::
   :header-rows: 1

   * - Cell
     - Tile, each of four
     - Reduction partition, placed
     - Used by B1
     - Reduction partition, left
     - Top
   * - ``INVx1``
     - 44
     - 22
     - 4
     - 18
     - 48
   * - ``BUFx2``
     - 22
     - 11
     - 0
     - 11
     - 24
   * - ``NAND2xp5``
     - 44
     - 22
     - 1
     - 21
     - 48
   * - ``NOR2xp33``
     - 44
     - 22
     - 2
     - 20
     - 48
   * - ``AOI21xp5``
     - 22
     - 11
     - 4
     - 7
     - 24
   * - ``OAI21xp5``
     - 22
     - 11
     - 1
     - 10
     - 24
   * - ``AOI22xp5``
     - 22
     - 11
     - 0
     - 11
     - 24
   * - ``OAI22xp5``
     - 22
     - 11
     - 0
     - 11
     - 24
   * - ``XOR2xp5``
     - 22
     - 11
     - 0
     - 11
     - 24
   * - ``XNOR2xp5``
     - 22
     - 11
     - 0
     - 11
     - 24
   * - ``AO22x1``
     - 22
     - 11
     - 3
     - 8
     - 24
   * - ``SDFHx1``
     - 22
     - 11
     - 0
     - 11
     - 24
   * - ``TIELOx1``
     - 22
     - 11
     - 0
     - 11
     - 24
   * - ``TIEHIx1``
     - 22
     - 11
     - 0
     - 11
     - 24
   * - all
     - 374
     - 187
     - 15
     - 172
     - 408
