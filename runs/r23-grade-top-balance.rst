R23: the grade's top with scan_en timed
=======================================

Why
---

In run R22 the grade's top, laid out again on partitions that took their
``scan_en`` hold buffers, did not build. Its routed timing ECO closed setup
(+2.7 ps on the flow's timer), and then the clock balance's hold repair left
faults that the router could not clear, so extraction stopped:

.. code-block:: text

   Violations left: 205 Short on M1, 145 Metal Spacing on M1.
     22 at ( 9.20 41.07 ) - ( 10.08 41.28 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 350 violations are left after 5 rounds; this layout does not close.
   [ERROR RCX-0577] 114 faults of the layout; no parasitics are kept.

So ``cluster_1g`` was not built at release 1.7's commit, and the grade's
partitions, made again, were not signed off.

First cause: resized cells locked in place
------------------------------------------

The same stage was run again from a copy of its scripts that lists every
cell whose master the hold repair changed and checks the placement after
legalization:

.. code-block:: text

   DIAG resized input3662 BUFx2_ASAP7_75t_SL -> BUFx4_ASAP7_75t_R width 270 -> 378 status PLACED
   DIAG resized hold7453 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R width 270 -> 378 status PLACED
   DIAG resized total 137
   DIAG check_placement: DPL-0033

The hold repair sized 137 cells, most of them from BUFx2 to BUFx4, and the
clock edits then locked every cell that stood before the round, the resized
ones too, so each wider cell kept its old place and overlapped its neighbour.
The faults on M1 were those overlaps. The clock edits now leave a cell free
at legalization when its master is wider than at the round's start.

The change was run on every clock stage that shares these scripts. Each gave
a database identical byte for byte to R22's (SHA-256 of the ODB): A0's top
``ce8b6b41``, B0's tile trim ``d97b420b``, B0's top ``632d755c``, release
1.3's tile gates ``d2ff016c`` and top ``04eac06f``. Only release 1.3's tile
gates had resized cells in their hold repair (39), and those kept their
places, so no released layout changes.

Second cause: the leaf rounds
-----------------------------

With the fix the balance routed clean, but the top came out of it short of
setup on the flow's routed report, and wider in the class that the rounds
aimed at:

.. list-table::
   :header-rows: 1

   * - Step
     - Chain class at SS (balance's figure)
     - Setup at SS (flow)
   * - before the balance (after the timing ECO)
     - +37.0 ps
     - +2.7 ps
   * - after the partition pin edits and round 1
     - +65.1 ps
     - not reported
   * - after round 3 and its hold repair (216 buffers)
     - +55.0 ps
     - -32.2 ps, 1,534.9 ps summed

The three rounds sized 142, 146 and 24 late leaves, with their clock gates,
up to BUFx12f and ICGx8DC, which loaded their parents and delayed the
leaves beside them, and the hold repair then padded the DMA input paths. The worst
path after the balance ran from ``dma_in_tvalid`` through three new hold
buffers to ``u_dma_engine.u_in_slice.skid_q[101]``.

What changed
------------

- ``flow/clock_edits.tcl``: a cell that the hold repair made wider is left
  free at legalization.
- The grade's top is balanced on the routed top, ahead of its timing ECO,
  and the balance edits the partitions' clock pins alone
  (``balance_rounds 0``). The ECO then repairs setup and hold after those
  edits in both modes. The grade's SLVT clock gate sizes, which only the
  leaf rounds used, were removed with them.
- A trial that also dropped the two case analysis lines of the grade's
  placement hook, which date from when ``scan_en`` was held constant, placed
  the top otherwise and routed it globally 100.6 ps short, so the lines
  stay and the hook's comment says why.

After
-----

Balance (four pin edits: the reduction partition's leaf to BUFx12f, -16.1 ps
at SS; tiles 1 and 2 to BUFx4, +2.9 and +2.6 ps; a balance buffer ahead of
tile 3, +24.8 ps), then the timing ECO (``build/1g/cluster/eco.rpt``):

.. code-block:: text

                                    before      after
   func SS setup WNS (ps)            -34.8       -6.6
   func FF hold WNS (ps)             -11.7        6.4
   shift SS hold WNS (ps)            -51.8       25.2
   shift FF hold WNS (ps)            -37.8        6.4
   changed cells      2277
   router markers     0
   DRC of the level   0

The flow's timer and sign-off pick different registers near the mean clock
arrival as the port budgets' reference (``u_link_e.tx_data_q[19]`` in the
flow, ``u_link_s1.rx_data_q[14]`` at sign-off), so they read the DMA port
paths 23 ps apart. Sign-off's ``slack`` on this layout alone read setup
+16.2 ps and hold +8.4 ps before the whole runs.

Sign-off
--------

Whole runs that record, at commit ``401e3e2`` (partitions side by side, the
top after them):

.. code-block:: text

   SIGNOFF PASS pe_tile_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS reduction_1g: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_1g: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R15 (release 1.2, ``scan_en`` constant)
     - R23 (release 1.8)
   * - setup at SS, tile / reduction / top (ps)
     - +13.5 / +8.0 / +11.8
     - +12.1 / +9.8 / +16.2
   * - hold at FF, tile / reduction / top (ps)
     - +10.2 / +15.6 / +9.0
     - +10.4 / +15.4 / +8.4
   * - power at SS, tile / reduction / cluster (mW)
     - 29.9 / 1.18 / 124.8
     - 29.95 / 1.18 / 125.0
   * - static IR drop, tile / reduction / top
     - 0.80% / 0.24% / 0.79%
     - 0.80% / 0.23% / 0.88%
   * - top cell area (um2)
     - not recorded here
     - 3,235.3

Own checks (``make g1-checks``): scan shift through every chain,
four-state reset and flat timing in both modes pass (setup +12.1 ps, hold
+10.4 ps); the targets check fails on the cross-level skew at SS in every
class, which R15 met:

.. code-block:: text

   FAIL clocks: func SS setup, link: largest clock skew -33.4 ps over 3688 register-to-register paths, limit 30 ps
   FAIL clocks: func SS setup, chain: largest clock skew 35.0 ps over 3294 register-to-register paths, limit 30 ps
   FAIL clocks: func SS setup, band: largest clock skew 31.6 ps over 1597 register-to-register paths, limit 30 ps
   FAIL clocks: func SS setup, reset: largest clock skew -41.4 ps over 9592 register-to-register paths, limit 30 ps
   Targets: FAIL, 4 failed

The balance's plan judges the top against a partition by the mean lateness
of the top's registers, so a single register far from the mean, such as the
reset pipeline's last stage for the reduction partition, is left outside the
limit. One trial judged the top against each partition by the largest
skew of their paths instead, in a scratch copy of the flow on the same
routed top. Its plan delayed tile 0 as well, and by the stage's own figures
it left link +30.7, chain -21.5, band +26.4 and reset -37.5 ps at SS: the
reset pair came out 10 ps worse than the plan expected, because sizing the
reduction partition's leaf loads its parent and delays the top's leaves
beside it. Still over the limit, it was not taken.

``make b1-checks`` on release 1.6's netlists of R22, which had not ended
when R22 was written, passes every check (largest cross-level skew 28.7 ps,
link, at SS). ``make g1-clock-trees``: the grade's tile 223.9 / 106.0 ps at
SS / FF against its budget of 223.7 / 105.8 ps, the reduction partition
196.7 / 87.7 ps against 198.2 / 88.3 ps.

Release runs, ``signoff run --release``, at commit ``6bbdaa5``, which adds
the recorded rows and documents to the layouts' commit:

.. code-block:: text

   SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults

``make g1-handoff``: the grade's pin order equals the base revision's, byte
for byte. CI (``.ci/run`` in a fresh clone of ``6bbdaa5``, empty HOME)
passed in 28.5 minutes.

The thirteen configurations of releases 1.0 and 1.3 to 1.6, whose layouts
R23 made again identical, were signed off with ``--release`` too, the
partitions at commit ``56ce59b`` and the tops at ``e193da2`` (documents
alone differ from ``6bbdaa5``), three runs side by side:

.. code-block:: text

   SIGNOFF PASS reduction: 28 passed      SIGNOFF PASS cluster: 30 passed
   SIGNOFF PASS pe_tile: 29 passed        SIGNOFF PASS cluster_b0: 31 passed
   SIGNOFF PASS pe_tile_b0: 30 passed     SIGNOFF PASS cluster_lp: 31 passed
   SIGNOFF PASS pe_tile_lp: 30 passed     SIGNOFF PASS cluster_lp2: 31 passed
   SIGNOFF PASS pe_tile_sp: 30 passed     SIGNOFF PASS cluster_sp: 31 passed
   SIGNOFF PASS reduction_sp: 29 passed   SIGNOFF PASS cluster_b1: 31 passed
   SIGNOFF PASS reduction_b1: 29 passed

``make mutant-tests``, ``mutant-tests-reject`` and ``mutant-proofs`` pass:
the three mutants fail the bench's ``reset_ring`` run as they must, the four
proofs end equivalent, and both reject cases are refused. Not run in R23:
the hand-offs other than the grade's.
