R04: whole sign-off runs and the top's V6 spacing
=================================================

The first whole ``signoff run`` of each level read the routed layouts of R03.
The top's run (layout of commit ``8708dce``) passed 26 checks, among them
slack in both modes at SS, TT and FF, clocks, electrical, routing, LVS, power
(4.6 mW), IR drop (0.71% against 1%), bench, gate simulation, coverage,
mutants and the goals (issue 86%, reduction 7 cycles, step 14 cycles). It
failed four:

.. code-block:: text

   FAIL  crossings  fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  drc        fail rule/V6.S.1-2-3: 14241 of 'Min. spacing between V6 : 45nm' at (9.09, 23.49) in cluster ...
   FAIL  levels     fail pe_tile: build/signoff/pe_tile/report.json says FAIL
   ERROR record     runs/signoff.csv has no row for cluster

The crossings entry for shift mode matched nothing, because sign-off searches
no crossings in shift, and was removed. The V6 markers lay in the via stacks
from the top's M7 straps down to its rails, in the west region and the bands,
where pdngen set the cuts 34 nm apart. Those stacks now take the 0.34 by
0.08 um cut pitch that the partition vias already had (commit ``3faf2e2``).
The top routed again with no router markers, setup WNS +12.3 ps at SS and
hold +18.2 ps at FF, and was held to ``crossings``, ``drc`` and the layout
checks by a run with ``--only`` (``build/signoff-cluster-drc``).

The tile's whole run (commit ``485bcaf``, recorded into ``runs/signoff.csv``)
passed 26 checks, with setup +38.0 ps at SS, hold +7.3 ps at FF, power
27.6 mW (24.3 mW of it the SRAMs) and IR drop 0.48% against 2%. It failed
only the mutant bar: 25 of 30 caught, one under the 85%. The survivors were a
node of the leading-zero count, two clock-gate enables that only save power,
a clock gate's inverted clock, a snapshot request's polarity and the reset
value of one halted bit. The multiply-add vectors now cancel products down to
every normalizing depth (commit after ``3faf2e2``), and the mutants were run
again.

The whole top run was not repeated after these fixes, because it takes about
50 minutes. Its ``levels`` and ``record`` items stay open until a run on the
partitions' passing reports.

After these fixes the tile's whole rerun (recorded) gave SIGNOFF PASS with 27
checks, and the reduction partition's whole run gave SIGNOFF PASS with 26. The
top's ``levels`` check then passed in an ``--only`` run.

Both partitions' IR analysis was then fed only where the top's M7 straps cross
their M6 straps (commit ``e9bbf8d``), in ``--only ir`` runs:

.. list-table::
   :header-rows: 1

   * - Partition
     - Fed over all M6 pins
     - Fed at the M7 crossings
     - Limit
   * - ``pe_tile``
     - 0.48%
     - 1.01%
     - 2%
   * - ``reduction``
     - 0.15%
     - 0.19%
     - 2%
