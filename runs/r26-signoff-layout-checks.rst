R26: the layout checks in every sign-off target, and the own checks of the re-routed tops
==========================================================================================

Why
---

Release 1.10 (run R25) routed every top clear of its partitions' supply
metal past their outlines, and made two own checks for what the sign-off's
``drc`` check passes over: the metal gap check (``make gap-checks``), which
stands in for the ``drc`` check's spacing rules in the seven ``tool:`` rows
of ``signoff/pending``, and the partition views check (``make
abstract-checks``). Two things were left:

- No sign-off target ran either check. ``make signoff`` ran the layouts,
  the five whole runs, ``checks``, ``b0-checks`` and ``b0-start-reject``;
  the release targets ran their sign-off runs alone. A top laid out again
  with an M2 wire 9 nm from a partition's rail would still have given a
  passing ``make signoff``.
- Release 1.3's, the grade's and releases 1.5 and 1.6's own checks, ``make
  b0-start-reject`` and the hand-offs of releases 1.3, 1.4 and the grade
  had not run on the re-routed tops.

No layout changed in R26. Every figure below is from the layouts of
release 1.10 (commit ``5f88144``), as built in R25.

What changed
------------

Commit ``f278a3e``:

- ``checks/checks.mk``: ``layout_checks``, the gap check of each
  configuration in a list and the views check of each top among them.
- ``Makefile``, ``eco/1g/1g.mk``, ``eco/lp/lp.mk``, ``eco/lp2/lp2.mk``,
  ``eco/sp/sp.mk``, ``eco/b1/b1.mk``: each of the twelve targets that sign
  off configurations (``signoff``, ``release`` and ``g1-``, ``lp-``,
  ``lp2-``, ``sp-`` and ``b1-signoff`` and ``-release``) runs
  ``layout_checks`` on the configurations that it signs off, with make's
  ``-k``, and fails when one of the checks fails. Together they cover the
  sixteen configurations and the seven tops.
- ``checks/signoff_targets.py`` (``make check-signoff-targets``, in CI):
  reads make's database (``make -pq .DEFAULT``, which runs no recipe),
  finds every target whose recipe signs off a configuration, and fails
  where its recipe's ``$(call layout_checks,...)`` leaves one out, where
  it has none, or where a list cannot be read to names.

The check on the makefiles as they were (commit ``4c0ad2e``):

.. code-block:: text

   FAIL layout_checks does not name gap-check-: not defined
   FAIL layout_checks does not name abstract-check-: not defined
   FAIL b1-release: signs off cluster_b1 reduction_b1 and runs no layout checks
   ...
   FAIL signoff: signs off cluster cluster_b0 pe_tile pe_tile_b0 reduction and runs no layout checks
   FAIL sp-signoff: signs off cluster_sp pe_tile_sp reduction_sp and runs no layout checks
   FAIL sign-off targets: 14 faults in 12 targets

and as they are:

.. code-block:: text

   PASS signoff: signs off cluster cluster_b0 pe_tile pe_tile_b0 reduction and runs the layout checks of each
   PASS lp2-signoff: signs off cluster_lp2 and runs the layout checks of each
   ...
   PASS sign-off targets: 12 targets run the layout checks of what they sign off

Its bad input, ``tests/cases/signoff_targets_reject/Makefile``, includes the
project's makefile and writes four recipes over: ``signoff`` with no layout
checks, ``lp2-signoff`` checking another top, ``sp-release`` leaving out
``reduction_sp`` and ``b1-release`` naming an undefined list. In ``make
check-rejects`` the check fails on all four and passes the targets that the
case leaves alone:

.. code-block:: text

   FAIL b1-release: could not read the configurations of $(call layout_checks,$(B1_LAYOUTS))
   FAIL lp2-signoff: signs off cluster_lp2, and its layout checks leave out cluster_lp2
   FAIL signoff: signs off cluster cluster_b0 pe_tile pe_tile_b0 reduction and runs no layout checks
   FAIL sp-release: signs off cluster_sp pe_tile_sp reduction_sp, and its layout checks leave out reduction_sp
   FAIL sign-off targets: 4 faults in 12 targets

``make check-rejects`` passed with it: every own check failed on its bad
input.

Own checks and hand-offs
------------------------

Started at commit ``4c0ad2e`` on the signed-off netlists of R25, two
checks side by side at four threads; the makefile changes of ``f278a3e``,
written while they ran, touch none of their recipes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Flat setup at SS, hold at FF
     - Cross-level skew at SS, link / chain / band / reset (ps)
   * - ``make lp-checks`` (release 1.3)
     - every check passes but the link skew class
     - +22.2, +14.0 ps
     - -33.2 (missed) / 21.7 / 20.0 / -26.1
   * - ``make g1-checks`` (the grade)
     - every check passes but three skew classes
     - +2.2, +10.4 ps
     - -38.2 (missed) / 20.8 / -40.0 (missed) / 30.7 (missed)
   * - ``make sp-checks`` (release 1.5)
     - every check passes but the link skew class
     - +22.2, +12.4 ps
     - 30.3 (missed) / -16.5 / 29.8 / 26.0
   * - ``make b1-checks`` (release 1.6)
     - every check passes but the link skew class
     - +22.2, +12.4 ps
     - 30.3 (missed) / -16.5 / 29.8 / 26.0
   * - ``make b0-start-reject``
     - the start check refused the tile with its ``clk`` pin moved
     -
     -

Each of the four passes scan shift through every chain, the four-state
reset check, flat timing at SS and FF in both modes, and the SLVT and pin
targets; the three releases' macro clock checks pass on all twelve
testbench runs, release 1.3's scan reject case, the scan check's two spare
reject cases and the ECO engine's plan reject case refuse as they must. At
FF every skew class passes (at most 29.7 ps, the grade's band class). SLVT:
release 1.3 5.3% tile, 1.6% reduction, 4.2% top; the grade 5.7%, 4.5%,
9.0%; releases 1.5 and 1.6 5.2%, 1.5%, 1.5%.

The misses, path and cause:

- Release 1.3, link -33.2 ps: the top's north-link register
  ``u_link_n3.rx_data_q[0]`` into tile 3's link FIFO. Release 1.3's top is
  B0's top DEF for DEF, and B0's own checks (R25) read the same path and
  figure. B0's balance stage left the class at -34.9 ps by its own
  figures after three leaf rounds (-37.2, -43.9, -34.9 ps).
- The grade: link -38.2 ps (tile 1's ``u_writeback.tx_valid_q[2]`` into
  the top's ``u_link_n1.tx_valid_q``), band -40.0 ps (the reduction
  partition's ``u_queue.g_entry[0].entry_q[14]`` into the top's
  ``u_red_out_slice.main_q[14]`` beside the west pins) and reset 30.7 ps
  (tile 0's reset pipeline into its operand registers). The balance moves
  whole partitions on their clock pins, and the top's registers that face
  one partition spread as widely as the target (-32.8 to +14.7 ps against
  the reduction partition before the edits); its best plan ended at
  34.8 ps by its own figures (link -36.6, band +32.8, reset +29.3 ps, four
  edits, ``build/1g/top/clock_eco.log`` of R25). In R23 the same top read
  link -33.4, chain 35.0, band 31.6 and reset -41.4 ps; routed again, its
  arrivals moved and the balance took other edits.
- Releases 1.4 to 1.6, link 30.3 ps: tile 3's east-link data
  ``u_writeback.g_link[1].data_q[12]`` into the top's
  ``u_link_e.tx_data_q[12]``. The balance's last round ended at 29.1 ps on
  the flow's extraction, and the routed hold repair after it and
  sign-off's extraction read 30.3 ps.

The grade's flat setup of +2.2 ps is on ``dma_in_tvalid`` into
``u_dma_engine.u_in_slice.skid_q[42]``: the flat check counts the port
budget from the register nearest the mean clock arrival among every
level's registers, where sign-off (+14.4 ps) and the flow's timer
(+6.6 ps) take it among the top's.

``make lp2-handoff`` (which writes the A0, B0, release 1.3 and release 1.4
hand-offs) and ``make g1-handoff`` passed: every level's folder holds its
``LEVEL.overhang``, and each pin order table equals release 1.0's byte for
byte:

.. code-block:: text

   The release's pin order equals the base revision's: build/handoff/lp/pin_order.tsv
   The release's pin order equals the base revision's: build/handoff/lp2/pin_order.tsv
   The grade's pin order equals the base revision's: build/handoff/1g/pin_order.tsv

Release sign-off with the layout checks
---------------------------------------

At commit ``f278a3e``, on R25's layouts, the six release targets ran in
two chains side by side (``make release``, ``lp-release``, ``lp2-release``;
``make g1-release``, ``sp-release``, ``b1-release``), each with
``SIGNOFF_JOBS=4 SIGNOFF_PARALLEL=2``, from 21:36 to 23:14. Every target
exited 0:

.. code-block:: text

   SIGNOFF PASS pe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pe_tile_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cluster_lp2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pe_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pe_tile_sp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduction_sp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_sp: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS reduction_b1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b1: 31 passed; not applicable: antenna, rebuilt, faults

and the layout checks of each target, for example ``make release``:

.. code-block:: text

   pe_tile: PASS metal gaps: 0 places in pe_tile, report in build/checks/metal_gaps/pe_tile.txt
   reduction: PASS metal gaps: 0 places in reduction, report in build/checks/metal_gaps/reduction.txt
   cluster: PASS metal gaps: 0 places in cluster, report in build/checks/metal_gaps/cluster.txt
   pe_tile_b0: PASS metal gaps: 0 places in pe_tile, report in build/checks/metal_gaps/pe_tile_b0.txt
   cluster_b0: PASS metal gaps: 0 places in cluster, report in build/checks/metal_gaps/cluster_b0.txt
   cluster: PASS views of pe_tile: 0 shapes past the outline outside them
   cluster: PASS views of reduction: 0 shapes past the outline outside them
   cluster_b0: PASS views of pe_tile: 0 shapes past the outline outside them
   cluster_b0: PASS views of reduction: 0 shapes past the outline outside them

The gap check found no place on any of the sixteen dies, and the views
check no partition shape past an outline outside the views on any of the
seven tops. The setup and hold of every configuration equal R25's (A0
+36.3 / +11.3 ps, B0 +37.1 / +15.4 ps, the grade +14.4 / +11.8 ps,
releases 1.4 to 1.6 +33.6 / +12.4 ps).

The seven ``tool:`` rows were tried again: the ``drc`` check of
``signoff`` 1.6d still reads a draw of windows, and prints for each row
that nothing fails under it, so they stay (``cluster``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1158 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: nothing fails under the pending row *:drc:rule/M1.S.1 in signoff 1.6d: remove the row if its fault is mended

Continuous integration (``.ci/run``) passed in a fresh clone of
``f278a3e`` with an empty HOME in 13.3 minutes, beside the sign-off runs;
it ran ``check-signoff-targets`` and the new reject case.

Not run in R26
--------------

- Whole sign-off runs: no layout changed, and R25's whole runs stand.
  ``make signoff`` and the ``-signoff`` targets were not run whole; their
  layout-check line is the one that the release targets ran.
- ``make checks``, ``b0-checks`` and ``lp2-checks`` (R25 stands),
  ``mutant-tests`` and ``mutant-proofs`` (R23), the partitions' clock tree
  reports, and the ``sp-`` and ``b1-handoff`` (R25).
