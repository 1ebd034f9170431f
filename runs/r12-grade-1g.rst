R12: the 1.0 GHz grade of revision B0, path classes and timing ECOs
====================================================================

The grade closes the B0 RTL at a 1.000 ns core clock in the v1.0 outline and
pins (``eco/1g/README.rst``). Its constraints are the base constraints with
``clk`` at 1,000 ps and its one-period bounds at 1,000 ps
(``constraints/speed_grade.py``).

Path classes before the first layout
------------------------------------

Each level of v1.0 B0 was timed at 1.0 ns on the netlists and parasitics of
its R11 sign-off run (``make g1-classes-before`` with ``SIGNOFF_DIR`` at that
run's folder and ``CLASS_WINDOW=50``), setup at SS and hold at FF, the top
flat with every partition. The table counts the endpoints within 50 ps of
failing, by class, and the worst slack of each class.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints within 50 ps (failing)
     - Worst setup at SS (ps)
   * - ``pe_tile``
     - multiply-add feedback
     - 224 (130)
     - -74.5
   * - ``pe_tile``
     - control store to operand address
     - 90 (11)
     - -41.5
   * - ``pe_tile``
     - boundary links and bands to the ports
     - 90 (2)
     - -8.6
   * - ``reduction``
     - reduction adder
     - 171 (153)
     - -91.6
   * - ``reduction``
     - scalar divide
     - 132 (89)
     - -85.1
   * - ``reduction``
     - boundary links and bands to the ports
     - 610 (44)
     - -28.2
   * - ``cluster`` (flat)
     - boundary links and bands to the ports
     - 681 (605)
     - -87.7
   * - ``cluster`` (flat)
     - the top's reset distribution
     - 35 (15)
     - -39.4
   * - ``cluster`` (flat)
     - partition to partition
     - 3 (0)
     - +18.5

The worst paths were those of the specification's known risks:
``u_fp_unit.select_special`` to ``u_fp_unit.x2_addend[0]`` in the tile,
``g_psum[1].u_fifo.g_entry[0].entry_q[1]`` through a whole FP32 addition to
``u_tree.u_low_adder.sum_q[23]`` in the reduction partition,
``u_control.u_divider.residual_sum[2]`` to ``out_quotient[22]`` in the
scalar divide, and ``dma_out_tready`` to ``u_dma_engine.u_out_slice.main_q[12]``
at the top. Hold at FF does not depend on the period and stood at +10.1 ps
(tile), +15.6 ps (reduction) and +8.3 ps (top). The tile's failing logic was
84% RVT and LVT cells, the reduction partition's 94%, against a share of
SLVT of 4.2% and 2.1%.

Two boundary rows of the partitions came from their budgets, not their
logic. With the base budgets (600, 700 and 800 ps) and 111 ps less period,
a partition keeps 111 ps less on every port path, while the top's margin on
the same boundary grows by 111 ps. The budgets were derived again with the
base margins (plan, "Port budgets"): links 545 ps each way, band inputs
645 ps and band outputs 745 ps.

The top's insertion is 668 ps at SS. A port path at the top is timed from
the registers' mean arrival, late, to a capturing register clocked early,
so the 5% derates on the tree take about 63 ps of it (0.1 times 628 ps of
nominal insertion), less the common part of the two clock paths. A path
between two partitions pays the same on the part of the tree below their
common branch. A trunk that brought the insertion down to 400 ps would give
every such path about 27 ps. Partition-to-partition paths are not among the
failing classes at 1.0 ns (worst +18.5 ps, three endpoints within 50 ps),
so the trunk was left alone: the own trunk of R07 came out later than the
stock tree, and a new tree would move every partition's balance.

Decision: an ECO on each v1.0 B0 level
--------------------------------------

Every failing class is logic in RVT and LVT cells, with the SLVT share far
under its 35% limit, so a change of threshold voltage reaches it without a
new netlist, placement or tree. Each level therefore starts from its routed
B0 database by ECO (``flow/routed_eco.tcl``): swaps to cells of the same
footprint first, which on ASAP7 are the same cell in another Vt and keep
every place and wire, then sizing and buffers, then hold, all aiming 10 ps
past the clock. No clock net is changed by the repairs, so each partition's
insertion stays within its budget and the top's balance edits of B0 stand.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Level
     - Change
     - Flow WNS at SS after (ps)
     - Sign-off
   * - 1
     - ``pe_tile``
     - ECO, base partition budgets
     - -14.6 after swaps, -11.4 routed; 65 endpoints left, all on
       ``load_in_header`` and other port paths
     - not run
   * - 1
     - ``reduction``
     - ECO, base partition budgets
     - stopped: the logic check took two new inverters in a pair for a
       change of logic
     - not run
   * - 2
     - both partitions
     - budgets derived again; new inverters allowed in pairs
     - tile 0.0 after swaps, -0.8 routed; reduction +0.1, -1.2 routed
     - not run
   * - 3
     - both partitions
     - 10 ps setup margin
     - tile +10.3 after swaps, +9.7 routed; reduction +10.1, +9.0
     - ``pe_tile_1g`` and ``reduction_1g`` SIGNOFF PASS: +13.5 and
       +8.0 ps, hold +10.2 and +15.6 ps
   * - 1
     - ``cluster``
     - ECO on the B0 top with the grade's views
     - stopped: the logic check took CKINVDC to INV for a change of logic;
       then +2.4
     - setup -1.2 ps, ``red_in_valid`` to ``u_red_in_slice.main_q[29]``,
       16 endpoints
   * - 2
     - ``cluster``
     - input slice's data registers one BUFx2 later (8 leaves)
     - +1.7
     - setup -0.44 ps, ``red_out_ready`` to ``u_red_out_slice.main_q[20]``
       and three ``skid_q`` from the reduction partition; every other
       check passed
   * - 3
     - ``cluster``
     - output slice's leaves one size smaller, ahead of the repairs
     - -1.1
     - setup -6.8 ps, ``dma_in_tdata[4]`` to
       ``u_dma_engine.u_in_slice.main_q[4]``: the repairs took another
       course and left the DMA input slice short
   * - 4
     - ``cluster``
     - 20 ps setup margin
     - -0.9
     - not run
   * - 5
     - ``cluster``
     - attempt 2, then the output slice's data registers one BUFx2 later
       on the repaired and routed top (``eco/1g/top_clock.tcl``)
     - -11.9 (the flow's own output check, see below)
     - slack check passes: setup +0.46 ps (``red_out_ready`` to
       ``u_red_out_slice.skid_q[31]``, on a leaf that also drives
       ``skid_valid_q`` and so was not delayed), output paths +42.5 ps,
       hold +7.9 ps

The partitions closed on threshold swaps alone: the sizing round after them
changed nothing that the swaps had not reached. The tile changed 299 cells
and the reduction partition 736, and their SLVT share rose to 5.0% and 5.1%.

Both reduction-network slices of the top stand halfway along the strip,
268 um from the west pins and 233 um from the reduction partition. At
1.0 GHz the paths from the west pins (550 ps budget) reach their data
registers with a few ps to spare, while the slices' other sides keep
more: over 140 ps from the input slice to the partition, and about 63 ps
from the output slice to the west pins by sign-off's output check. The
slices' data registers are therefore clocked one buffer later (about
20 ps at SS), which the port skew and the cross-level skew allow. The
flow's own timer counts the output slice's paths to the west pins against
the reference register's early clock, about 60 ps below sign-off's output
check, and reads them as failing after attempt 5. Sign-off is the judge.

Attempt 5 is the grade's top. Its whole sign-off, and the whole runs of
every grade level, are in the clean run R13. The top's margin is thin: its
setup slack at SS is under a ps by sign-off, on the reduction network's
ready from the west pins, and the flow's timer and sign-off differ by up
to 7 ps on these paths, so the ECO cannot judge them finer than that.
A second register slice on each reduction-network port beside the west
pins would give these paths most of a cycle. That is an RTL change (one
more cycle of reduction latency, within the bound of 10), which the grade
does not make.

What was not run: the cross-level skew and the own checks of attempts 1
to 4, and a whole sign-off run of attempts 3 to 5 in the working build.
