R16: power of revision B0 measured, and release 1.3's SRAM clock gates
======================================================================

The run first split B0's power from the whole sign-off runs of release 1.2
(run R15, commit ``ed14d68``) and counted each SRAM's accesses in the
testbench. It then built release 1.3 from commits ``8b13d4b`` to
``37ae0a7``: the gates as a patch on B0's RTL, the tile as an ECO on the
routed B0 tile, and the top from B0's routed top. Every figure of B0 below
is from R15. The release's figures are from this run's whole sign-off runs
in the development build, whose layouts the clean run R17 rebuilt.

B0's power
----------

``eco/lp/power_split.py`` reads a sign-off run's ``power/instances.tsv``,
its workload activity and the SRAMs' Liberty views. Both SRAM views charge
1.345 pJ on each edge of ``clk``, whatever ``ce_in`` does, and nearly
nothing on their other pins. The configuration's figure (2.0 mW for each
256x64 and 1.2 mW for each 256x32 macro) is not inside the instance rows:
sign-off adds it on top, so ``macro_power_mw`` is the rows plus 8.8 mW.

.. code-block:: text

   macro            clock pin  other pins  switching  leakage  added   total   ce_in duty  total if clocked on access
   u_cmem0.u_macro      2.419       0.001      0.042    0.129  2.000   4.591        0.243                       2.759
   u_cmem1.u_macro      2.419       0.001      0.038    0.129  2.000   4.588        0.351                       3.018
   u_omem0.u_macro      2.419       0.005      0.045    0.129  1.200   3.797        0.426                       2.408
   u_omem1.u_macro      2.419       0.004      0.042    0.129  1.200   3.794        0.430                       2.416
   u_omem2.u_macro      2.419       0.004      0.063    0.129  1.200   3.815        0.426                       2.426
   u_omem3.u_macro      2.419       0.004      0.066    0.129  1.200   3.818        0.423                       2.423
   total               14.514       0.020      0.295    0.773  8.800  24.403                                  15.450

.. list-table::
   :header-rows: 1

   * - B0 tile, mW
     - Cells
     - Power
   * - Registers
     - 3,076
     - 1.448
   * - Clock tree (buffers and clock gates)
     - 252
     - 0.969
   * - Logic, hold and repair buffers included
     - 14,676
     - 1.052
   * - SRAM views' own power
     - 6
     - 15.603
   * - SRAM figure added by the configuration
     -
     - 8.800
   * - Tile
     -
     - 27.872

A macro clocked only in the cycles in which its chip enable is asserted
would draw 5.562 mW on its clock pins instead of 14.514 mW, so the ideal
tile is 27.872 - 8.952 = 18.920 mW. The macro clock check
(``make lp-clock-b0``) counted each macro's accesses in every testbench
run. On ``workload``, the run that sign-off takes for power, they agree with
the chip enables' duty in the activity: ``cmem0`` 24.6 to 24.7%, ``cmem1``
35.5 to 35.7%, the omem banks 41.9 to 44.7% of the cycles, tile by tile.
On ``b0_cg`` (256 x 2 at 86.1% issue), the program lies in ``cmem0``
(78.2%), ``cmem1`` takes only the load (0.9%) and the omem banks 54.9 to
55.7%, which would give the tile a saving of 7.3 mW.

B0's top holds 22,547 cells of its own, far over the specification's
estimate of 10,000, and the grade's top 22,844. They draw 3.7 mW of B0's
cluster of 116.2 mW (the tiles 111.5 mW and the reduction partition
1.0 mW).

.. list-table::
   :header-rows: 1

   * - Top's own cells
     - B0 cells
     - B0 mW
     - Grade cells
     - Grade mW
   * - Hold buffers
     - 5,999
     - 0.838
     - 6,489
     - 1.068
   * - Logic
     - 7,188
     - 0.143
     - 7,193
     - 0.176
   * - Registers
     - 3,902
     - 0.998
     - 3,902
     - 1.088
   * - Port buffers
     - 1,093
     - 0.251
     - 1,093
     - 0.208
   * - Repeaters on the top's port nets
     - 569
     - 0.260
     - 201
     - 0.007
   * - Repeaters between partitions
     - 885
     - 0.016
     - 818
     - 0.046
   * - Repeaters between a partition and top cells
     - 773
     - 0.020
     - 1,063
     - 0.097
   * - Repeaters on scan enable
     - 313
     - 0.001
     - 325
     - 0.001
   * - Repeaters on reset
     - 219
     - 0.003
     - 228
     - 0.008
   * - Repeaters among top cells
     - 658
     - 0.027
     - 602
     - 0.019
   * - Clock tree buffers
     - 727
     - 1.045
     - 709
     - 1.137
   * - Clock gates
     - 85
     - 0.083
     - 85
     - 0.103
   * - Tie cells
     - 136
     - 0.000
     - 136
     - 0.000

Hold buffers are a quarter of the top's cells but draw 0.8 mW, about
0.14 uW each. Which paths they sit on was not traced here. The repeaters
among top cells are the
fan-out trees of the DMA engine's and the reduction-network slice's
registers and of a few wide OR and AND gates. The rules of each class are
in the script's output. The grade's "other cells" of release 1.2's unit
picture are these classes, mostly hold buffers and repeaters.

Further savings
---------------

With the gates, the tile's SRAM views draw only for their accesses, and the
8.8 mW figure is fixed. What is left is 1.4 mW in registers, 0.9 mW in the
clock tree and 0.9 mW in logic. Two further savings were weighed and not
taken:

- Holding each macro's address and write data between accesses. The views
  charge their other pins 1 to 5 uW a macro, so only the nets' switching
  would go. Every hold buffer of the tile together draws 0.06 mW, and with
  the gates the read data nets already fell from 0.295 mW to 0.090 mW,
  because the read data hold between accesses.
- Gating the multiply-add's pipeline registers while the tile is halted.
  Its 601 registers draw 0.63 mW, of which perhaps 0.25 mW falls in the 40%
  of the workload's cycles in which the tile is halted. A gate ahead of
  them would need a new placement and tree of the tile, which gives up
  B0's insertion and the gates' placement beside the macros' pins, for 1.4%
  of the tile.

The tile with the gates
-----------------------

``tile_gates.tcl`` ran on ``build/b0/pe_tile/clock_eco.odb`` in 2 minutes.
Each gate took the place of its macro's leaf buffer and was sized on the
timer to keep the macro's clock (``eco/lp/README.rst`` has each macro's
clock and enable slack). One hold round added buffers at four endpoints,
where B0's tile had its flow's worst hold slack of 10.4 ps, to reach the
stage's 12 ps.

.. code-block:: text

   tile gates: u_cmem0.u_macro gate sized ICGx6p67DC_ASAP7_75t_L, clock 3.0 ps from B0's (estimate before routing)
   tile gates round 1: setup WNS at SS 25.2 ps, hold WNS at FF 10.4 ps
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   tile gates: setup WNS at SS 25.1 ps (B0 25.2), hold WNS at FF 16.9 ps (B0 10.4)

.. code-block:: text

   SIGNOFF PASS pe_tile_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw=18.467 setup_slack_ns=0.036356 hold_slack_ns=0.0144

The tile took exactly the ideal macro clock power: each macro's clock now
toggles at the duty of its chip enable, 5.562 mW in all.

.. list-table::
   :header-rows: 1

   * - Tile, mW
     - B0
     - Release 1.3
   * - SRAM clock pins
     - 14.514
     - 5.562
   * - SRAM read data nets
     - 0.295
     - 0.090
   * - SRAM leakage, other pins
     - 0.793
     - 0.793
   * - SRAM figure added by the configuration
     - 8.800
     - 8.800
   * - Registers
     - 1.448
     - 1.415
   * - Clock tree and gates
     - 0.969
     - 0.930
   * - Logic
     - 1.052
     - 0.877
   * - Tile
     - 27.872
     - 18.467

The logic draws 0.18 mW less because the read data no longer change after
every idle edge, and the clock tree loses the six leaf buffers.

The top
-------

The first top started from B0's balanced top (``clock_eco.odb``). Its
clock balance stopped while it tried its options on ``u_tile0``:

.. code-block:: text

   clock balance: u_reduction  option stage clkbuf_8_10__f_clk skipped, balance buffer ahead of clkbuf_leaf_4_clk  -12.0 ps at SS,   -7.0 ps at FF
   Error: clock_eco.tcl, 344 invalid command name "NULL": a call before this one found nothing

The trial balance buffer ahead of a tile's clock pin takes the name
``clkbuf_balance_`` and the pin's net, and B0's balance had already put a
buffer of that name there. The top now starts from B0's routed top before
its balance, so the balance runs once, against the release's tiles, and
made the same kinds of edits as on B0. Its whole run passed every check but
``levels``, which found no run of the reduction partition in the
development build. The run was judged again in R17.

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail reduction: no run of its own has judged this GDS; see 'signoff help levels'
   power_mw=77.553 setup_slack_ns=0.029639 hold_slack_ns=0.008274

The 77.6 mW leaves out the reduction partition's 1.0 mW, which sign-off
adds from its run.

Not run here: the release's hand-off (run in R17).
