R25: metal gaps at the partitions' edges on the tops
=====================================================

Why
---

The A0 and B0 tops of release 1.9 (commit ``cee5bf4``) had three places
where the top's metal came closer to a partition's than the kit allows,
although sign-off had passed both:

.. code-block:: text

   M2.S.1  at (501.081, 10.931) um: two M2 edges under 18 nm apart
   M3.S.1  at (281.565, 79.008) um: two M3 edges under 18 nm apart
   M3.S.6  at (161.962, 79.008) um: M3 corner to corner under 20 nm

The sign-off's ``drc`` check runs the flow's KLayout deck on a draw of
10 um windows, 98 of the top's 486, and the deck's spacing rules drop a
marker wherever one of the two shapes has an edge of 36 nm or less. A run
of ``signoff run signoff/cluster.toml --only drc --seed 2`` on the A0 top
as it was (built again from the scripts in an empty build folder) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 824 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 39522 markers lie in 12 rules that stock blocks break too, and are not judged

The places
----------

A new own check, ``checks/metal_gaps.py`` (``make gap-checks``), reads every
shape of a die and measures the gaps that no rule of the kit allows,
whatever the lengths of the edges. On the A0 top as it was:

.. code-block:: text

   FAIL M2 any gaps under 18 nm (M2.S.1-5): 1 places
     9.0 nm across (501.072, 10.926) to (532.392, 10.935) um
   FAIL M3 any gaps under 18 nm (M3.S.1-5): 2 places
     14.0 nm across (281.556, 79.001) to (281.574, 79.015) um
     14.3 nm across (161.953, 78.997) to (161.972, 79.019) um
   FAIL M3 corner gaps under 20 nm (M3.S.6): 1 places
   FAIL metal gaps: 4 places in cluster

The B0 top, an ECO on the routed A0 top, showed the same places. Those are
the three reported places, and the check found no other on either die:

- M2: a top wire along the south edge of the reduction partition (placed
  at y = 10.944 um), 9 nm from the partition's first supply rail, which lies
  from 10.935 to 10.953 um, half past the partition's edge.
- M3: a top via from M2 to M3 14 nm above the M3 pad of a via stack of
  tile 2's grid, which stands on the partition's last rail and reaches
  17 nm past its north edge (y = 78.984 um).
- M3 corner: the same at tile 1, 3 nm to the side and 14 nm above.

The cause
---------

Each partition draws its first and last rows' rails on its south and north
edges, half outside it, as every row's rail is shared with the next row, and
its grid's via stacks from the M5 straps stand on them. Past the outline
lie, in each partition's GDS:

.. code-block:: text

   M1, M2 rails     9 nm         V1 to V4 cuts   9 to 12 nm
   M3 via pads     17 nm         M4 via pads    12 nm
   M5 via pads     23 nm         M6, M7         nothing

The partition's views clipped the abstract's obstructions to the outline,
since the tool's bloated obstructions reach 23 nm past the south and north
edges and would block the top's wires from the pins there. The top's router
therefore spaced its wires from the outline alone.

A trial not taken
-----------------

The first fix put every part of a supply wire or via past the outline into
the abstract's obstructions (commit ``cd5864a``). The tops then had no gap,
but they placed otherwise, since the placer's routability estimate reads
every obstruction: on the flow's timer the A0 top went from +39.9 ps setup
and 22,776 cells to +22.9 ps and 23,558 cells, the B0 top from +37.2 to
+20.6 ps, and the grade's top ended its global route at -77.8 ps of setup at
1.0 ns against the stage's floor of -45 ps, where the run stopped.

What changed
------------

- ``flow/views.tcl``: the abstract stops at the outline as before, and
  every part of the level's supply wires and vias past its outline goes to
  a list beside it, ``views/LEVEL.overhang`` (a shape a line: layer and box
  in um): 4,155 shapes for a tile, 1,916 for the reduction partition, none
  for a top, whose rows lie 0.54 um inside its outline.
- ``flow/common.tcl``, ``flow/global_route.tcl``: the top's global route
  stage adds every listed shape as a routing obstruction at each instance
  of its partition (18,536 on a top), before it routes; the tops derived
  from a routed top (B0, release 1.3) keep them in their databases. The
  placement and the tree are as before.
- ``flow/flow.mk``, ``eco/1g/1g.mk``: the lists are inputs of the top's
  global route stage, and the hand-off carries them.
- ``checks/metal_gaps.py`` and ``checks/abstract_overhang.py``: the gap
  check above, and a check that every shape of a partition's GDS past its
  outline lies in its abstract or its list (``make abstract-checks``). The
  latter fails on a partition's abstract alone: 1,864 shapes of the
  reduction partition lie outside it. Both fail on their bad inputs, which
  generators under ``tests/cases`` write, in ``make check-rejects``.
- ``signoff/pending``: rows with the reason ``tool:`` for the ``drc``
  check's spacing rules on M1 to M7, which cover no failing item; the gap
  check stands in for them.

After
-----

The flow's routed reports (setup WNS at SS, hold WNS at FF), before (the
layouts of commit ``cee5bf4`` built again) and after:

.. list-table::
   :header-rows: 1

   * - Top
     - Before
     - After
   * - A0 (``build/cluster``)
     - +39.9 ps, +5.9 ps, 22,776 cells
     - +37.3 ps, +4.0 ps, 22,777 cells
   * - B0 (``build/b0/cluster``)
     - +37.2 ps, +13.3 ps, 22,773 cells
     - +38.3 ps, +12.8 ps, 22,774 cells
   * - grade (``build/1g/cluster``, 1.0 ns)
     - not built again
     - +6.6 ps, +13.4 ps; global route -41.9 ps after repair
   * - release 1.4 (``build/lp2/cluster``)
     - not built again
     - +32.1 ps, +9.9 ps

``make gap-checks`` passes on the GDS of all sixteen configurations, and
``make abstract-checks`` on the partitions of all seven tops.

The two places on the A0 top after the change, 0.5 um square, M1 blue, M2
red, M3 green, V1 black, V2 brown (``make gap-images``, layout of run R25,
commit ``1094884``): the reduction partition's south rail with its V1 cuts,
the top's M2 wires below it, and tile 2's north rail with a via stack's M3
pad, the top's M2 wires above it.

.. image:: ../doc/images/cluster_reduction_south_edge.png
   :width: 45%

.. image:: ../doc/images/cluster_tile2_north_edge.png
   :width: 45%

Release 1.4's hold
------------------

Routed again, release 1.4's top (and with it releases 1.5 and 1.6) kept
+9.9 ps of hold at FF on the flow's timer after its routed repair to 8 ps,
and sign-off read +9.8 ps, under the release's +10 ps aim (worst path
``u_red_out_slice.main_q[31]`` to ``skid_q[24]/SI``, a scan stitch). Its
repair now goes to 11 ps (``eco/lp2/cluster.cfg.tcl``, commit ``5f88144``):

.. code-block:: text

                                 before      after     (routed ECO, flow's timer)
   func SS setup WNS (ps)          31.0       31.7
   func FF hold WNS (ps)            6.8       13.0
   changed cells                  1866

The hold trace (``make trace-top``) counts 2,680 hold buffers (R24: 2,559),
1,934 on port inputs, and 19,256 own cells.

Sign-off
--------

Every layout was built from the scripts in an empty build folder (commits
``1094884`` and, for the tops of releases 1.4 to 1.6, ``5f88144``). The
partitions' GDS files were streamed again after their flow's scripts
changed, so the partitions were signed off after the last stream; a first
run of ``cluster`` and ``cluster_b0`` failed ``levels`` alone, on a run of
``reduction`` that had judged the earlier stream, and passed after it was
run again. The tops ran as whole runs that record and with ``--release``:

.. code-block:: text

   whole:     SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   whole:     SIGNOFF PASS cluster_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   whole:     SIGNOFF PASS cluster_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   whole:     SIGNOFF PASS cluster_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
   whole:     SIGNOFF PASS cluster_lp2: 30 passed; not applicable: antenna, rebuilt, faults, record
   whole:     SIGNOFF PASS cluster_sp: 30 passed; not applicable: antenna, rebuilt, faults, record
   whole:     SIGNOFF PASS cluster_b1: 30 passed; not applicable: antenna, rebuilt, faults, record
   --release: SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release: SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS cluster_lp2: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS cluster_sp: 31 passed; not applicable: antenna, rebuilt, faults
   --release: SIGNOFF PASS cluster_b1: 31 passed; not applicable: antenna, rebuilt, faults

   cluster drc (whole run):
   PASS  drc          3 of 3 items passed, 1296 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: nothing fails under the pending row *:drc:rule/M1.S.1 in signoff 1.6d: remove the row if its fault is mended

``pe_tile`` and ``pe_tile_b0`` passed as whole runs and with ``--release``
(29 and 30 checks); ``reduction``, ``pe_tile_lp``, ``pe_tile_sp``,
``reduction_sp``, ``reduction_b1``, ``pe_tile_1g`` and ``reduction_1g``
passed with ``--release`` alone (28, 30, 30, 29, 29, 30 and 29 checks),
each finding its recorded figures again.

Sign-off's figures on the tops (setup at SS, hold at FF, own cell area,
power on the workload), R24 and R25:

.. list-table::
   :header-rows: 1

   * - Top
     - R24
     - R25
   * - ``cluster``
     - +35.5 ps, +10.3 ps, 3,241.1 um2, 115.1 mW
     - +36.3 ps, +11.3 ps, 3,239.9 um2, 115.1 mW
   * - ``cluster_b0``
     - +35.6 ps, +13.3 ps, 3,219.8 um2, 116.4 mW
     - +37.1 ps, +15.4 ps, 3,218.1 um2, 116.3 mW
   * - ``cluster_lp``
     - +37.1 ps, +13.3 ps, 3,219.8 um2, 78.7 mW
     - +37.1 ps, +15.4 ps, 3,218.1 um2, 78.7 mW
   * - ``cluster_1g`` (1.0 GHz)
     - +16.2 ps, +8.4 ps, 3,235.4 um2, 125.0 mW
     - +14.4 ps, +11.8 ps, 3,215.9 um2, 125.1 mW
   * - ``cluster_lp2``
     - +38.8 ps, +10.4 ps, 2,879.3 um2, 78.2 mW
     - +33.6 ps, +12.4 ps, 2,901.9 um2, 78.1 mW
   * - ``cluster_sp``, ``cluster_b1``
     - +38.6 ps, +10.4 ps, 2,916.8 um2, 78.2 mW
     - +33.6 ps, +12.4 ps, 2,939.3 um2, 78.1 mW

Own checks
----------

- ``make gap-checks``: no place on any of the sixteen GDS files;
  ``make abstract-checks``: every partition of the seven tops passes.
- ``make check-rejects``: every check fails on its bad input, the two new
  ones included.
- ``make checks`` (A0): all pass, the cross-level skew in every class
  (largest 29.9 ps, chain, at SS; R22: chain 31.8 and band 30.7 ps over).
- ``make b0-checks``: all pass but the cross-level skew on the link class,
  -33.2 ps at SS (R22: -34.3 ps).
- ``make lp2-checks``: all pass but the cross-level skew on the link class,
  30.3 ps at SS (R24: 28.7 ps), from tile 3's east-link data register into
  the top's ``u_link_e.tx_data_q[12]``; flat timing +22.2 ps setup, +12.4 ps
  hold.
- ``make b1-handoff``: the hand-offs of A0, B0 and releases 1.5 and 1.6,
  each level with its overhang list (a top's is empty); the pin order
  tables equal release 1.0's.
- Not run in R25: ``make lp-checks``, ``g1-checks``, ``sp-checks``,
  ``b1-checks``, the other hand-offs, ``mutant-tests``,
  ``mutant-tests-reject``, ``mutant-proofs`` and ``b0-start-reject``.
